lanetb-04: the partition bench at any LAGS, a lane's recovery after a short pulse, and failed assertions
==========================================================================================================

A reading of release 1.7's testbench left three findings on the partition bench. Its ``window`` run
expected the four-lag record and position at every ``LAGS`` (N2). After a core reset pulse shorter than
the minimum, its ``buffer`` run held only an upper bound on the credits, so a lane that never credits
again passed (N4). And a failed assertion only printed in the simulator, where the bench's ``BENCH PASS``
still stood, while the bench never reached the shared read registers' assertions anyway (N5). We changed
``tests/ttp_lane_tb.sv``, the runners in ``tools/sim.mk``, the gate runs' verdict in ``flow/simchecks.mk``
and the interface specification. No RTL was changed.

Every figure below is from seed 1, at 7.518 and 6.25 ns, on the commits of this record.

Window run at any LAGS
----------------------

The run now works out what it expects from the specification's sums. With template word 0 holding
``{scale, 0}`` and ``PREDICT`` at its lowest (``LAGS/2 + 32``), ``s[j]`` is ``scale`` times sample
``33 + j``, and the bench numbers its samples from the mark (word ``i`` carries ``~i`` and ``i``). The sums
then run 16, -18, 17, -19, 18, -20, 19, -21 times ``scale``, so the largest is at lag ``LAGS - 2``. The
bench takes the centre, the record's three sums, ``CENTRE`` and ``fit_position`` from there:

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - Centre
     - Record, times ``scale``
     - ``CENTRE``
     - ``fit_position``
     - Window word
   * - 4
     - 2
     - -18, 17, -19
     - ``0x102``
     - 34
     - 18
   * - 6
     - 4
     - -19, 18, -20
     - ``0x104``
     - 36
     - 19
   * - 8
     - 6
     - -20, 19, -21
     - ``0x106``
     - 38
     - 20

The restart and join trials now place their mark ``WINDOW_WORD + 2`` words after the previous one, and the
recording frames ``WINDOW_WORD + 6``. At four lags that is the 20 and 24 words of before, so the stimulus
there is unchanged. At eight the old 20-word frame would have ended before its window's word, and at six
the mark would have followed the window word by one word instead of two.

At all three values the pulse sweep found the record written between offsets 10 and 11 from the window
word's step, at both grades, and the restart and join trials kept their edge at the 13th cycle after
``adv_frame``. The interface specification now gives the arithmetic for ``LAGS`` 4, 6 and 8 in a new
subsection, Number of lags, with this example, and states that no port timing changes with ``LAGS``.

Buffer run
----------

The specification (Core reset pulses within one cycle) now says what restores a lane. The write pointer
goes on counting, modulo 512, from the last full reset. With ``w`` that count at the pulse, the lane must
credit every word written after the pulse if ``w`` is 256 or less. Otherwise it must credit every word from
the one written at word zero again, ``512 - w`` words later, and the words before it can go uncredited.
Besides these it may credit the words still held once more, as design review T5 left it. The run holds
both bounds after each pulse. After the second pulse it feeds until 40 words past the write pointer's
return to word zero, and the last word's mark must be read.

.. list-table::
   :header-rows: 1

   * - Phase
     - 7.518 ns
     - 6.25 ns
   * - Full reset: credits for words fed
     - 58 for 62, 4 dropped
     - 47 for 51, 4 dropped
   * - First pulse: credits (bounds)
     - 129 (41 to 129), 88 held and 41 fed after
     - 106 (34 to 106), 72 held and 34 fed after
   * - Second pulse: credits (bounds)
     - 40 (40 to 503), 305 written and 247 fed after
     - 40 (40 to 503), 305 written and 247 fed after

The RTL takes the upper bound after the first pulse and the lower one after the second. It replays the
held words exactly, and after the second pulse it credits nothing until word 512 and then every word.

Failed assertions
-----------------

A run of either bench now passes only when the simulator exits with 0, the bench's last line is
``BENCH PASS``, no line says ``BENCH FAIL``, and the log holds no failed assertion, ``$error`` or
``$fatal`` of either simulator. The simulator now stops at the first of them, as Verilator does.
``BENCH_ERROR_LIMIT`` lets a damaged copy's run go on, so that its log also shows what the bench's own
checks make of the fault. This holds for both benches in both simulators (``make bench-lane``, the new
``bench-lane-verilator`` and the block bench's two runners) and for the partition bench's gate runs.

To reach the assertions, the ``template`` run now ends with template reads while the correlator reads a
24-word template, and the ``history`` run with reads of record 0 while the next 12 frames record into the
slots after it. Record 0 holds another scale than those frames. Each read must return its own word or
record, each frame its own result, and at least one read must have waited:

.. list-table::
   :header-rows: 1

   * - Reads (``LAGS`` 4)
     - 7.518 ns
     - 6.25 ns
   * - Template reads in windows, waited, latest ``cfg_ack``
     - 27, 9, edge 11
     - 34, 12, edge 9
   * - History reads over updates, waited, latest ``cfg_ack``
     - 21, 8, edge 16
     - 25, 10, edge 15

Damaged copies
--------------

Each copy is all of ``rtl/*.sv`` under ``build/bad-NAME/rtl/`` with one edit, and the lane package at
the ``LAGS`` given. Each ran ``make bench-lane`` (all six runs at both periods, seed 1). The unchanged RTL
passed all twelve runs at ``LAGS`` 4, 6 and 8 in both simulators, and in the simulator also with the
derivative's own package, ``rtl/lags6/ttp_lane_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - Copy
     - ``LAGS``
     - Fault
     - Runs that failed, both periods
   * - lags6-tree
     - 6
     - peak search sees four leaves
     - ``window``, ``history``
   * - lags6-position
     - 6
     - ``fit_position`` from ``p - 2`` in place of ``p - LAGS/2``
     - ``window``, ``history``
   * - lags6-window
     - 6
     - window placed for four lags (``p + 2`` in place of ``p + LAGS/2``)
     - ``window``, ``history``
   * - lags6-endseen
     - 6
     - ``end_seen`` set by a restart
     - ``window``
   * - lags6-halfready, lags6-peakready
     - 6
     - ``half_ready`` or ``peak_ready`` without reset
     - ``window``
   * - stuck
     - 4
     - credits stop for good once more than 256 words are ahead
     - ``buffer``
   * - replay64
     - 4
     - credit only within 64 words of the write pointer
     - ``buffer``
   * - template-busy, history-busy, history-span
     - 4
     - the three arbitration faults of rtl-assert-01
     - ``template``, ``history``, ``history``
   * - assert-only
     - 4
     - ``template_word_turns`` fires at every port fetch, with no fault of function
     - ``access``, ``reset``, ``template``

.. code-block:: diff

   # lags6-tree, ttp_lane_peak.sv
   -      leaf_value[j] = (j < LAGS) ? $signed(scaled[j % LAGS]) : 20'sd0;
   +      leaf_value[j] = (j < 4) ? $signed(scaled[j % LAGS]) : 20'sd0;
   # lags6-position, ttp_lane_history.sv
   -    position: frame_predict - 16'(HALF) + 16'(centre_final),
   +    position: frame_predict - 16'd2 + 16'(centre_final),
   # lags6-window, ttp_lane_correlator.sv
   -  assign align_sum = {1'b0, predict} + 17'(HALF) - 17'(template_length[0]);
   +  assign align_sum = {1'b0, predict} + 17'd2 - 17'(template_length[0]);
   # stuck, ttp_lane_buffer.sv
   -  assign credit = member & ~lane_down & (credit_ahead <= 9'd256) & (credit_ahead > {1'b0, deskew});
   +  logic stalled;
   +  always_ff @(posedge clk or negedge rst_n) begin
   +    if (!rst_n) stalled <= 1'b0;
   +    else if (member && !lane_down && credit_ahead > 9'd256) stalled <= 1'b1;
   +  end
   +  assign credit = member & ~lane_down & ~stalled & (credit_ahead <= 9'd256) & (credit_ahead > {1'b0, deskew});
   # replay64, ttp_lane_buffer.sv
   -  assign credit = member & ~lane_down & (credit_ahead <= 9'd256) & (credit_ahead > {1'b0, deskew});
   +  assign credit = member & ~lane_down & (credit_ahead <= 9'd64) & (credit_ahead > {1'b0, deskew});
   # assert-only, ttp_lane.sv
   -    !(correlator_load && reg_template_fetch))
   +    !reg_template_fetch)

The endseen, halfready and peakready edits are those of lanetb-03. First failing lines at 7.518 ns:

.. code-block:: text

   lags6-tree      ERROR 1177319 CENTRE after a window without a pulse: read 0x00000102, expected 0x00000104
   lags6-position  ERROR 28362407 window, pulse 9 cycles after the window word's step at 0.20 of the period, next frame: fit_valid 1, position 37, sums -1558 1476 -1640, expected 1, 36, -1558 1476 -1640
   lags6-window    ERROR 1124693 FRAME_INDEX after a window without a pulse: read 0x00000000, expected 0x00000001
   lags6-endseen   ERROR 67313165 ctl_run high again 3 cycles after adv_frame at a window's end, stopped frame: fit_valid 1, expected 0
   lags6-halfready ERROR 24783839 window, pulse 8 cycles after the window word's step at 0.20 of the period: FRAME_INDEX: read 0x00000001, expected 0x00000000
   lags6-peakready ERROR 27603089 window, pulse 9 cycles after the window word's step at 0.20 of the period: record 0 reads 0x0ffa3c0052000000, neither the old 0x4fec0001200fed00 nor the new 0x4ff998005c4ff9ea
   stuck           ERROR 6394811 0 credits after a pulse with 305 words written since the full reset and 247 fed after it: expected 40 to 503
   replay64        ERROR 2124587 0 credits after a short pulse, with 88 words held and 41 fed after it: expected 41 to 129
   template-busy   ERROR 21806711 template word 1 read while the correlator runs: read 0x0005fffe, expected 0x0008fff7
   history-busy    ERROR 22039769 record 0, low half, read while frames record: read 0x4c8ffaf0, expected 0x2a8ffd30

The template-busy and history lines come from runs with a large ``BENCH_ERROR_LIMIT``. In the default
runs the simulator stopped at the assertion first, and so did Verilator, whose build of the partition
bench (``bench-lane-verilator``) exited with 1 on both copies at both periods:

.. code-block:: text

   [21768000] %Error: ttp_lane.sv:408: Assertion failed in ttp_lane_tb.dut.template_word_turns: template_word loaded by the correlator and the register port at one edge
   [22001000] %Error: ttp_lane.sv:412: Assertion failed in ttp_lane_tb.dut.record_low_turns: record_low loaded by the register port in the update's span or on its load edge

With the bench and runner of release 1.7, stuck passed all twelve runs (0 credits after the second pulse,
within its bound of 293 at 7.518 ns), and so did template-busy and history-busy. Assert-only passed all
twelve too, with the assertion reported 10 times in ``access``, 3 in ``reset`` and 69 in ``template`` at
each period. On the block bench, assert-only's ``template`` run printed the
assertion 1,060 times and ended with ``BENCH PASS``, which the old runner passed. The new one fails it in
the simulator (1,060 messages counted when let run on), and Verilator's build stopped at 118,811 ns.

Every lanetb-03 copy (credit2, credit1, replay, req, halfready, peakready, endseen) still fails at four
lags, in the same runs as before.

Time
----

Verilator as sign-off builds it, the least CPU time of ten runs on a shared machine, with the simulated
time. At these sizes a figure moves by a few milliseconds from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - 7.518 ns, 4 lags, before / after
     - 7.518 ns, 6 lags, before / after
     - 6.25 ns, 4 lags, before / after
   * - ``access``
     - 5.4 us, 3 / 3 ms
     - 5.4 us, 3 / 3 ms
     - 4.5 us, 3 / 4 ms
   * - ``reset``
     - 2.7 us, 2 / 1 ms
     - 2.7 us, 2 / 3 ms
     - 2.2 us, 1 / 2 ms
   * - ``template``
     - 19.4 / 23.8 us, 9 / 14 ms
     - 19.4 / 23.8 us, 9 / 12 ms
     - 16.1 / 20.2 us, 9 / 11 ms
   * - ``history``
     - 20.2 / 23.9 us, 10 / 11 ms
     - 20.2 / 24.0 us, 9 / 11 ms
     - 16.8 / 20.3 us, 9 / 11 ms
   * - ``buffer``
     - 5.1 / 7.0 us, 2 / 4 ms
     - 5.1 / 7.0 us, 3 / 4 ms
     - 4.5 / 6.4 us, 3 / 4 ms
   * - ``window``
     - 93.4 us, 44 / 45 ms
     - 93.7 / 94.8 us, 43 / 43 ms
     - 82.6 us, 44 / 43 ms
   * - All six
     - 146.2 / 156.2 us, 70 / 78 ms
     - 146.5 / 157.7 us, 69 / 76 ms
     - 126.7 / 136.2 us, 69 / 75 ms

At six lags the old ``window`` run failed, and its time is that of the failing run. At eight lags the six
runs took 159.3 us and 82 ms at 7.518 ns. ``signoff run signoff/ttp_lane.toml --only bench,coverage`` on
commit 9a824e4 passed, with 100.0% of lines and 98.6% of branches as before, and its coverage build ran
the six partition runs in 0.006 to 0.092 s each while the machine was loaded.

Checked and not checked
-----------------------

The partition bench passed all six runs at both periods with ``LAGS`` 4, 6 and 8, in the simulator
(the partition part of ``make -f flow/lags.mk lags-bench-N``, run alone) and in Verilator. ``make
check-lane-gates-synth`` passed its 24 runs on a fresh synthesis of the partition. The block bench's
twelve runs passed the new verdict in the simulator at 7.518 ns on the unchanged RTL. The block bench in
``lags-bench-N``, the final netlist's gate runs, the mutant check, seeds other than 1 and
``ttp_lane_160.toml`` were not run. The damaged copies ran in the simulator, and template-busy,
history-busy and assert-only (block ``template``) also in Verilator. The copies at six lags were not run at
eight.

``flow/scripts/lags_summary.py`` still judges a log by its last line alone. Since the simulator now
stops at the first failed assertion, such a run no longer ends with ``BENCH PASS`` there either.
