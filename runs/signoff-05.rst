signoff-05: both levels with the PREDICT write clamp
=====================================================

The directed test for the peak-ready survivor (mutants-02) found that a ``PREDICT`` write below
``LAGS/2 + 32`` let the next window open before the previous frame's update was committed, and that the
RTL then gave that frame the written ``p`` in its ``fit_position`` and wrote its history record at the
next window's read address. The lane's register block now clamps ``PREDICT`` writes to ``LAGS/2 + 32``
and up (commit 3ab7077), the specification says so, and the registers run checks the clamp and the case
that exposed both faults (mutants-03). This is the only change to the RTL since 8ad1f65.

Both levels were rebuilt by ``make layout`` at commit 033e394 and signed off whole, the partition first,
each with ``--record``. The own checks of ``make signoff`` then ran on the same layouts and sign-off
outputs. The outline did not move: the partition's netlist grew by 182 cells (259,097 um2 before the scan
swap), which still needs 139 rows.

.. image:: signoff-05-top.png
   :width: 640

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=19005 die_area_um2=1.0873e+06 cell_area_um2=3.1449e+05 power_mw=20.477
     setup_slack_ns=0.7095 hold_slack_ns=0.051865
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=20648 die_area_um2=5.6073e+06 cell_area_um2=3.9089e+05 power_mw=101.54
     setup_slack_ns=0.74823 hold_slack_ns=0.090903

As in signoff-04, both layouts met timing at placement, global route and after routing, detailed
routing left no violation, and no ECO stage was needed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04 (commit 30e1069)
     - signoff-05 (commit 033e394)
   * - Partition outline, utilization
     - 2,040 x 532.98 um, 51.9%
     - 2,040 x 532.98 um, 51.9% (553,422 um2 in 139 rows)
   * - Partition cells placed / cell area
     - 21,981 / 314,726 um2
     - 22,124 / 314,490 um2
   * - Top die; cells placed / cell area
     - 2,510 x 2,233.98 um; 24,829 / 388,930 um2
     - 2,510 x 2,233.98 um; 24,930 / 390,890 um2
   * - Setup / hold slack, partition (sign-off)
     - +0.751 / +0.079 ns
     - +0.710 / +0.052 ns
   * - Setup / hold slack, top (sign-off)
     - +0.649 / +0.067 ns
     - +0.748 / +0.091 ns
   * - Flat timing, setup / hold (worst of both modes and corners)
     - +0.578 / +0.002 ns
     - +0.774 / +0.010 ns
   * - ``core_clk`` insertion / skew over all levels
     - 2.886 / 0.217 ns
     - 3.169 / 0.276 ns
   * - Lane clocks insertion / skew
     - 0.840 / 0.181 ns
     - 0.751 / 0.174 ns
   * - Gray buses, worst delay / spread
     - 1.073 / 0.656 ns
     - 1.464 / 0.836 ns
   * - Static IR drop, partition / top (worst rail)
     - 0.045% / 0.071%
     - 0.042% / 0.057%
   * - Idle power ratio (typical corner)
     - 14.0% (11.58 / 82.65 mW)
     - 13.9% (11.34 / 81.52 mW)
   * - Stricter antenna deck on the top's GDS
     - pass, 658 s
     - pass, 644 s

The Gray buses of the elastic buffers' write pointers now spread by up to 0.836 ns at the slow corner,
against the limit of 1.0 ns, in all four partitions alike. The flat hold figure sits at the output
``steer_word[78]``, read against the mean clock arrival over the whole hierarchy.

Own checks on the same layouts
------------------------------

.. code-block:: text

   PASS  utilization: 51.9% of the core (553,422 um2 of cells and macros, fill left out, in 139 rows);
         52% needs 138.67 rows, within one row wanted (both sides held)
   PASS  setup slack: worst 0.774 ns at u_lane1/u_register_gate.u_cell/GATE, 0 of 29242 endpoints failing
   PASS  hold slack: worst 0.010 ns at steer_word[78], 0 of 29146 endpoints failing
   PASS  core_clk insertion: 3.169 ns at u_lane0/u_capture.core_released$_DFF_P_/CLK, limit 5.1 ns
   PASS  core_clk skew: 0.276 ns, from 2.893 ns at u_lane3/u_buffer_sram.u_macro/B_CLK to 3.169 ns, limit 0.6 ns
   PASSED: 0 places in ttp_top break TM2.bR
   PASSED: no gate in ttp_top breaks the antenna rules
   SCAN PASS (17 chains: 989, 990 and 66 in each partition, 1,495 and 1,495 in the top)
   XCHECK PASS (RTL, synthesized and final netlists)
   idle_ratio_pct 13.9

Each check refused its bad input again in the same runs. ``make idle-power-split`` on these layouts puts
8.55 of the idle run's 11.34 mW on the free-running branches, as in power-02: capture on the lane clocks,
the elastic buffers' read side and the top's step, with their clock trees.

Not run here: power at the slow and fast corners, and a second draw of mutants.
