signoff-07: sign-off of release 1.1's layouts
=============================================

The layouts of commit e38e6d6 (RTL of commit 19140ab, the bench locked since release 1.0) differ from
signoff-06 by a partition core one row lower, sized from the growth measured there, and by the 4x leaf
buffers on the free-running branches (power-04). We ran ``make layout``, then
``signoff run --record`` on the partition and on the top, one after the other on 8 threads, and then
every own check of ``make signoff`` on the same layouts: ``make check-final``, ``make own-checks``
(flat timing, clock trees, Gray buses, TopMetal2 spacing, antennas), the scan shift and unknown-output
checks with their bad inputs, and ``make check-idle-power check-idle-power-bad idle-power-split``. The
sign-off figures went into ``runs/signoff.csv``.

.. code-block:: text

   figures: synth_cells=18924 die_area_um2=1.0796e+06 core_area_um2=7.2912e+05 cell_area_um2=3.1097e+05
     wire_length_um=1.0471e+06 power_mw=19.293 period_ns=7.518 setup_slack_ns=0.73477 hold_slack_ns=0.07023
   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=20612 die_area_um2=5.5915e+06 core_area_um2=5.5512e+06 cell_area_um2=3.7804e+05
     wire_length_um=1.5578e+06 power_mw=94.066 period_ns=7.518 setup_slack_ns=1.0342 hold_slack_ns=0.089078
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` reads N/A because ``--record`` wrote the figures instead of comparing them.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-05)
     - signoff-07
   * - Partition outline, utilization
     - 2,040 x 532.98 um, 51.9% in 139 rows
     - 2,040 x 529.20 um, 51.9% in 138 rows (549,909 um2)
   * - Partition cells placed / cell area
     - 22,124 / 314,490 um2
     - 21,986 / 310,970 um2
   * - Top die; cells placed / cell area
     - 2,510 x 2,233.98 um; 24,930 / 390,890 um2
     - 2,520 x 2,218.86 um; 24,207 / 378,040 um2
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
     - 1.464 / 0.836 ns
     - 0.866 / 0.357 ns
   * - Idle power ratio, slow / typical / fast
     - 14.1% / 13.9% / 14.0% (power-03)
     - 11.3% / 11.0% / 11.0%
   * - Idle and workload power, typical corner
     - 11.336 / 81.524 mW
     - 8.120 / 73.912 mW
   * - Static IR drop, partition / top
     - 0.042% / 0.057%
     - 0.049% / 0.036%
   * - Mutants caught, all / control
     - partition 26/30, 19/20; top 28/30, 19/20 (mutants-03)
     - partition 28/30, 18/20; top 27/30, 19/20

The flat setup slack is at ``u_lane2/u_regs.history_high[28]`` (func, slow), the flat hold slack at
``u_lane0/u_history.u_macro/A_DIN[23]`` (fast). The partition's worst setup path is the read data path
into ``cfg_rdata``, which signoff-06 brought up with the 0.5 ns repair margin.

Own checks
----------

.. code-block:: text

   PASS  utilization: 51.9% of the core (549,909 um2 of cells and macros, fill left out, in 138 rows);
         52% needs 137.79 rows, within one row wanted (both sides held)
   PASS  setup slack: worst 0.732 ns at u_lane2/u_regs.history_high[28]$_DFFE_PN0P_/D, 0 of 29247 endpoints failing
   PASS  hold slack: worst 0.067 ns at u_lane0/u_history.u_macro/A_DIN[23], 0 of 29151 endpoints failing
   PASS  core_clk insertion: 1.861 ns at u_regs.freq_base[15]$_DFFE_PP0P_/CLK, limit 5.1 ns
   PASS  core_clk skew: 0.310 ns, from 1.552 ns at u_lane2/u_buffer_sram.u_macro/B_CLK to 1.861 ns, limit 0.6 ns
   PASS  u_lane0/u_buffer.g_write_sync spread: 0.357 ns, limit 1.0 ns
   PASSED: 0 places in ttp_top break TM2.bR
   PASSED: no gate in ttp_top breaks the antenna rules        (strict deck, 4 threads, 655 s)
   SCAN PASS                                                  (all 17 chains, both levels)
   XCHECK PASS                                                (RTL, synthesized and final netlists)
   idle_ratio_pct slow 11.3
   idle_ratio_pct typ 11.0
   idle_ratio_pct fast 11.0

Every bad input was refused in the same runs: the floorplan check's, the flat timing check's slowed
step net, the clock tree check's slow leaf, the Gray bus check's two slowed pointer bits, a missing SPEF
for each timing check, the TopMetal2 and antenna cases, two damaged scan netlists, the RTL with a reset
removed, and the workload's activity given as idle at every corner. The twelve Gray buses, bus by bus,
are in the README.

Idle power split
----------------

``make idle-power-split`` at the typical corner, against power-03's split of release 1.0 (power in mW,
partitions summed). power-04 gives it branch by branch:

=================================  =========  ================  =============  ====================
Part                               Idle, 1.0  Idle, signoff-07  Workload, 1.0  Workload, signoff-07
=================================  =========  ================  =============  ====================
Free-running trees and gate cells  4.750      2.305             4.815          2.378
Free-running registers             3.803      3.805             3.803          3.810
Register branches, trees included  0.845      0.263             0.155          0.052
Other gated branches               0.330      0.309             69.918         64.947
Logic                              1.607      1.438             2.834          2.725
All standard cells                 11.336     8.120             81.523         73.911
=================================  =========  ================  =============  ====================

Mutants
-------

Both levels pass their bars. The partition catches 28 of 30 (bar 26) and 18 of 20 control mutants
(bar 14); the top 27 of 30 and 19 of 20. The draw moved with the RTL of the split register branches.
The survivors and their reasons are listed in the README. Three are new: ``predict_written`` inverted
where it sets ``predict_pending`` (partition) and a bit of the lost-word pointer inverted in the
settings branch's enable (top), which both show only in cases that the bench does not reach now that
reads no longer open the settings branch, and the reset term of a partition's settings enable stuck so
that the gate is always open (top), which the equivalence checker proved harmless at every partition
port. The testbench is locked, so no test was added.

Not run
-------

- ``make signoff`` as one command was not run here. The release run runs it from a clean clone.
- The split by branch and unit was read at the typical corner only.
