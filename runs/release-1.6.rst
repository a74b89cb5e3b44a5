release-1.6: sign-off of the new layouts at both grades and hand-off from a clean clone
=======================================================================================

Release 1.6 is commit 65b8af9. It holds the partition RTL of commits 7d6f5b2 and 6583177, the flow of
a66ddfa with the partition's pins at release 1.5's places (1effe12), and the testbench of release 1.5,
locked. It was cloned afresh beside the specification's locked files, given an empty ``build/``, and run
in this order on the 15-core machine with 8 threads: ``make signoff`` with ``SIGNOFF_ARGS=--record``,
then ``signoff run signoff/NAME.toml --release`` for ``ttp_lane``, ``ttp_lane_160``, ``ttp_top`` and
``ttp_top_160``, then ``make handoff``. The whole run took 99 minutes. Both levels' DEFs are byte for byte those that the working
checkout built from commit 1effe12. The record step wrote the new figures into ``runs/signoff.csv``,
which is committed after the run.

An earlier release run of commit 1effe12 was stopped after its own checks: the flat timing check's bad
input, the step's net at thirty times its load, no longer broke setup at 133 MHz on these layouts
(+0.385 ns), so the step failed although the check itself passed. Commit 65b8af9 takes a hundred times
(-6.6 ns), and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layout from ``rtl/`` at 6.25 ns, the four sign-off runs, the own checks at both
       grades
     - SIGNOFF PASS for all four configurations; ``signoff: 20 passed, 0 failed``
     - 67 min 32 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 30 checks, ``lock``, ``mutants`` (block bench alone, 28 of 30 and 19 of 20) and
       ``record`` included
     - 5 min 49 s
   * - ``signoff run signoff/ttp_lane_160.toml --release``
     - SIGNOFF PASS, the same checks and figures at 6.25 ns
     - 6 min 7 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 31 checks, ``lock``, ``mutants`` (27 of 30, 19 of 20), ``levels`` (on the partition's
       release run) and ``record`` included
     - 8 min 33 s
   * - ``signoff run signoff/ttp_top_160.toml --release``
     - SIGNOFF PASS, the same checks and figures at 6.25 ns
     - 9 min 32 s
   * - ``make handoff``
     - both levels collected with plain SDC of both grades, every figure within 5 ps of the sign-off SDC
       of its grade; the top's abstract has release 1.5's size, 372 pins in the same places and layers and
       the same obstructions, and differs only in the pins' antenna figures
     - 1 min 11 s

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_lane_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ttp_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  utilization: 52.1% of the core (556,031 um2 of cells and macros, fill left out) in 139 rows;
         52% needs 139.32 rows, 139 rows within one wanted (both sides held, routed)
   PASS  core_clk skew: 0.464 ns, from 1.451 ns at u_lane3/u_buffer_sram.u_macro/B_CLK to 1.915 ns, limit 0.6 ns
   idle_ratio_pct slow 11.4   (11.4 at 160 MHz)
   idle_ratio_pct typ 11.0    (11.1)
   idle_ratio_pct fast 11.0   (11.1)
   signoff: 20 passed, 0 failed
   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults  (--release)
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults               (--release)
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults           (--release)

Beside the release run, the bench of the release's RTL (commit 1effe12, the same RTL and bench) passed
all twelve runs with seeds 1 to 8 at 6.25, 6.9 and 7.518 ns in Verilator as sign-off builds it (288 of
288). The workload run's lane latency over those seeds read 7 to 11 cycles at 6.25 ns, 8 to 10 at 6.9 ns
and 7 to 10 at 7.518 ns, with seed 1, which sign-off takes, at 8, 9 and 9 (design review T6). The CI
gate passed on commit 1effe12 in 11.6 minutes (ci-10).

Release 1.5 against release 1.6
-------------------------------

Slack is the worst over both modes and the slow and fast corners, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5, 133 MHz
     - Release 1.5, 160 MHz
     - Release 1.6, 133 MHz
     - Release 1.6, 160 MHz
   * - Sign-off
     - PASS both levels
     - PASS both levels
     - PASS both levels
     - PASS both levels
   * - Partition setup / hold
     - +1.467 / +0.088 ns
     - +0.223 / +0.088 ns
     - +1.427 / +0.076 ns
     - +0.248 / +0.076 ns
   * - Top setup / hold
     - +1.684 / +0.082 ns
     - +0.566 / +0.082 ns
     - +1.808 / +0.086 ns
     - +0.584 / +0.086 ns
   * - Flat setup / hold
     - +1.487 / +0.067 ns
     - +0.219 / +0.067 ns
     - +1.516 / +0.068 ns
     - +0.248 / +0.068 ns
   * - ``core_clk`` insertion, skew over all levels
     - 2.040, 0.498 ns
     - same
     - 1.915, 0.464 ns
     - same
   * - Lane clock insertion, skew
     - 0.532, 0.125 ns
     - same
     - 0.457, 0.134 ns
     - same
   * - Gray buses, delay / spread
     - 0.908 / 0.555 ns
     - same
     - 1.036 / 0.579 ns
     - same
   * - Partition cells and SRAMs in its core
     - 54.4% (580,740 um2)
     - same
     - 52.1% (556,031 um2)
     - same
   * - Standard-cell area, partition / top
     - 341,804 / 402,131 um2
     - same
     - 317,095 / 408,342 um2
     - same
   * - Idle over workload, slow / typical / fast
     - 12.2 / 11.9 / 12.0%
     - 12.2 / 11.9 / 11.9%
     - 11.4 / 11.0 / 11.0%
     - 11.4 / 11.1 / 11.1%
   * - Workload power, standard cells, typical
     - 71.853 mW
     - 86.206 mW
     - 71.675 mW
     - 85.992 mW
   * - Lane latency, fit, steering latency, lost samples (seed 1)
     - 9 / 75 / 94 / 0
     - 8 / 75 / 94 / 0
     - 9 / 75 / 94 / 0
     - 8 / 75 / 94 / 0
   * - Mutants at release, block bench alone
     - 27 / 19 and 28 / 19
     - same
     - 28 / 19 and 27 / 19
     - same
   * - Static IR drop, partition / top
     - 0.069 / 0.050%
     - 0.074 / 0.061%
     - 0.081 / 0.036%
     - 0.086 / 0.046%
   * - Spare reach, partition / top
     - 169.0 / 176.9 um
     - same
     - 169.0 / 176.9 um
     - same
   * - Flow's worst slack against sign-off's
     - within 5.7 ps
     - within 5.7 ps
     - within 0.8 ps
     - within 0.8 ps
   * - Outlines, pins
     - 1,087,279 / 5,629,630 um2, 372 top pins
     - same
     - unchanged, all 223 partition pins and 372 top pins at release 1.5's places
     - same

The top's standard-cell area grew by 6,211 um2 with no change of its RTL or settings, on the
partitions' new views and the new gate placement of power-05; where it went was not examined, since
the top's outline has room and no target holds its area.
