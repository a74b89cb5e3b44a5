top-01: the top through detailed placement
==========================================

The top ``ttp_top`` (the RTL of commit a586b3b) was synthesized with the four partitions as black boxes
timed by the slow view of lane-01, and placed with them as macros: stacked along the west edge with
``u_lane0`` at the north, 20 um channels and margins, and the top's logic in the column to the east. The
pass took 30 s of wall time on 8 threads, plus 5 s of synthesis. Slack is read as for lane-01, with the
partitions timed by their views (slow corner, ideal clocks, from the placed partition).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-01
   * - Outline
     - 2,380 x 2,657.3 um (planned 2,380 x 2,240 um for 535 um partitions)
   * - Top's own cells (placed, without fill)
     - 22,498, of which 2,953 scan flops and 2,418 buffers
   * - Top's own cell area
     - 362,700 um2
   * - ``core_clk`` WNS, TNS
     - -0.025 ns, -0.025 ns (1 endpoint)
   * - ``lane_clk0`` to ``lane_clk3`` WNS
     - +0.400, +0.640, +0.834, +0.782 ns
   * - Hold WNS, slow corner
     - +0.268 ns
   * - Scan chains
     - 1,476 and 1,477 flops on ``core_clk``
   * - Placement density overflow
     - 0.10

The floorplan check passes all of its items on this layout. The top's own logic came out at 20,463 cells
after synthesis against the estimate of 13,000.

The worst path runs from the holding bank's lane select (``u_fit.bank_pick[0]``) through the bank
multiplexer, whose ``a22oi_1`` drives 68 fF with a 0.91 ns slew, and a 28-bit subtraction of 30 stages to
``u_fit.s1_n[27]``, 0.025 ns short. Timing repair, which this stage doesn't run, is likely to recover it;
otherwise a register after the bank select would.

Root clock gate and the channels
--------------------------------

In the first pass of the top the root clock gate was placed in the floorplan step, on the row nearest the
middle of the east edge. That row ran through the channel between ``u_lane1`` and ``u_lane2``, and a row
that holds a cell is not cut, so it stayed whole across the die and the lane ports' input buffers
(``input357`` and others, at y 1330.56) were placed in the channel. The gates are now placed once the rows
are cut, on the row piece nearest the pin, and the channels hold no cells. The rows of the top stop 20 um
from the partitions above and below and 2 um beside them, so that the lane ports' buffers sit in the west
margin next to their pins.

What was not run
----------------

Clock tree synthesis, timing repair, routing and the fast corner were not run, and no flat timing across
the hierarchy was made, so the boundary paths ``adv_ready`` and ``adv_step`` have only been timed on
each side against their budgets.
