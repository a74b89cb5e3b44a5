bench-03: history bound, template write cut by a reset, and the frame-end update in the block bench
===================================================================================================

Three findings of the design review's section Review of the release 1.5 testbench (rows T1, T2 and T4)
are fixed in the block bench. The RTL is release 1.6's (commit 65b8af9, unchanged). The bench commits are
b7edc68 and 24f0862 (T1), 935bc9f (T2) and c2e576a (T4). Every changed run (``average``, ``registers``,
``resets``, ``frames`` and ``template``, which shares the history sweep) passes with seeds 1 to 3 at 6.25,
6.9 and 7.518 ns in Verilator as sign-off builds it, and once at 7.518 ns in the simulator. Sign-off's
``design`` and ``bench`` checks pass on commit 24f0862.

Each damaged copy below is all of ``rtl/*.sv`` with one fault edited in, built outside the repository. Each
fails the new bench and passes the bench of commit 41fc59d at the same seed and periods.

T1: history bound
-----------------

The interface specification (Where requests meet, History SRAM) lets a frame's history access start up to
9 cycles after the core edge that follows the capture of the word crediting the window's last word, and one
of those cycles is a metastable synchronizer cycle that simulation never shows. The bench now holds the
access to 8 cycles (``HISTORY_ACCESS_CYCLES``), so it accepts the old record only for a ``HIST_DATA_LO`` read
requested at most 3 cycles after that edge, plus one cycle for each queued step. The specification now
caps the queued steps at 256 - ``DESKEW``. A queued step reads a word that the last lane's buffer still
holds, and at that edge the buffer holds at most 256 unread words, ``DESKEW`` of which are the window's last
word and the words after it. The model fails if it ever counts more.

A read must come in exactly the right cycle to see a late access, so both sweeps now aim one. Between two
records, ``check_history`` reads the record that the lane's running frame is about to write, requested in
the first cycle past the bound. The bench places that edge from its own capture times, one lane cycle per
word. A sweep that spans two frames of a running lane with no such read fails. ``history_collision``
requests its first read 9 + offset cycles before that cycle and its second read in it, and then goes on
back to back as before. Across the 45 passing runs, this aimed read came exactly one cycle past the model's
bound 10 times in each ``registers`` run and 39 to 48 times in each ``average`` run. The model counted at
most 128 queued steps, in ``predict_after_window``.

We placed the access with a probe module bound beside the bench (outside the repository, the bench
unchanged). In ``registers`` with seed 1 at 6.25 ns it started 7 or 8 cycles after the edge, so the bound
is met exactly in some frames.

Damaged copy: the history access one cycle late. The port's busy flag follows the access, and the result
slots still see the window end on time.

.. code-block:: text

   -  assign history_read  = window_end;
   +  assign history_read  = window_end_late;      // window_end one cycle later
   -  assign inflight      = window_end | span;
   -  assign history_busy  = inflight;
   +  assign inflight      = window_end | window_end_late | span;
   +  assign history_busy  = window_end_late | span;
   -      old_ready <= window_end;
   -      if (window_end) begin
   +      old_ready <= window_end_late;
   +      if (window_end_late) begin

It fails ``registers`` (6 and 3 mismatches) and ``average`` (10 and 4) with seed 1 at 6.25 and 7.518 ns:

.. code-block:: text

   MISMATCH t=178987.500 ns cycle 28638: lane 0 history 33 gave its old low word 00000000 for a read requested at cycle 28630, after 28629
   MISMATCH t=198836.064 ns cycle 26448: lane 3 history 36 gave its old low word 00000000 for a read requested at cycle 26440, after 26439
   MISMATCH t=1311625.000 ns cycle 209860: average of 256, read at the access bound: lane 0 history 59 is 14b3e04cc5348446, expected 14af734c4a947ba1 (requested at cycle 209846, old record until 209845)
   MISMATCH t=1311680.496 ns cycle 174472: average of 256, read at the access bound: lane 0 history 59 is 1492874abef466bd, expected 14be224d01a4847b (requested at cycle 174458, old record until 174457)

A first version of this copy also moved the result slots' view of the window end. It then failed the old
``registers`` run too, in ``predict_after_window``, whose next mark follows the last word at once.

T2: core reset in a template write
----------------------------------

``lane_cases_reset_in_template_write`` now cuts lane 3's write at 16 points, from the first to the eighth
core edge after ``reg_req`` rises, at 0.2 and 0.7 of the period after each edge. The bench looks at
``reg_ack`` just after every edge and lowers ``reg_req`` in the cycle after it. Where ``reg_ack`` rose before
the reset fell, template word 5 must hold the new word. At the earlier points the old or the new word is
accepted, as before. The write is performed at the fifth edge and ``reg_ack`` rises at the sixth, so 6 of
the 16 points come after the acknowledge in every run. The run fails with fewer than 4.

Damaged copy: the template SRAM write is performed two cycles after ``template_go``, one cycle after
``reg_ack`` rises.

.. code-block:: text

   +      late_write[0] <= reg_template_go & reg_template_write;
   +      late_write[1] <= late_write[0];
   -    .write (reg_template_go & reg_template_write),
   -    .wdata (reg_template_wdata),
   +    .write (late_write[1]),
   +    .wdata (late_wdata[1]),

It fails ``resets`` with seed 1 at 6.25 and 7.518 ns, at the two points of the sixth edge, and passes
``template``:

.. code-block:: text

   MISMATCH t=291612.500 ns cycle 46658: template word 5 is 0662d550 after a core reset 6 edges after reg_req, reg_ack at edge 6, point 10 (new f99d2aaf)
   MISMATCH t=292848.654 ns cycle 38953: template word 5 is 05a9087c after a core reset 6 edges after reg_req, reg_ack at edge 6, point 10 (new fa56f783)

T4: the frame-end update
------------------------

``frames_end_after_commit`` kept its windows (lane 1 and 3 end 16 words before the end of a 512-word frame,
lanes 0 and 2 a word earlier) and now changes the frame length from frame to frame. Lane 1's next mark is
then captured 1 to 16 core edges after its window's last word, which covers the 14 cycles of the commit
range that the interface specification (Averaging) states and the cycle after them. After 16 frames, the
case aims at the distances not yet seen. It runs for 26 to 48 frames and fails unless every distance from 1
to 15 has come with a result that differs from the one before. The passing runs needed 26 to 33 frames. A
probe showed the marks at the correlator input 1 to 17 cycles after lane 1's last word, where this RTL
commits at 11. The late records and the fit's multiplier requests are as before.

``average_count_in_update`` now places each ``AVERAGE_COUNT`` write from the pins. Lane 2's last word
reaches the correlator 6 or 7 cycles after the core edge that follows the last capture of its crediting
words (the access bound above less the access's own cycle). The write is requested to land 8 cycles after
that edge, and the run fails unless it lands 1 to 4 cycles after the last word. Every run made 4 such
writes, and the probe saw them land 1 or 2 cycles after the last word and 9 or 10 cycles before the commit:

.. code-block:: text

   NOTE t=129043.750 ns: frame 26: lane 2's last word at the correlator between cycles 20643 and 20644, AVERAGE_COUNT written at cycle 20645

Damaged copy A: the update commits 3 cycles later, still within the 14 cycles, and the update's busy span
ends a cycle after the old commit. A mark 13 or 14 cycles after the last word then finds no update in
flight and moves the previous result from the next slot to the due one.

.. code-block:: text

   -      commit_stage <= track_stage;
   +      hold_stage[0] <= track_stage;
   +      hold_stage[1] <= hold_stage[0];
   +      hold_stage[2] <= hold_stage[1];
   +      commit_stage <= hold_stage[2];
   -      end else if (commit_stage) begin
   +      end else if (hold_stage[1]) begin
           span <= 1'b0;

It fails ``frames`` with seed 1 at 6.25 ns (14 mismatches) and 7.518 ns (18):

.. code-block:: text

   MISMATCH t=249475.000 ns cycle 39916: steering word 38: expected freq 00000effffc0 phase 00000071, seen freq 00000effffbf phase ffffff7c
   MISMATCH t=249762.996 ns cycle 33222: steering word 38: expected freq 00000effffbe phase ffffff27, seen freq 00000effffc0 phase ffffffd8

Damaged copy B: the update takes ``k`` and ``AVERAGE_COUNT`` two cycles after the window's last word.

.. code-block:: text

   -    end else if (window_last) begin
   +    end else if (old_ready) begin
          frame_count   <= count;
          frame_average <= average_count;

It fails ``registers`` with seed 1 at 6.25 and 7.518 ns. It passes at 6.9 ns, where the probe saw all four
writes land 2 cycles after the last word:

.. code-block:: text

   MISMATCH t=159937.500 ns cycle 25590: LOCAL_TIME_LO after AVERAGE_COUNT in the update: register 028 read 024ffe07, expected 024ffced (mask ffffffff)
   MISMATCH t=165749.346 ns cycle 22047: LOCAL_TIME_LO after AVERAGE_COUNT in the update: register 028 read 024ffad6, expected 0250003e (mask ffffffff)

Checks of the bench seen to fail
--------------------------------

Each new check of the bench's own work was seen to fail once, on a copy of the bench with one line changed,
at 7.518 ns with seed 1:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Failure line
   * - Queued steps (any run)
     - The model's queue never drains
     - ``bench: 257 steps queued at a crediting edge, above the 256 that lane 0's buffer allows``
   * - Aimed read in ``check_history``
     - Reads aimed only 14 cycles ahead
     - ``bench: average of 256, lane 0 history checked over 5652 cycles with no read at the access bound``
   * - Aimed read in ``history_collision``
     - The port's random idle cycles left on (a first version, at 6.25 ns)
     - ``bench: lane 0 history 33 had no read at the access bound``
   * - Points after ``reg_ack``
     - 8 points, to the fourth edge, as before
     - ``bench: only 0 reset points came after reg_ack``
   * - Mark distances
     - Lane 1's mark aimed at 12 edges in every frame, as before
     - ``bench: lane 1's mark never came 1 edges after its window``
   * - ``AVERAGE_COUNT`` landing
     - Requested two cycles early
     - ``AVERAGE_COUNT written at cycle 17917, not 1 to 4 cycles after lane 2's last word of frame 26 (cycle 17917 to 17918)``

Bench time
----------

The cpu seconds below come from ``make bench-verilator`` with seed 1, before (commit 41fc59d) and after
(commit 24f0862). The machine was shared with other jobs, so each figure is the least of four passes, run
side by side with the other commit, and the same unchanged run still differs by up to 0.9 s between the
two columns. The simulated time is exact and grows by 0.6% at 7.518 ns and 0.2% at 6.25 ns, almost all of it
in ``average`` and ``frames``.

.. list-table::
   :header-rows: 1

   * - Run
     - 7.518 ns before
     - 7.518 ns after
     - 6.25 ns before
     - 6.25 ns after
   * - ``workload``
     - 1.47
     - 0.97
     - 1.35
     - 1.08
   * - ``idle``
     - 1.67
     - 1.75
     - 1.23
     - 1.51
   * - ``latency``
     - 7.39
     - 7.73
     - 8.88
     - 8.03
   * - ``gaps``
     - 1.17
     - 0.94
     - 1.08
     - 0.99
   * - ``runstop``
     - 7.39
     - 7.13
     - 8.80
     - 8.67
   * - ``template``
     - 2.08
     - 2.00
     - 1.87
     - 1.86
   * - ``average``
     - 11.76
     - 10.52
     - 10.51
     - 10.87
   * - ``dark``
     - 3.91
     - 4.13
     - 3.60
     - 3.94
   * - ``lanereset``
     - 0.94
     - 0.97
     - 1.17
     - 0.99
   * - ``resets``
     - 2.48
     - 2.47
     - 2.98
     - 2.97
   * - ``registers``
     - 3.84
     - 3.71
     - 3.65
     - 3.95
   * - ``frames``
     - 2.29
     - 1.85
     - 1.72
     - 1.70
   * - Total
     - 46.4
     - 44.2
     - 46.8
     - 46.6
   * - Simulated, us
     - 7,552
     - 7,594
     - 7,337
     - 7,355

On this loaded machine neither total is near the 24 s measured on an idle one, so the 32 s bar was not
checked directly. The added simulated time is about 0.15 s of the idle figure. Sign-off's bench check took
31 and 32 s for its twelve runs at 7.518 ns, within its 40 s.

Not checked
-----------

A copy that takes ``k`` and ``AVERAGE_COUNT`` only one cycle after the last word is not caught. Only a
write performed in the last word's own cycle would show it, and the interface specification (Averaging)
says whether such a write counts only through "as they stood at its last window sample". A lane whose
history access is one cycle late is caught only in frames where this RTL's access takes the full 8 cycles.
The aimed reads find such frames at both grades, but not in every run by construction. In the same way, copy
B of T4 is caught only where a write lands in the cycle right after the last word, which happened at 6.25 and
7.518 ns but not at 6.9 ns with seed 1. The new runs were not
tried with seeds above 3, and the simulator ran each changed run once, at 7.518 ns.

The other rows
--------------

The damaged copies for the other rows of the same review are listed in the records of their runs, and
each failed there as stated:

.. list-table::
   :header-rows: 1

   * - Row
     - Copy of the RTL
     - Failing run
     - Record
   * - T3
     - credit pointer restarting at word 2, and at word 1
     - partition ``buffer``, both grades
     - lanetb-03
   * - T5
     - 256-word credit term removed; ``u_regs.req`` without reset
     - partition ``buffer``; ``template`` and ``history``
     - lanetb-03
   * - T6
     - one and three register stages more before the correlator input
     - ``workload`` and ``latency`` read one and three cycles more (11 with three)
     - latency-01
   * - T7
     - ``u_peak.half_ready`` without reset
     - partition ``window``
     - lanetb-03
   * - S9
     - ``end_seen`` set by a restart
     - partition ``window``
     - lanetb-03
   * - L1
     - register block's template and history waits removed, history span cut short
     - ``template``, ``average`` and ``registers`` with the assertions firing
     - rtl-assert-01
