release-1.2: sign-off and hand-off from a clean clone
======================================================

Release 1.2 is commit 4af01b8. It was cloned afresh beside the specification's locked files, given an
empty ``build/``, and run in this order on the 15-core machine with 8 threads: ``make signoff``, then
``signoff run signoff/ttp_lane.toml --release`` and ``signoff run signoff/ttp_top.toml --release``, then
``make handoff``. Everything passed. The whole run took 50 minutes and 56 seconds. The CI gate ran on the same commit beside it (ci-05).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layout, sign-off of both levels, eleven own checks
     - ``signoff: 14 passed, 0 failed``
     - 36 min 35 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 30 checks, ``lock`` and ``record`` included
     - 5 min 55 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 31 checks, ``lock``, ``levels`` and ``record`` included
     - 7 min 48 s
   * - ``make handoff``
     - both levels collected with their spare lists (364 and 420 cells), the plain SDC within 5 ps of
       the sign-off SDC (every figure within 0.1 ps)
     - 39 s

.. code-block:: text

   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=18924 die_area_um2=1.0873e+06 cell_area_um2=3.1943e+05 power_mw=19.587
     setup_slack_ns=0.76102 hold_slack_ns=0.072456
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: synth_cells=20663 die_area_um2=5.6296e+06 cell_area_um2=3.9889e+05 power_mw=95.223
     setup_slack_ns=0.87435 hold_slack_ns=0.086496
   PASS  goals        1 of 1 items passed (ttp_lane); 5 of 5 items passed (ttp_top)
   PASS  record       19 of 19 items passed (ttp_lane); 18 of 18 items passed (ttp_top)
   364 spare cells in 26 islands listed in build/handoff/lane/ttp_lane_spares.csv
   420 spare cells in 30 islands listed in build/handoff/top/ttp_top_spares.csv
   PASS  every figure within 5 ps

The layouts are those of signoff-08: the final DEF files of both levels are byte-identical to the ones
signed off there. The clone could see the specification's locked files, so ``lock`` compared them,
locked testbench included, in every sign-off run. The release runs left out the kit's extra DRC rules,
as sign-off does for a release of over 10,000 cells.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (028970c)
     - Release 1.2 (4af01b8)
   * - Spare islands, partition / top
     - none
     - 26 / 30, nine kinds in each
   * - Spare cells, area, share of the standard cells
     - none
     - partition 364, 4,246 um2, 1.33%; top 420, 4,899 um2, 1.23%
   * - Farthest register or gate from a complete island (x plus y)
     - no spares
     - 169.2 um in the partition, 176.9 um in the top's column
   * - Spare nets toggling in the idle and workload runs
     - no spares
     - none of 312 (partitions) and 90 (top)
   * - Flow's worst slack less sign-off's, slow and fast corners
     - up to 43 ps (partition, slow hold), and 0.2 ns at repair on the read data path (corr-01)
     - within 3.3 ps (partition) and 6.7 ps (top)
   * - Repair margins, setup / hold
     - 0.5 / 0.1 ns partition, none / 0.1 ns top
     - 0.3 / 0.1 ns partition, 0.15 / 0.1 ns top
   * - Setup / hold slack, partition (sign-off)
     - +0.735 / +0.070 ns
     - +0.761 / +0.072 ns
   * - Setup / hold slack, top (sign-off)
     - +1.034 / +0.089 ns
     - +0.874 / +0.086 ns
   * - Flat timing, setup / hold (worst of both modes and corners)
     - +0.732 / +0.067 ns
     - +0.759 / +0.071 ns
   * - ``core_clk`` insertion / skew over all levels, slow corner
     - 1.861 / 0.310 ns
     - 2.030 / 0.234 ns
   * - Lane clock insertion / skew, slow corner
     - 0.473 / 0.152 ns
     - 0.518 / 0.138 ns
   * - Gray buses, worst delay / spread, slow corner
     - 0.866 / 0.357 ns (write pointers)
     - 0.838 / 0.534 ns (write pointers)
   * - Idle power ratio, slow / typical / fast
     - 11.3% / 11.0% / 11.0%
     - 11.8% / 11.5% / 11.5%
   * - Idle run, standard cells, slow / typical / fast
     - 6.767 / 8.120 / 9.685 mW
     - 7.172 / 8.573 / 10.288 mW
   * - Workload run, standard cells, slow / typical / fast
     - 59.962 / 73.912 / 87.892 mW
     - 60.813 / 74.545 / 89.173 mW
   * - Synthesized cells, partition / top
     - 18,924 / 20,612
     - 18,924 / 20,663
   * - Placed cells without fill, partition / top
     - 21,986 / 24,207
     - 22,504 / 25,656 (spares included)
   * - Cell area, partition / top
     - 310,970 / 378,040 um2
     - 319,431 / 398,894 um2
   * - Partition outline, utilization
     - 2,040 x 529.20 um (1,079,568 um2), 51.9% in 138 rows
     - 2,040 x 532.98 um (1,087,279 um2), 52.3% in 139 rows
   * - Top die
     - 2,520 x 2,218.86 um (5,591,527 um2)
     - 2,520 x 2,233.98 um (5,629,630 um2)
   * - Static IR drop, partition / top
     - 0.049% / 0.036%
     - 0.077% / 0.045%
   * - Mutants caught, all / control
     - partition 28/30, 18/20; top 27/30, 19/20
     - the same

The typical power figures of release 1.1 read the router's own extraction, and those of release 1.2 the
flow's final extraction by sign-off's rules (commit 60fd0e5). Read on sign-off's typical extraction, as
the check prints for information, release 1.2's idle run is 8.573 mW. The idle power split at the
typical corner, run on the same layouts in the working checkout, puts 0.000 mW on the spares of both
levels in both runs, and the rise in idle power in the clock trees, whose power moves between
placements (power-04).

The top's setup slack fell by 0.16 ns on the path from the core reset register into the step logic, and
its cell area grew by 5.5%, 4,899 um2 of it spares and the rest from the flow's 1.0 ns slew bound and
the estimates that now see the long wires (corr-01). The top synthesized 51 more cells from the same RTL
and settings. The only input of its synthesis that changed is the partition's slow view, by which it
times the partitions.

Not run
-------

- The kit's extra DRC rules, which sign-off leaves out of a release of this size.
- The idle power split in the clean clone; it ran on the same layouts in the working checkout.
- KLayout's comparison of the GDS against signoff-08's was not made; the DEF files were compared.
