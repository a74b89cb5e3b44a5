release-1.1: sign-off and hand-off from a clean clone
======================================================

Release 1.1 is commit 028970c. It was cloned afresh beside the specification's locked files, given an
empty ``build/``, and run in this order on the 15-core machine with 8 threads: ``make signoff``, then
``signoff run signoff/ttp_lane.toml --release`` and ``signoff run signoff/ttp_top.toml --release``, then
``make handoff``. Everything passed. The whole run took 54 minutes and 33 seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layout, sign-off of both levels, nine own checks
     - ``signoff: 12 passed, 0 failed``
     - 38 min 59 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 30 checks, ``lock`` and ``record`` included
     - 6 min 45 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 31 checks, ``lock``, ``levels`` and ``record`` included
     - 8 min 20 s
   * - ``make handoff``
     - both levels collected, the plain SDC within 5 ps of the sign-off SDC (every figure within
       0.1 ps)
     - 29 s

.. code-block:: text

   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=18924 die_area_um2=1.0796e+06 cell_area_um2=3.1097e+05 power_mw=19.293
     setup_slack_ns=0.73477 hold_slack_ns=0.07023
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: synth_cells=20612 die_area_um2=5.5915e+06 cell_area_um2=3.7804e+05 power_mw=94.066
     setup_slack_ns=1.0342 hold_slack_ns=0.089078
   PASS  goals        1 of 1 items passed (ttp_lane); 5 of 5 items passed (ttp_top)
   PASS  record       19 of 19 items passed (ttp_lane); 18 of 18 items passed (ttp_top)

The layouts are those of signoff-07: the final DEF files of both levels are byte-identical to the ones
signed off there. This time the clone could see the specification's locked files, so ``lock`` compared
them, locked testbench included, and passed in every sign-off run. Release 1.0's clone could not, and
read N/A there. The release runs left out the kit's extra DRC rules, as sign-off does for a release of
over 10,000 cells. ``make handoff`` took 29 seconds because ``make signoff``'s idle power check had
already run the parasitics extraction that the hand-off takes.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (fdf4c49)
     - Release 1.1 (028970c)
   * - Idle power ratio, slow / typical / fast
     - 14.1% / 13.9% / 14.0% (power-03)
     - 11.3% / 11.0% / 11.0%
   * - Idle run, standard cells, slow / typical / fast
     - 9.334 / 11.336 / 13.572 mW
     - 6.767 / 8.120 / 9.685 mW
   * - Workload run, standard cells, slow / typical / fast
     - 66.005 / 81.524 / 97.221 mW
     - 59.962 / 73.912 / 87.892 mW
   * - Setup / hold slack, partition (sign-off)
     - +0.710 / +0.052 ns
     - +0.735 / +0.070 ns
   * - Setup / hold slack, top (sign-off)
     - +0.748 / +0.091 ns
     - +1.034 / +0.089 ns
   * - Flat timing, setup / hold (worst of both modes and corners)
     - +0.774 / +0.010 ns
     - +0.732 / +0.067 ns
   * - ``core_clk`` insertion / skew over all levels, slow corner
     - 3.169 / 0.276 ns
     - 1.861 / 0.310 ns
   * - Lane clock insertion / skew, slow corner
     - 0.751 / 0.174 ns
     - 0.473 / 0.152 ns
   * - Gray buses, worst delay / spread, slow corner
     - 1.464 / 0.836 ns (write pointers)
     - 0.866 / 0.357 ns (write pointers)
   * - Synthesized cells, partition / top
     - 19,005 / 20,648
     - 18,924 / 20,612
   * - Placed cells without fill, partition / top
     - 22,124 / 24,930
     - 21,986 / 24,207
   * - Cell area, partition / top
     - 314,490 / 390,890 um2
     - 310,970 / 378,040 um2
   * - Partition outline, utilization
     - 2,040 x 532.98 um, 51.9% in 139 rows
     - 2,040 x 529.20 um, 51.9% in 138 rows
   * - Top die
     - 2,510 x 2,233.98 um (5,607,290 um2)
     - 2,520 x 2,218.86 um (5,591,527 um2)
   * - Static IR drop, partition / top
     - 0.042% / 0.057%
     - 0.049% / 0.036%
   * - Mutants caught, all / control
     - partition 26/30, 19/20; top 28/30, 19/20
     - partition 28/30, 18/20; top 27/30, 19/20

Release 1.0's power figures at the slow and fast corners were read afterwards, in power-03, with the
check's method of release 1.1. The typical figures of both releases use the flow's extraction, as
release 1.0's check did.

Own checks
----------

Every own check of ``make signoff`` passed in the clean clone, with the figures of signoff-07: the
floorplan (51.9% in 138 rows, 52% needs 137.79), flat timing (+0.732 / +0.067 ns), clock trees, the
twelve Gray buses (worst 0.866 / 0.357 ns), TopMetal2 spacing, antennas in the top's merged GDS (strict
deck, 565 s), scan shift through all 17 chains, unknown outputs after reset on the RTL, synthesized and
final netlists, and the idle power ratio at three corners. Each check also refused its bad inputs in the
same run.

Idle power split
----------------

The release run does not split the idle power. Its layouts are those of signoff-07, whose split at the
typical corner gives (power in mW, partitions summed, power-04 branch by branch):

=================================  =========  =========  =============  =============
Part                               Idle, 1.0  Idle, 1.1  Workload, 1.0  Workload, 1.1
=================================  =========  =========  =============  =============
Free-running trees and gate cells  4.750      2.305      4.815          2.378
Free-running registers             3.803      3.805      3.803          3.810
Register branches, trees included  0.845      0.263      0.155          0.052
Other gated branches               0.330      0.309      69.918         64.947
Logic                              1.607      1.438      2.834          2.725
All standard cells                 11.336     8.120      81.523         73.911
=================================  =========  =========  =============  =============

Not run
-------

- The kit's extra DRC rules, which sign-off leaves out of a release of this size.
- KLayout's comparison of the GDS against signoff-07's was not made; the DEF files were compared.
