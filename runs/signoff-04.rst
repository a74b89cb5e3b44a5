signoff-04: both levels at the specified outline
================================================

The specification holds the outline at RTL freeze as a goal on die area: at most 1,088,000 um2 for the
partition and 5,650,000 um2 for the top. signoff-03's partition was 2,040 x 548.1 um (1,118,124 um2) at
50.4% utilization, because the flow sized its core from the scan netlist plus a flat 15%, while the
layout grew only 9.2% (288,073 um2 after the scan swap to 314,601 um2 routed). The flow now sizes each
core from the growth measured in signoff-02, 9.2% for the partition and 10.3% for the top, and the
stitcher ends every chain on a register with reset. Both levels were rebuilt by ``make layout`` at
commit 30e1069 (RTL of 8ad1f65) and signed off whole, the partition first, each with ``--record``. The
testbench in the working copy had uncommitted edits from the peak-ready test then in progress; the
clean-clone run of the release repeats this at one commit.

.. image:: signoff-04-top.png
   :width: 640

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=18823 die_area_um2=1.0873e+06 core_area_um2=7.3679e+05 cell_area_um2=3.1473e+05
     power_mw=20.85 setup_slack_ns=0.75058 hold_slack_ns=0.078994
   goals: die_area_um2 1.0873e+06 (at most 1.088e+06)
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=20688 die_area_um2=5.6073e+06 core_area_um2=5.5668e+06 cell_area_um2=3.8893e+05
     power_mw=102.62 setup_slack_ns=0.649 hold_slack_ns=0.066985
   goals: die_area_um2 5.6073e+06 (at most 5.65e+06), bench goals as before

Both layouts met timing at the first pass, at placement, global route and after routing. Global routing
ended with 1 track (partition) and 19 tracks on 18 gcell edges (top, at the middle of the column) over
the adjusted capacity, all on edges with free tracks, and detailed routing left no violation at either
level. No endpoint failed, so no ECO stage was needed. The
partition took 39 s from floorplan to views and the top 50 s on 8 threads.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03 (commit 52e47f1)
     - signoff-04 (commit 30e1069)
   * - Partition outline
     - 2,040 x 548.1 um, 143 rows
     - 2,040 x 532.98 um, 139 rows
   * - Partition utilization (cells and SRAMs over the core)
     - 50.4%, 143 rows for 138.70 needed
     - 51.9%, 139 rows for 138.73 needed
   * - Partition cells placed / cell area
     - 21,945 / 314,601 um2
     - 21,981 / 314,726 um2
   * - Top die
     - 2,520 x 2,294.46 um, 5.782 mm2, 440 um column
     - 2,510 x 2,233.98 um, 5.607 mm2, 430 um column
   * - Top cells placed / cell area
     - 24,757 / 387,380 um2
     - 24,829 / 388,930 um2
   * - Setup / hold slack, partition (sign-off)
     - +0.865 / +0.064 ns
     - +0.751 / +0.079 ns
   * - Setup / hold slack, top (sign-off)
     - +0.694 / +0.073 ns
     - +0.649 / +0.067 ns
   * - Flat timing, setup / hold (worst of both modes and corners)
     - +0.694 / +0.032 ns
     - +0.578 / +0.002 ns
   * - ``core_clk`` insertion / skew over all levels
     - 3.007 / 0.266 ns
     - 2.886 / 0.217 ns
   * - Lane clocks insertion / skew
     - 0.776 / 0.160 ns
     - 0.840 / 0.181 ns
   * - Gray buses, worst delay / spread
     - 1.04 / 0.615 ns
     - 1.073 / 0.656 ns
   * - Static IR drop, partition / top (worst rail)
     - 0.048% / 0.051%
     - 0.045% / 0.071%
   * - Idle power ratio (typical corner)
     - 14.3% (11.63 / 81.46 mW)
     - 14.0% (11.58 / 82.65 mW)

The top's column follows the netlist at 41% as before. With the lower stack it came to 430 um where
it was 440, so the die is 10 um narrower. The flat hold figure is read against the mean clock arrival
over every register of the hierarchy, so it sits lower than the top's own sign-off figure: its worst
endpoint is the output ``steer_word[71]`` at the fast corner, +0.002 ns, inside the limit with little
margin.

Own checks on the same layouts
------------------------------

.. code-block:: text

   PASS  utilization: 51.9% of the core (553,661 um2 of cells and macros, fill left out, in 139 rows);
         52% needs 138.73 rows, within one row wanted (both sides held)
   PASS  chain 0: 989 flops from scan_in[0] to scan_out[0] (reached), clocks {'core_clk': 989},
         wanted core_clk; last u_history_update.sum_late[24]$_DFFE_PN0P_
   PASS  setup slack: worst 0.578 ns at u_regs.request_wdata[20]$_DFFE_PP0P_/D, 0 of 29242 endpoints failing
   PASS  hold slack: worst 0.002 ns at steer_word[71], 0 of 29146 endpoints failing
   PASS  core_clk insertion: 2.886 ns at u_lane3/u_buffer.word[1]$_DFFE_PP_/CLK, limit 5.1 ns
   PASS  core_clk skew: 0.217 ns, from 2.669 ns at u_lane1/u_history.u_macro/A_CLK to 2.886 ns, limit 0.6 ns
   PASSED: 0 places in ttp_top break TM2.bR
   SCAN PASS (17 chains: 989, 990 and 66 in each partition, 1,495 and 1,495 in the top)
   XCHECK PASS (RTL, synthesized and final netlists)
   idle_ratio_pct 14.0

Each check's bad input was refused again in the same runs. The old routed partition fails the new
two-sided utilization check (143 rows for 138.70 needed), as it should.

Idle power by clock branch and by unit
--------------------------------------

``make idle-power-split`` splits the idle check's two runs from the same activity (tables in
power-02). On this layout, 8.9 of the idle run's 11.58 mW stay on the free-running branches: the
partitions' ``lane_clk`` trees and capture registers, the read side of the elastic buffers, and the
top's step. The capture unit alone is 3.35 mW (28.9%) and the elastic buffer 2.19 mW (18.9%); the
correlators, history and fit behind their gates are below 0.2 mW together. The ratio moved from 14.3%
to 14.0% with the new trees, inside the band that power-01 saw.

Not run here
------------

The kit's stricter antenna deck on the top's merged GDS (added to ``make signoff`` afterwards), power
at the slow and fast corners, and a second draw of mutants.
