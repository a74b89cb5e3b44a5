signoff-08: sign-off of release 1.2's layouts
=============================================

The layouts of commit 75c9270 (RTL of commit 19140ab, the bench locked since release 1.0) carry the
spare cell islands of spares-01 and the flow timing of corr-01: the final extraction by sign-off's
rules and method with a copy for each corner, estimates fitted to that extraction, a 1.0 ns slew bound
in the top's flow constraints, and repair margins of 0.3 ns (partition) and 0.15 ns (top) for setup and
0.1 ns for hold. We ran ``make layout`` on 8 threads, then every step of ``make signoff`` on the same
layouts, with ``--record`` added to the two sign-off runs, so that ``runs/signoff.csv`` holds these
figures (commit 4af01b8). All 14 steps passed.

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  utilization: 52.3% of the core (558,366 um2 of cells and macros, fill left out, in 139 rows)
   PASS  reach: the farthest register or gate, u_template.u_macro_391, is 169.2 um (x plus y) from the
         nearest complete island, limit 200 um
   PASS  reach: the farthest register or gate, rebuffer184, is 176.9 um (x plus y) from the nearest
         complete island, limit 200 um; 116 cells west of the column at x 2060.0 left out
   PASS ttp_lane slow flow: worst setup and hold slack within 50 ps of sign-off's
   PASS ttp_top slow flow: worst setup and hold slack within 50 ps of sign-off's
   idle_ratio_pct slow 11.8
   idle_ratio_pct typ 11.5
   idle_ratio_pct fast 11.5
   signoff: 14 passed, 0 failed

``record`` reads N/A because ``--record`` wrote the figures instead of comparing them. The own checks'
bad inputs were refused as before, and the two new steps refused theirs: the spare check a moved island
(325.2 um), a floating spare input and a missing activity file, and the timing comparison a limit of
1 ps and a file cut short.

Release 1.1 against these layouts
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-07 (release 1.1)
     - signoff-08
   * - Partition setup / hold, worst of both modes and corners
     - +0.735 / +0.070 ns
     - +0.761 / +0.072 ns
   * - Top setup / hold
     - +1.034 / +0.089 ns
     - +0.874 / +0.086 ns
   * - Flat setup / hold across the hierarchy
     - +0.732 / +0.067 ns
     - +0.759 / +0.071 ns
   * - ``core_clk`` insertion / skew over all levels
     - 1.861 / 0.310 ns
     - 2.030 / 0.234 ns
   * - Lane clock insertion / skew
     - 0.473 / 0.152 ns
     - 0.518 / 0.138 ns
   * - Gray buses, worst delay / spread
     - 0.866 / 0.357 ns
     - 0.838 / 0.534 ns
   * - Idle power ratio, slow / typical / fast
     - 11.3% / 11.0% / 11.0%
     - 11.8% / 11.5% / 11.5%
   * - Idle / workload, standard cells, typical
     - 8.120 / 73.912 mW
     - 8.573 / 74.545 mW
   * - Partition outline, utilization
     - 2,040 x 529.20 um, 51.9% in 138 rows
     - 2,040 x 532.98 um, 52.3% in 139 rows
   * - Top die
     - 2,520 x 2,218.86 um
     - 2,520 x 2,233.98 um
   * - Placed cells and area, partition
     - 21,986, 310,974 um2
     - 22,504, 319,431 um2 (364 spares, 4,246 um2)
   * - Placed cells and area, top
     - 24,207, 378,039 um2
     - 25,656, 398,894 um2 (420 spares, 4,899 um2)
   * - Flow's worst slack less sign-off's, both corners and levels
     - up to 43 ps (corr-01)
     - within 7 ps
   * - IR drop, partition / top
     - 0.049% / 0.036%
     - 0.077% / 0.045%

The top lost 0.16 ns of setup slack. Its worst path runs from the core reset register
(``u_core_reset.held``) to a credit counter of the step logic, and the top's worst setup slack moved by up
to 0.5 ns between layouts that differed only in a few islands' places (spares-01). The Gray write
pointer's spread rose from 0.357 to 0.534 ns, within the 0.75 ns that the release aims at and the
specification's 1.0 ns. Of the top's 20,855 um2 of added area, 4,899 um2 are spares, and the rest came from
the slew bound and from repair that now sees the long wires at their extracted load (corr-01). The idle
ratio rose by half a point at each corner. The spares draw nothing while idle (no spare net toggles in
either run), and the idle rise is in the clock trees, whose power moves between placements (power-04).
The slow corner sits 0.2 points under the 12% aim.

Sign-off names no spare cell in any check: ``structure``, ``equiv``, ``rtl``, ``placement`` and the rest
pass with the islands in the final netlist and layout, so no ``[[allow]]`` entry lists them. An entry
needs a finding to name. On these layouts we tried one in a scratch copy of the partition's
configuration, ``names = ["spare_*"]`` with each of ``constant_output``, ``unread_input``, ``undriven``
and ``latch``, with ``--only structure``, and sign-off refused every one:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 6 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

Not run here: the kit's extra DRC rules, which sign-off leaves out above 10,000 cells, and a simulation
with ``LAGS`` of 6 or 8.

.. image:: signoff-08-lane.png
   :width: 800
   :alt: routed ttp_lane with spare islands along the rows and in the channels between the SRAMs

.. image:: signoff-08-top.png
   :width: 480
   :alt: routed ttp_top with its logic column and spare islands
