mutants-06: mutant draws of both grades on the shared read registers
====================================================================

Commit 7d6f5b2 changed the partition RTL alone. The template SRAM's read data now lands in one register
(``template_word`` in ``ttp_lane``) that the correlator and the register port share, and the low half of
a history record lands in one register (``record_low``) that the update and the port's history read
share. The correlator's ``high_before`` loads on its own gate at ``s2_valid``, and ``coef_a`` and
``coef_b`` carry a keep attribute. The testbench is release 1.5's, unchanged.

Sign-off's mutant check ran on that commit for both levels at both grades, as
``signoff run signoff/CONFIG.toml --only mutants -j 4 --out build/NAME`` with no ``--seed`` for the
standard draw and with ``--seed 2``, and for ``ttp_lane`` and ``ttp_lane_160`` also with ``--seed 3``. The
runs went two at a time, each in its own output folder. A lane run took 218 to 336 s and a top run 385 to
488 s. Every run passed both bars (26 of 30 over all modules, 14 of 20 in control logic).

The partition bench is an extra bench of ``ttp_lane`` and ``ttp_lane_160``, which sign-off counts outside
a release only. The counts without it leave out the mutants that ``mutants.csv`` credits to one of its
runs, and agree with sign-off's own note of the block bench alone.

.. list-table:: Caught over all modules / in control logic
   :header-rows: 1

   * - Draw
     - mutants-05, both grades
     - 133 MHz
     - 160 MHz
     - Without the partition bench (mutants-05)
   * - ``ttp_lane``, standard
     - 28 / 20
     - 28 / 20
     - 28 / 20
     - 27 / 19 (27 / 19)
   * - ``ttp_lane``, seed 2
     - 26 / 19
     - 26 / 19
     - 26 / 19
     - 26 / 18 (26 / 18)
   * - ``ttp_lane``, seed 3
     - 29 / 17
     - 29 / 17
     - 29 / 17
     - 28 / 17 (28 / 17)
   * - ``ttp_top``, standard
     - 28 / 19
     - 27 / 19
     - 27 / 19
     - (no extra bench)
   * - ``ttp_top``, seed 2
     - 27 / 17
     - 27 / 17
     - 27 / 17
     -

The lane's standard draw at 133 MHz ended with these lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 221 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

Both grades give the same verdict for every mutant. Only the catching run differs in places (``workload``
at 133 MHz and ``gaps`` at 160 MHz for lane-s1 6, for example), and in the lane's standard draw the proofs
numbered control mutants 90 and 91 the other way round at 160 MHz. Some mutants kept their
place in the draw but changed number by one against mutants-05 (lane standard 29 is now 30, lane-s2 25
and 105 are 24 and 104, lane-s3 10 is 11, top-s2 30 and 34 are 29 and 33). The top's standard draw lost one over all modules
to a new survivor, described below. Sign-off set aside and redrew three mutants over all modules and one
in control logic in lane-s3, and one in top-s2, as changing only a RAM's idle pins, unused reads or scan
mode.

The partition bench is credited with the same four mutants as in mutants-05: ``deliver_template`` and
``deliver_history`` without reset (lane standard 30 and 93, runs ``template`` and ``history``), the
underflow term's ``lane_down`` (lane-s2 97, run ``buffer``) and the access branch's ``op`` bit (lane-s3
18, run ``access``).

Mutants in the changed logic
----------------------------

Eight mutants fell in the changed logic, and the block bench caught every one at both grades. None of
the survivors below lies in it.

.. list-table::
   :header-rows: 1

   * - Draw: number
     - Place and change
     - Caught by
   * - lane-s1: 6
     - ``ttp_lane.sv`` 397, ``record_low[21]`` inverted
     - workload (133 MHz), gaps (160 MHz)
   * - lane-s3: 8
     - ``ttp_lane.sv`` 397, ``record_low[21]`` stuck at 1
     - workload
   * - lane-s2: 8
     - ``ttp_lane.sv`` 386, ``template_word[2]`` inverted
     - lanereset
   * - lane-s1: 21
     - ``ttp_lane_correlator.sv`` 242, ``operand_first`` stuck at 1
     - template
   * - lane-s2: 6
     - ``ttp_lane_correlator.sv`` 261, ``template_low[5]`` stuck at 1 in the selection of ``coef_b``
     - template
   * - lane-s1: 16
     - ``ttp_lane_regs.sv`` 219, bit 29 of the port's response inverted
     - gaps
   * - lane-s1: 91 (90 at 160 MHz)
     - ``ttp_lane_regs.sv`` 218, the template branch of ``respond`` stuck at 0
     - gaps
   * - top-s2: 106
     - ``ttp_lane_regs.sv`` 225, lane 2's template write acknowledge stuck at 0
     - gaps

No draw put a mutant on ``high_before`` or its gate ``u_before_gate``, on the enables of
``u_template_word_gate`` and ``u_record_gate``, on ``old_high`` or on ``coef_a``'s selection, so these
draws say nothing about them.

Survivors
---------

All but one survivor are release 1.5's, with the same file, statement and change as in mutants-05. Their
line numbers moved where the commit added or removed lines above them (history 228 and 276 were 218
and 266, for example). The reasons are in mutants-04 and in the design review's rows, and the survivors
are the same at both grades.

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors
     - Review row
   * - ``ttp_lane``, standard
     - 13 (``centre_chosen[3]``, history 276), 14 (peak-ready condition, history 228)
     - O1, O2
   * - ``ttp_lane``, seed 2
     - 12 (history SRAM read enable), 14 (``FRAME_INDEX`` bit 10, regs 399), 15 (``ack_d2``), 24
       (``next_full``, history 352), 104 control (core branch gate's ``run_delayed``, lane 291)
     - S1, S8, S3, S4, S2
   * - ``ttp_lane``, seed 3
     - 11 (history SRAM read enable), 96 control (settings gate, regs 435), 104 control (correlator's
       ``active``, correlator 333), 105 control (``end_seen``, history 340)
     - S1, S2, S2, S9
   * - ``ttp_top``, standard
     - 4 (lane 1's settings gate reset term, lane 317), 15 (lane 0's settings gate test pin), 17
       (history record bit 62), 98 control (``member_delayed``)
     - O5, new, O6, O4
   * - ``ttp_top``, seed 2
     - 14 (test-mode multiplexer), 29 (``s1_last``), 33 (``old_ready``), 94, 105 and 107 control
       (``credit_seen``, ``next_full``, ``s2_negative``)
     - S7, S3, S3, S3, S4, S6

The new survivor, top standard 15, inverts ``scan_en`` at the SCE pin of lane 0's settings gate
(``ttp_clock_gate.sv`` 9), so that gate is always open in functional mode. Its effect is that of O5 and of
the settings gate in S2, and it is not reachable for the same reason: every register on the settings
branch loads only under a condition that opens the gate anyway, or takes back its own value. The commit
added three clock gates to each lane and removed two, which probably moved the draw on this line to
another instance. We did not run the draw on release 1.5's sources to confirm that.

Top-s2 33, ``old_ready`` without reset, is release 1.5's S3, but its register now also opens
``u_record_gate`` through ``record_load``. We still find it unreachable. Left at 1 after a reset, it holds
the core branch clock open through the update's ``active`` and takes the cleared ``window_end`` at the
next edge. Meanwhile it only adds loads of ``record_low`` and ``old_high``, and the update and the port's
history read each load ``record_low`` again before they read it.

Not run: ``ttp_top`` and ``ttp_top_160`` with ``--seed 3``, the draws at the period between the grades,
and any check of the gate netlists. No mutant of the changed logic survived, so no case was named for
the locked bench.
