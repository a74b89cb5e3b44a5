release-1.4: sign-off and hand-off from a clean clone
======================================================

Release 1.4 is commit 08f4137. It was cloned afresh beside the specification's locked files, given an
empty ``build/``, and run in this order on the 15-core machine with 8 threads: ``make signoff``, then
``signoff run signoff/NAME.toml --release`` for ``ttp_lane``, ``ttp_lane_160``, ``ttp_top`` and
``ttp_top_160``, then ``make handoff``. The whole run took 90 minutes. Both levels' DEFs are byte for
byte those of the working checkout's runs signoff-10 (partition) and signoff-11 (top).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layout from ``rtl/`` at 6.25 ns, the four sign-off runs, the own checks at both
       grades
     - ``signoff: 19 passed, 1 failed``; the failing step is the floorplan check's 53% utilization aim
       (54.4%)
     - 64 min 54 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 30 checks, ``lock``, ``equiv``, ``mutants`` and ``record`` included
     - 6 min 25 s
   * - ``signoff run signoff/ttp_lane_160.toml --release``
     - SIGNOFF FAIL on ``bench``, ``coverage``, ``mutants`` and ``gatesim``, the pending rows, which the
       release bar does not accept (bench-160-01)
     - 4 min 47 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 31 checks, ``lock``, ``equiv``, ``mutants``, ``levels`` and ``record`` included
     - 7 min 38 s
   * - ``signoff run signoff/ttp_top_160.toml --release``
     - SIGNOFF FAIL on the same rows and on ``levels``, which follows the partition's run
     - 5 min 24 s
   * - ``make handoff``
     - both levels collected with plain SDC of both grades, every mode and corner within 5 ps of the
       sign-off SDC of its grade (every figure within 0.1 ps), the manifests naming both grades
     - 58 s

.. code-block:: text

   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
     setup_slack_ns=1.4668 hold_slack_ns=0.088028
   SIGNOFF FAIL ttp_lane_160 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; ...
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
     setup_slack_ns=1.6844 hold_slack_ns=0.081684
   SIGNOFF FAIL ttp_top_160 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; ...
   PASS  record       19 of 19 items passed (ttp_lane); 18 of 18 items passed (ttp_top)
   PASS  every figure within 5 ps   (hand-off SDC against sign-off's, both grades)

The 133 MHz grade is released. The 160 MHz grade meets every check of timing, layout, power and
equivalence in the same runs and fails the release bar only on the locked bench's rows, as the README's
status says.

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3, 133 MHz
     - Release 1.4, 133 MHz
     - Release 1.4, 160 MHz
   * - Sign-off
     - PASS both levels
     - PASS both levels
     - OPEN both levels (locked bench)
   * - Partition setup / hold
     - +0.761 / +0.072 ns
     - +1.467 / +0.088 ns
     - +0.223 / +0.088 ns
   * - Top setup / hold
     - +0.836 / +0.090 ns
     - +1.684 / +0.082 ns
     - +0.566 / +0.082 ns
   * - Flat setup / hold
     - +0.759 / +0.071 ns
     - +1.487 / +0.067 ns
     - +0.219 / +0.067 ns
   * - ``core_clk`` insertion, skew over all levels
     - 2.031, 0.234 ns
     - 2.040, 0.498 ns with the SRAM clock pins
     - same
   * - Gray buses, delay / spread
     - 0.838 / 0.534 ns
     - 0.908 / 0.555 ns
     - same
   * - Idle power ratio, slow / typical / fast
     - 11.8 / 11.5 / 11.5%
     - 12.2 / 11.9 / 12.0%
     - 12.2 / 11.9 / 11.9%
   * - Bench: lane latency, fit cycles, steering latency
     - 9, 75, 94
     - 9, 75, 94
     - 8, 75, 94
   * - Partition utilization
     - 52.3%
     - 54.4%
     - same
   * - Spare reach, partition / top
     - 169.2 / 316.7 um
     - 169.0 / 176.9 um
     - same
   * - Flow against sign-off
     - within 6.7 ps
     - within 5.7 ps
     - within 5.7 ps
   * - Top outline and pins
     - 2,520 x 2,233.98 um
     - the same, all 372 pins in place
     - same
