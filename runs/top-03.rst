top-03: vertical congestion in the top's column
===============================================

The first global route of ``ttp_top`` overflowed by 2,379 tracks, nearly all vertical (Metal2 1,487,
Metal4 873), in the 300 um column of the top's own logic, although only 32% of the die's tracks were
used. Every partition talks to that column, the fit and loop sit at its middle, and the step logic
meets all four partitions there, so the wires of the column run mostly north and south. The placer
itself saw it coming (routing estimate, top 5% at 1.14 of the target on the vertical layers).

The steps below were judged at global route, by the congestion report and the placement picture. The
netlist changed between some of them, as the lane RTL moved, and a small change of placement moved the
overflow by tens of tracks, so only the large steps are firm.

.. list-table::
   :header-rows: 1

   * - Step
     - Lane RTL
     - Overflow, tracks
   * - Column 300 um, Metal2 at 35% of its tracks (the partition's setting), density 0.6
     - e735cdb
     - 2,379
   * - Metal2 at 50%
     - e735cdb
     - 96
   * - Column from the netlist (380 um at 41%), Metal2 at 35%
     - 0c938a5
     - 1,273
   * - Column 380 um, Metal2 at 50%
     - 8aca33f
     - 430
   * - Placement density 0.5
     - 8aca33f
     - 38
   * - A strip 40 um wide along the column's west side at 33% density (dropped)
     - 8aca33f
     - 487
   * - Partition east pins 2.5 um apart (new views, new top netlist)
     - 8aca33f
     - 495
   * - Placement swells cells until the tightest routes are at 90% of the tracks
     - 8aca33f
     - 36
   * - The same at 80%
     - 8aca33f
     - 27
   * - No rows in the 20 um channel east of the stack
     - 8aca33f
     - 11
   * - Metal2 at 55% (dropped)
     - 8aca33f
     - 15
   * - Partitions at ``LAGS`` = 4 (column 440 um), the channel keeps 90% of Metal2 and Metal4
     - 51be0be
     - 5, then 4 after repair

The plan's column of about 300 um was sized for 13,000 cells. The top has 20,600 after synthesis,
350,000 um2 after the scan swap, so the column now follows the netlist at the plan's 41%, as the
partition's height does. Metal2 keeps half its tracks at the top, where routing time counts for
little. The rows had stopped 2 um beside the partitions, so that the west margin could hold the lane
ports' buffers, and that also filled the 20 um channel east of the stack with cells right where the
partitions' east pins enter. That channel is now plain, by a placement blockage.

The last route still had 4 tracks over the reduced capacity, on 4 gcell edges at the column's west
side, which the router reported as having free tracks (GRT-9010), with its tightest area at 103% of
what detailed routing can fill. At global route, setup was met by 0.750 ns at the slow corner and hold
by 0.070 ns at the fast one. Detailed routing was started on that and ended with no violations (top-04).

.. code-block:: text

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (2102.4, 1339.2) (2131.2, 1368.0) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.
