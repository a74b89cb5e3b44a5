release-1.3: sign-off and hand-off from a clean clone
======================================================

Release 1.3 is commit d991c4e. It was cloned afresh beside the specification's locked files, given an
empty ``build/``, and run in this order on the 15-core machine with 8 threads: ``make signoff``, then
``signoff run signoff/ttp_lane.toml --release`` and ``signoff run signoff/ttp_top.toml --release``, then
``make handoff``. Everything passed. The whole run took 55 minutes and 40 seconds.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layout (release 1.2 rebuilt from its RTL, then the metal-only change), sign-off
       of both levels, thirteen own checks
     - ``signoff: 15 passed, 0 failed``
     - 40 min 58 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 31 checks, ``lock``, ``frozen``, ``equiv`` and ``record`` included
     - 5 min 42 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 32 checks, ``lock``, ``frozen``, ``equiv``, ``levels`` and ``record`` included
     - 7 min 47 s
   * - ``make handoff``
     - both levels collected, the spare lists with 6 of 364 and 11 of 420 cells marked used, the top's
       layer comparison beside its GDS, the plain SDC within 5 ps of the sign-off SDC (every figure
       within 0.1 ps)
     - 1 min 13 s

.. code-block:: text

   SIGNOFF PASS ttp_lane: 31 passed; not applicable: rebuilt, levels, faults
     setup_slack_ns=0.76102 hold_slack_ns=0.072456
   SIGNOFF PASS ttp_top: 32 passed; not applicable: rebuilt, faults
     setup_slack_ns=0.83561 hold_slack_ns=0.089816
   PASS  frozen       14 of 14 items passed (ttp_lane); 13 of 13 items passed (ttp_top)
   PASS  record       19 of 19 items passed (ttp_lane); 18 of 18 items passed (ttp_top)
   364 spare cells in 26 islands listed in build/handoff/lane/ttp_lane_spares.csv, 6 of them used by flow/eco/ttp_lane.patch
   420 spare cells in 30 islands listed in build/handoff/top/ttp_top_spares.csv, 11 of them used by flow/eco/ttp_top.patch
   PASS  every figure within 5 ps

The base DEFs of both levels are byte-identical to those of signoff-08 (release 1.2), and the released
DEFs to those of signoff-09. The partition's LEF in the hand-off is byte-identical to release 1.2's. The
clone could see the specification's locked files, which now hold only the limits, so ``lock`` compared
them in every sign-off run. The release runs left out the kit's extra DRC rules, as sign-off does for a
release of over 10,000 cells.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (4af01b8)
     - Release 1.3 (d991c4e)
   * - Function
     - 
     - ``LANE_STATUS.deskew_clamped``, ``STATUS.lane_flags``
   * - Cells added, removed, resized, moved
     - 
     - 0 at both levels, 18 and 32 nets routed again
   * - Masks changed in the merged GDS
     - 
     - Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - Partition setup / hold
     - +0.761 / +0.072 ns
     - +0.761 / +0.072 ns
   * - Top setup / hold
     - +0.874 / +0.086 ns
     - +0.836 / +0.090 ns
   * - Flat setup / hold
     - +0.759 / +0.071 ns
     - +0.759 / +0.071 ns
   * - ``core_clk`` insertion / skew over all levels
     - 2.030 / 0.234 ns
     - 2.031 / 0.234 ns, the spare register on the tree
   * - Gray buses, worst delay / spread
     - 0.838 / 0.534 ns
     - 0.838 / 0.534 ns
   * - Idle power ratio, slow / typical / fast
     - 11.8 / 11.5 / 11.5%
     - 11.8 / 11.5 / 11.5%
   * - Flow against sign-off, worst slack
     - 3.3 / 6.7 ps
     - 3.3 / 6.7 ps
   * - Spares used; farthest register or gate from a complete island
     - none; 169.2 / 176.9 um
     - 6 / 11; 169.2 / 316.7 um
   * - Mutant survivors
     - 8
     - 6
   * - Synthesized cells, partition / top
     - 18,924 / 20,663
     - 18,928 / 20,606 (the new RTL's synthesis, the equivalence reference)

The figures of timing, clocks, Gray buses, idle power and the spare reach are those of the clean
clone's ``make signoff`` and equal signoff-09's.
