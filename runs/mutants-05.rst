mutants-05: every draw at both grades, with the bench of release 1.5
====================================================================

Sign-off's mutant check ran on commit be68ba2 (release 1.5: release 1.4's RTL, the bench of bench-02
and mutants-04, the partition bench of lanetb-01 and lanetb-02) at both levels and both grades, for the
standard draw and the draws with ``--seed 2`` and ``--seed 3``. The standard draws come from the whole
sign-off runs of run release-1.5. The others ran as ``signoff run signoff/CONFIG.toml --only mutants
--seed N -j 3``, two at a time beside the release run. Every run passed both bars (26 of 30 over all
modules, 14 of 20 in control logic).

The partition bench is an extra bench of ``ttp_lane`` and ``ttp_lane_160``, which sign-off counts
outside a release only. The counts without it leave out the mutants that ``mutants.csv`` credits to one of
its runs. At a release the check ran on the block bench alone and gave the same figures for the
standard draw (27 of 30, 19 of 20 at both grades, release-1.5).

.. list-table:: Caught over all modules / in control logic
   :header-rows: 1

   * - Draw
     - Release 1.4's bench, 7.518 ns
     - 133 MHz
     - 160 MHz
     - Without the partition bench
   * - ``ttp_lane``, standard
     - 27 / 18
     - 28 / 20
     - 28 / 20
     - 27 / 19
   * - ``ttp_lane``, seed 2
     - 25 / 17
     - 26 / 19
     - 26 / 19
     - 26 / 18
   * - ``ttp_lane``, seed 3
     - 28 / 16
     - 29 / 17
     - 29 / 17
     - 28 / 17
   * - ``ttp_top``, standard
     - 28 / 19
     - 28 / 19
     - 28 / 19
     - (no extra bench)
   * - ``ttp_top``, seed 2
     - 25 / 14
     - 27 / 17
     - 27 / 17
     -
   * - ``ttp_top``, seed 3
     - 23 / 15
     - 28 / 17
     - 28 / 17
     -

The first column is the draw as made on release 1.4's sources before any new case, at the start of the
work. Both grades give the same verdicts for every mutant. In the top's third draw the proofs numbered
the control mutants differently at each grade (99, 103 and 106 at 133 MHz are 100, 104 and 107 at
160 MHz), as they do between runs.

The partition bench catches ``deliver_template`` (standard draw 29, run ``template``) and
``deliver_history`` (standard draw 93, run ``history``) at both grades. It is also credited with the
underflow mutant of seed 2 (97, run ``buffer``) and the access branch mutant of seed 3 (18, run
``access``). The lane reset synchronizer's first flop (standard draw 95) is now caught by the block
bench's ``registers`` run.

Survivors
---------

Each survivor below has its reason in mutants-04 and a row in the design review (O1 to O6 and S1 to S9
of the review of release 1.4's verification).

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors
     - Review row
   * - ``ttp_lane``, standard
     - 13 (``centre_chosen[3]``), 14 (peak-ready condition)
     - O1, O2
   * - ``ttp_lane``, seed 2
     - 12 (history SRAM read enable), 14 (``FRAME_INDEX`` bit 10), 15 (``ack_d2``), 25 (``next_full``),
       105 control (core branch gate)
     - S1, S8, S3, S4, S2
   * - ``ttp_lane``, seed 3
     - 10 (history SRAM read enable), 96, 104 and 105 control (settings gate, core branch gate,
       ``end_seen``)
     - S1, S2, S9
   * - ``ttp_top``, standard
     - 4 (settings gate's reset term), 17 (history record bit 62), 98 control (``member_delayed``)
     - O5, O6, O4
   * - ``ttp_top``, seed 2
     - 14 (test-mode multiplexer), 30 (``s1_last``), 34 (``old_ready``), 94, 105 and 107 control
       (``credit_seen``, ``next_full``, ``s2_negative``)
     - S7, S3, S3, S3, S4, S6
   * - ``ttp_top``, seed 3
     - 1 (``accept_late``), 21 (history SRAM read enable), three control mutants of lane 2's
       presentation and peak-edge flag
     - S6, S1, S5

Not run: the draws at the period between the grades, and a draw of the partition bench's own cases on
the gate netlists (sign-off's gate simulation does not replay an extra bench). The ``--seed 1`` draw
that mutants-04 ran by mistake is a draw of its own and was not run again.
