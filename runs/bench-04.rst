bench-04: the testbench of release 1.8
======================================

Release 1.8 changes the testbench and the specifications only. The block bench now judges a build at any
even ``LAGS`` from 4 to 8, aims its history reads and its ``AVERAGE_COUNT`` writes to the cycle, records
more than 1,024 frames in one lane, makes a join that meets a frame's commit, and puts a peak above 2^16 at
lag 2. Its lane latency figure is an upper bound of the latency in silicon (latency-02), and the partition
bench follows ``LAGS`` and holds a lane's recovery after a short core reset pulse (lanetb-04). A run of
either bench now fails on any failed assertion or error message in either simulator (lanetb-04). The RTL is
release 1.7's and was not changed.

The block bench commits are 6ce4ead (N2), f61c1b9 (N3), cded095 (T4, with the sentence it needs in the
interface specification), dd203bd (S8), f0ece97 (S9), 9c1cd6c (a survivor of the ``--seed 1`` draw) and
11e7498 (a survivor of the six-lag draws, mutants-10), and 450a80b only moves a function. The sections up
to the bench's own checks were written on 9c1cd6c and hold on the merged bench. Every run passes with seeds
1 to 3 at 6.25, 6.9 and 7.518 ns at ``LAGS`` 4 (108 of 108), and with seed 1 at 6.25 and 7.518 ns at 6 and
8 (48 of 48), all in Verilator as sign-off builds it, on 9c1cd6c. On 11e7498 the changed ``template`` run
passes the same, and sign-off's mutant check found every run passing with no mutant at ``LAGS`` 4 at both
grades and at ``LAGS`` 6 at 7.518 ns. Sign-off's ``design`` and ``bench`` checks pass on 11e7498 at both
grades and at six lags, with the figures fit 75, steering 94 and lane latency 9 cycles.

Each damaged copy below holds all of ``rtl/*.sv`` with one fault, built outside the repository, and ran on
the bench of the commit that added its case or a later one. The unchanged RTL passes the same runs at the
same seeds and periods.

Placing a step to the cycle
---------------------------

Several cases below must know the cycle in which the block takes a step. The bench now records each
word's buffer write exactly (a lane cycle after its capture, taken from the lane clock's own edge, so a
stretched clock does not move it), and places the step as this design takes it: a lane can credit the word
in the cycle after the first core edge past the write of the word that credits it, the step follows the
last member's credit two cycles later, and the block takes one step a cycle. Around a ``DESKEW`` write,
a word credited under the old value keeps that credit, and the new value credits nothing before the cycle
after the write is performed. A change of the members, which the bench does not time to the cycle, puts
the next step no earlier than the model sees it, which can only make the bench's bound looser.

We checked the placement against a probe bound beside a copy of the bench (outside the repository) that
printed every lane's history access, on commit 9c1cd6c's bench with seeds 1 to 3 at the three periods.
In ``registers``, ``average``, ``template`` and ``frames`` 31,184 of 31,186 accesses came in the cycle
placed, also with up to 134 steps queued after ``DESKEW`` falls, and two came a cycle earlier, after a
change of the members in ``frames``. In ``lanereset``, where lanes lose words, time out and join again a
word off, 1,121 of 1,246 came in the cycle placed, 116 up to 7 cycles earlier and 9 up to 3 cycles later.
Six of those nine came after the bench's bound. That run reads no history record, and no case aims there.

The steps queued at a crediting edge are now counted from that placement, as the cycles by which the step
comes later than its own credits allow. The model's bound is the same 8 cycles as before plus those
steps.

N2: expected values and pulse placement from ``LAGS``
-----------------------------------------------------

``lane_cases_peak`` checks the tie of lag 0 with lag ``LAGS - 1``, and the win of lag ``LAGS - 1``
below zero, where it checked lag 3. The pulse already sat halfway between those lags at every ``LAGS``,
and its height is now picked from the sample of the last lag. ``lane_cases_saturation`` brackets the sum of
lag ``LAGS/2 - 1``, the lag whose window lies wholly on the flat top, where it bracketed lag 1. In
``frames_end_after_commit`` each lane's ``PREDICT`` is ``2 * last_word - 14 - LAGS/2`` (one more for the
odd lanes), so every window still ends on the same sample of the frame's last words. At four lags every
value is as before.

Release 1.7's bench at six lags failed these checks on the unchanged RTL, which is the bad input they were
seen failing on (``template`` at 6.25 and 7.518 ns, ``frames`` at 6.25 ns, seed 1):

.. code-block:: text

   MISMATCH t=267743.750 ns cycle 42839: bench: lane 0 frame 64 is not a tie of lags 0 and 3 (lag 0)
   MISMATCH t=329461.314 ns cycle 43823: bench: lane 1 frame 79 has S[1] -17177241744 and lag 0
   MISMATCH t=369356.250 ns cycle 59097: bench: lane 1's mark never came 1 edges after its window

At six lags the last lag lies in the right half of the peak search's tree, where at four it lies in the left
half, so a fault there cannot show at four lags. Each copy below ran at ``LAGS`` 6 with seed 1 at
7.518 ns. The template sweep that comes first in ``template`` already catches the first two, so each peak
and saturation copy also ran on a scratch copy of the bench without that sweep, where the case it aims at
failed first:

.. list-table::
   :header-rows: 1
   :widths: 17 33 50

   * - Copy
     - Fault
     - First failure in its case
   * - ``bad-right-negative``
     - the tree's right half wins only with a value of zero or more
     - ``lane 1 peak of negative sums PREDICT: register b02 read 0000015b, expected 00000161``
   * - ``bad-unused-leaf``
     - the tree's unused leaves take part with the value 0
     - ``peak of negative sums LOCAL_TIME_LO: register 028 read 013b7fff, expected 00000000``
   * - ``bad-tie-negative``
     - a tie of negative values across the tree's two halves goes to the right half
     - ``lane 0 peak of negative sums PREDICT: register 902 read 0000012f, expected 00000129`` (also first
       in the whole run)
   * - ``bad-sat31``
     - the shifted sum kept in 31 bits before the saturation
     - ``saturation below -2^30 LOCAL_TIME_LO: register 028 read 012b8000, expected 00000000`` (first in
       the whole run as well)
   * - ``bad-late-commit``
     - copy A of bench-03 (the update commits 3 cycles later)
     - ``steering word 38: expected freq 00000effffbe phase ffffff27, seen freq 00000effffc0 phase
       ffffffd8`` (``frames``, also at 6.25 ns)

``bad-right-negative`` is the same design as the RTL at four lags, where the right half is unused.

N3: the history bound with queued steps
---------------------------------------

The aimed read of the history sweeps went out at the capture edge plus 4, without the queued steps, so
wherever steps were queued it fell on the bound itself, where the old record is legal. It now goes out
exactly one cycle past the model's bound, queued steps included, once the words that credit the window's
last word are in the buffers. Before each aimed read the bench stretches all lane clocks together, by less
than a core period, so that the crediting word is captured less than 8 ns less a core period before a
core edge. Its buffer write then misses the next edge, the frame's access in this design takes the whole
bound, and the read meets the access in its own cycle. A sweep that spans two frames of a running lane
now fails unless one of its reads came exactly one cycle past the model's bound with no step queued.
``history_collision`` aims its read the same way and fails unless that read came exactly one cycle past
the bound that the model set for the frame.

Queued steps never met an aimed read in ``average`` or ``registers`` before, so the ``average`` run now
ends its drift part with ``history_reads_queued``. Every lane's ``DESKEW`` rises to 32 for a frame and
falls back to 0 when the next window to end is 80 words ahead of its lane's read position. The window's
last word is then stepped with 17 to 36 steps queued, and the read aimed past the bound must return the
frame's record. The case fails unless two such reads came exactly one cycle past the bound.
``STEP_TIMEOUT`` is 100 meanwhile, since the rise holds back every credit for 32 words.

Damaged copy: bench-03's history access one cycle late (``bad-access-late``), with the address, the
busy flag and the branch clock's enable following the late access:

.. code-block:: text

   -  assign history_read  = window_end;
   +  assign history_read  = window_end_late;
   -  assign history_addr  = window_end ? frame_index - frame_average[7:0] : frame_index;
   +  assign history_addr  = window_end_late ? frame_index - frame_average[7:0] : frame_index;
   -  assign inflight      = window_end | span;
   -  assign history_busy  = inflight;
   +  assign inflight      = window_end | window_end_late | span;
   +  assign history_busy  = window_end_late | span;
   -      old_ready <= window_end;
   -      if (window_end) begin
   +      window_end_late <= window_end;
   +      old_ready <= window_end_late;
   +      if (window_end_late) begin
   -  assign active = window_end | span | old_ready | sums_stage | track_stage | commit_stage;
   +  assign active = window_end | window_end_late | span | old_ready | sums_stage | track_stage | commit_stage;

Without the last line the update loses its oldest record and the copy fails through its arithmetic. With
it, release 1.7's bench reproduces bench-03's failures at seed 1 and passes ``registers`` at 7.518 ns with
seed 3. The new bench fails ``average`` and ``registers`` in all 18 runs (seeds 1 to 3 at the three
periods), ``registers`` with all 10 collision reads. With the print limit raised in a scratch copy of the
bench, the reads with steps queued failed too:

.. code-block:: text

   MISMATCH t=1758768.438 ns cycle 233941: average, drift, steps queued, read at the access bound: lane 2 history 166 is 14b5344cc4e4843c, expected 249b4f4c04c485d3 (requested at cycle 233927, old record until 233926, 29 steps queued)
   MISMATCH t=1725937.500 ns cycle 276150: average, drift, steps queued, read at the access bound: lane 2 history 158 is 14bb364d06f487af, expected 2497f64bb8347fe8 (requested at cycle 276136, old record until 276135, 23 steps queued)
   MISMATCH t=189047.628 ns cycle 25146: lane 0 history 34 gave its old low word 00000000 for a read requested at cycle 25138, after 25137

The last line is ``registers`` at 7.518 ns with seed 3.

T4: ``k`` and ``AVERAGE_COUNT`` in the update
---------------------------------------------

``average_count_in_update`` placed its write from a two-cycle bracket of the last word's arrival, so the
write landed one or two cycles after it, and only a write in the last word's own cycle can show a copy
that takes the values one cycle late. The bench now places lane 2's last word at the correlator two cycles
after its step, and the writes land in turn in that cycle and in the one after. The run fails unless each
came at least once, and fails a write that lands elsewhere. The interface specification (Averaging) now
says that a write landing in the same cycle as the last window sample counts as after it, which is what
the RTL does.

.. code-block:: text

   NOTE t=131948.700 ns: frame 26: lane 2's last word at the correlator in cycle 19121, AVERAGE_COUNT written in cycle 19121
   NOTE t=144244.500 ns: frame 29: lane 2's last word at the correlator in cycle 20902, AVERAGE_COUNT written in cycle 20903

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Copy (``registers``, seeds 1 to 3, 6.25, 6.9 and 7.518 ns)
     - Release 1.7's bench
     - This bench
   * - ``frame_count`` and ``frame_average`` taken at ``window_end`` (one cycle late)
     - passes 9 of 9
     - fails 9 of 9
   * - the same taken at ``old_ready`` (two cycles late, copy B of bench-03)
     - fails 6 of 9 (passes 6.9 ns with seeds 1 and 2, 7.518 ns with seed 3)
     - fails 9 of 9

The first failure of the one-cycle copy at 6.9 ns with seed 1 is the write in the last word's own cycle:

.. code-block:: text

   MISMATCH t=134246.400 ns cycle 19456: LOCAL_TIME_LO after AVERAGE_COUNT in the update: register 028 read 025000be, expected 02500018 (mask ffffffff)

S8: ``FRAME_INDEX`` past 1,024
------------------------------

The ``frames`` run ends with ``frame_index_past_1024``. Lane 3 takes the template ``{1, 0}``, the lowest
``PREDICT`` (``LAGS/2 + 32``) and a pulse on sample ``p``, so every frame records with a result at the
centre lag. Its source sends frames of ``17 + LAGS/2`` words rounded up to even (20 at four and six lags,
22 at eight), after one frame a word longer. Every later mark of lane 3 then falls an odd number of words
after a mark of lanes 0 to 2, so lane 3 goes pending at its first short mark and stays there. The fit never
waits on its frames, and the bench numbers them as lane 3's own. After 1,025 records lane 3 returns to
512-word frames, and ``FRAME_INDEX``, ``CENTRE``, ``PREDICT``, ``LANE_STATUS``, the lane states and
``LANE_FLAGS`` are read once such a frame's window has been committed. Lane 3 recorded 956 to 960 frames in
the case (``FRAME_INDEX`` 1,027), which took 156 us of simulated time at 7.518 ns. The run's watchdog
went from 600 to 900 us.

The copy with ``FRAME_INDEX`` bit 10 stuck at 0 in its increment (``bad-index-bit10``) passes release
1.7's ``frames`` and fails the new one at 6.25 and 7.518 ns with seed 1:

.. code-block:: text

   MISMATCH t=463183.980 ns cycle 61610: lane 3 FRAME_INDEX past 1,024: register f0c read 00000003, expected 00000403 (mask ffffffff)

S9: a join that meets the commit
--------------------------------

``lanereset`` now adds ``join_before_commit``. Lane 0's window ends on the frame's last word, and the
first of the three join writes is requested 3 cycles after the step S that reads the next mark, placed as
above. The probe showed the mark's ``frame_done`` at S + 2, and the join's restart and the frame's commit
both at S + 12, at 7.518 and 6.25 ns. The restart wins, so the lane drops the result as the join rule of
the interface specification (Averaging) states, and the bench checks ``LOCAL_TIME_LO`` without lane 0.
A copy in which a commit wins over a restart of the same cycle (``bad-commit-over-restart``) passes
release 1.7's ``lanereset`` and fails the new one at both periods:

.. code-block:: text

   MISMATCH t=174808.536 ns cycle 23252: LOCAL_TIME_LO of frame 43 after lane 0 joined before the commit: register 028 read 03d350d0, expected 018bb103 (mask ffffffff)

The copy with ``end_seen`` set by a restart (lane-s3 105) passes it, and we found no sequence at the top's
pins that shows it. The mutant differs only when a restart reaches the lane after the ``frame_done`` of a
mark that ends a complete window and strictly before that window's commit, and the top must use the result.
The commit comes at S + 12 at the latest, for a window that ends on the word before the mark, since the
last word and the mark are stepped in consecutive cycles. A join leaves the lane in the fit only if its
first write is requested at S + 3 or later. A scratch copy of the case requested it at S + 2: the
``LANE_ENABLE`` write was then performed in the frame step's own cycle, ``frame_use`` left lane 0 out, and
the restart came at S + 11, so both the RTL and the copy kept lane 0 out of the fit. The three writes take
9 cycles and the restart 3 more, so a join that keeps the lane in the fit restarts it at S + 12 or later,
where the restart wins over the commit or the commit has already moved the result. A rise of ``ctl_run``
follows a stop, and the frame that ends at the stopping frame step is never fitted.

Survivors of the ``--seed 1`` draw
----------------------------------

``signoff run signoff/ttp_top.toml --only design,mutants --seed 1 -j 4`` on release 1.7's commit gave 24
of 30 over all modules and 17 of 20 in control logic, with the survivors of mutants-08 under the same
numbers. We read the eight outside the history logic:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Number
     - Place and change
     - Verdict
   * - 18
     - ``ttp_top_multiplier.sv`` 65, operand bit 46 stuck at 1 in a partial product
     - Caught now by ``dark``. Only the first partial product survives, because every run's loop gains had
       a zero low nibble. ``dark`` now writes gains with a nonzero low nibble. A copy with the fault in
       that partial product alone passes release 1.7's ``dark``, ``frames`` and ``workload`` and fails the
       new ``dark``: ``steering word 1: expected freq 000000550c20 phase 0006015b, seen freq
       000400550c20 phase 0006015b``
   * - 0
     - ``ttp_top_control.sv`` 114, ``busy_hold`` stuck at 0 in the fit and loop clock's enable
     - Not reachable. The extra edge clears a one-cycle pulse set on the edge where busy falls. The only
       such register is ``steer_valid``, set at an update's last phase, and updates end before a stop, so
       ``running`` still holds the clock on for that edge
   * - 8
     - ``ttp_top_remote.sv`` 71, ``write_index`` bit 2 ignored for entries 0 to 2
     - Not reachable. Bit 2 is set only with four records queued and none leaving, and ``rmt_ready`` is
       then low, so nothing is written in that cycle
   * - 12
     - ``ttp_sync.sv`` 11, lane 2's lost-word synchronizer output without reset
     - Not reachable at the top's pins (S3): its input is reset, and the partition's core reset spans at
       least two edges of the free-running core clock
   * - 30
     - ``ttp_lane_correlator.sv`` 333, lane 2's ``s4_valid`` stuck at 1 in ``active``
     - Power only (S2): the core branch clock never stops
   * - 95
     - ``ttp_lane_regs.sv`` 192, lane 3 takes a request while ``ack_d2`` is high
     - Not reachable at the top's pins. The top clears ``cfg_req`` in the cycle after ``cfg_ack``, so
       ``req`` is low two cycles after the acknowledge, and the next request's ``req`` rises no earlier
       than five cycles after it
   * - 97
     - ``ttp_lane_buffer.sv`` 218, lane 0's ``drop_event`` stuck at 1
     - Power only (S2): the lost-word registers load every cycle, and with no change at the synchronizer
       they load the values they hold
   * - 108
     - ``ttp_lane_regs.sv`` 167, lane 0's ``req`` without reset
     - Not reachable at the top's pins (S3)

The same draw on commit 9c1cd6c lists number 18 as caught:

.. code-block:: text

   18,all,caught,test=dark,"rtl/ttp_top_multiplier.sv:65: u_multiplier.operand[46] stuck at 1 in 'operand * $signed({1'b0, gain[4*i +: 4]})', in the logic of u_multiplier.partial (Yosys's $mul, pin A, bit 46 of 48)"

The counts go from 24 / 17 to 25 / 17, so this draw still misses its bar over all modules by one mutant
(83% against 85%). The other survivors in that count are 0, 8, 12, 30 and 28 (H5 in the design review).
The draw took 465 s.

A peak above 2^16
-----------------

The six-lag top's ``--seed 2`` draw left one survivor that a test can reach (mutants-10, number 28): the
peak search's comparison of its first two pairs drops bit 16 of the second pair's winner (lags 2 and 3), so
lags 0 and 1 win whenever the second pair's value has that bit set and lies less than 2^16 above theirs.
The negative peak at the last lag tests this comparison at four lags, where lag 3 is in the second pair,
but at six lags the last lag is in the tree's right half. The peak case of ``template`` now ends with a
second run of two frames in which every lane takes the template ``{66, 0}`` and a pulse 0.2 sample after
lag 2's sample. Lag 2 then peaks at 98,538, with lag 1 at 82,698, and the case fails unless the peak is at
lag 2, from 2^16 to 2^17 - 1 and less than 2^16 above lags 0 and 1. The second pair holds lags 2 and 3 at
every ``LAGS``.

A copy with the fault in every lane (``bad-half-bit16``) passed ``template`` at six lags and 7.518 ns
before. It now fails the new case at 6.25 and 7.518 ns, at six lags and at four, where the negative peak
already caught it:

.. code-block:: text

   MISMATCH t=320793.060 ns cycle 42670: lane 1 peak above 2^16 CENTRE: register b08 read 00000002, expected 00000102 (mask ffffffff)

The unchanged RTL passes ``template`` with seeds 1 to 3 at the three periods at four lags, with seed 1 at
6.25 and 7.518 ns at six and eight lags, and in the simulator at 7.518 ns at four and six lags. The case
adds 8 to 9 us of simulated time.

Checks of the bench seen to fail
--------------------------------

Each new check of the bench's own work was seen to fail on a copy of the bench with one line changed,
at 7.518 ns with seed 1 and the unchanged RTL:

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Check
     - Bad input
     - Failure line
   * - Sweep with no unqueued read past the bound
     - Aimed reads one cycle late
     - ``bench: average of 256, lane 0 history checked over 6346 cycles with no read one cycle past the
       access bound and no step queued``
   * - Collision read at the bound
     - Collision read one cycle late
     - ``bench: lane 0 history 34 read at cycle 25103, not one cycle past the model's bound 25101``
   * - Reads with steps queued
     - ``DESKEW`` left at 32
     - ``bench: average, drift, only 0 reads came one cycle past the access bound with steps queued``
   * - ``AVERAGE_COUNT`` landing
     - Requested a cycle early
     - ``bench: AVERAGE_COUNT written in cycle 17916, not in cycle 17917, 0 after lane 2's last word of
       frame 26``
   * - Both landings seen
     - Every write aimed at the cycle after
     - ``bench: lane 2's AVERAGE_COUNT writes landed 0 times in its last word's cycle and 4 times in the
       cycle after``
   * - Lane 3 past 1,024
     - Short frames until 1,000 records
     - ``bench: lane 3 has FRAME_INDEX 1002 and state 1``
   * - Window on the last word
     - ``PREDICT`` two samples lower
     - ``bench: lane 0 is not aligned in frame 43, or its window does not end on word 511``
   * - Join writes at S + 3
     - Requested at S + 2
     - ``bench: join writes requested at cycles 23148 and 23154, for 23149 and 23155``
   * - Peak above 2^16
     - Pulse of 700 in place of 1,500
     - ``bench: lane 0 frame 77 peaks at lag 2, lag 2 at 46002 and lags 0 and 1 at 38610 at most, where lag 2
       must peak from 2^16 to 2^17 - 1 and less than 2^16 above them``

Release 1.7's damaged copies
----------------------------

At four lags the bench must judge release 1.7's RTL at least as strictly as before. Every damaged copy
listed in bench-03, lanetb-03, rtl-assert-01 and latency-01 was made again from the unchanged RTL with the
fault of its record, and ran on commit 87ee91a, the merged bench, in the runs and at the seeds and periods
that its record names. The block bench ran in Verilator as sign-off builds it, and the partition bench in
the simulator (``make bench-lane``, all six runs at both periods). Every copy still fails, or still raises
the lane latency figure above the limit of 10. There is no miss. Commit 11e7498 only adds a case near the
end of ``template``. Template-busy is the one copy that fails that run, and it fails at 222 us, before the
peak cases begin.

.. list-table::
   :header-rows: 1
   :widths: 13 14 25 18 30

   * - Copy
     - Record, row
     - Fault
     - Runs (seed, ns)
     - Result now
   * - access-late
     - bench-03, T1
     - history access one cycle late
     - ``registers``, ``average`` (1; 6.25, 7.518)
     - all four fail, 10 and 40 mismatches
   * - template-late
     - bench-03, T2
     - template write performed a cycle after ``reg_ack``
     - ``resets``, ``template`` (1; 6.25, 7.518)
     - ``resets`` fails at both periods, ``template`` passes, as in bench-03
   * - late-commit
     - bench-03, T4 copy A
     - the update commits 3 cycles later
     - ``frames`` (1; 6.25, 7.518)
     - fails at both, 19 and 23 mismatches
   * - k-late2
     - bench-03, T4 copy B
     - ``k`` and ``AVERAGE_COUNT`` taken at ``old_ready``
     - ``registers`` (1; 6.25, 6.9, 7.518)
     - fails at all three, where bench-03 passed 6.9 ns
   * - credit2, credit1
     - lanetb-03, T3
     - credit pointer restarts at word 2 or word 1
     - partition ``buffer`` (1; both)
     - fail at both periods
   * - replay
     - lanetb-03, T5
     - the 256-word term dropped from the credit
     - partition ``buffer`` (1; both)
     - fails at both, 552 and 551 credits after the second pulse
   * - req
     - lanetb-03, T5
     - ``u_regs.req`` without reset
     - partition ``template``, ``history`` (1; both)
     - both fail at both periods
   * - halfready, peakready
     - lanetb-03, T7
     - ``u_peak.half_ready`` or ``peak_ready`` without reset
     - partition ``window`` (1; both)
     - fail at both periods
   * - endseen
     - lanetb-03, S9
     - ``end_seen`` set by a restart
     - partition ``window`` (1; both)
     - fails at both periods
   * - template-busy
     - rtl-assert-01, L1
     - the register block's template wait removed
     - all twelve (1; 7.518), ``template`` (1; 6.25), ``template`` in the simulator (1; 7.518), the
       partition bench
     - ``template`` fails in all three, the other eleven pass. The partition bench's ``template`` fails at
       both periods, where it passed in rtl-assert-01
   * - history-busy, history-span
     - rtl-assert-01, L1
     - the register block's history wait removed, or the update's span cut short
     - as template-busy, with ``average`` and ``registers``
     - ``average`` and ``registers`` fail in all three, the other ten pass. The partition bench's
       ``history`` fails at both periods, where it passed in rtl-assert-01
   * - stage1
     - latency-01, T6
     - one more register stage before the correlator input
     - ``workload``, ``latency`` (8; 6.25, 7.518)
     - figures 11 / 11 at 6.25 ns and 10 / 11 at 7.518 ns, against 10 / 10 and 9 / 10 for the unchanged RTL
   * - stage3
     - latency-01, T6
     - three more stages
     - as stage1
     - figures 13 / 13 and 12 / 13

The first failure of each copy at 7.518 ns:

.. code-block:: text

   access-late    MISMATCH t=188776.980 ns cycle 25110: lane 0 history 34 gave its old low word 00000000 for a read requested at cycle 25102, after 25101
   template-late  MISMATCH t=292848.654 ns cycle 38953: template word 5 is 05a9087c after a core reset 6 edges after reg_req, reg_ack at edge 6, point 10 (new fa56f783)
   late-commit    MISMATCH t=249762.996 ns cycle 33222: steering word 38: expected freq 00000effffbe phase ffffff27, seen freq 00000effffc0 phase ffffffd8
   k-late2        MISMATCH t=136842.636 ns cycle 18202: steering word 22: expected freq 123456782a60 phase ffca26b6, seen freq 123456782a5f phase ffca2656
   credit2        ERROR 1335197 56 credits for 62 words after a core reset: 6 dropped, expected 0 to 5
   credit1        ERROR 1335197 0 adv_frame pulses for the last word before the drain, expected 1
   replay         ERROR 8590067 552 credits after a pulse with 305 words written since the full reset and 247 fed after it: expected 40 to 503
   req            ERROR 3130119 template read, pulse in cycle 1 at 0.20 of the period: cfg_ack high 4 cycles on, read data 0xxxxxxxxx
   halfready      ERROR 24633479 window, pulse 8 cycles after the window word's step at 0.20 of the period: FRAME_INDEX: read 0x00000001, expected 0x00000000
   peakready      ERROR 27437693 window, pulse 9 cycles after the window word's step at 0.20 of the period: record 0 reads 0x0ffa3c0052000000, neither the old 0x2fed0001100fee00 nor the new 0x2ff9ea00572ffa3c
   endseen        ERROR 66659099 ctl_run high again 3 cycles after adv_frame at a window's end, stopped frame: fit_valid 1, expected 0
   template-busy  [222116000] %Error: ttp_lane.sv:408: Assertion failed in ttp_tb.dut.u_lane0.template_word_turns: template_word loaded by the correlator and the register port at one edge
   history-busy   [188758000] %Error: ttp_lane.sv:412: Assertion failed in ttp_tb.dut.u_lane0.record_low_turns: record_low loaded by the register port in the update's span or on its load edge
   history-span   [188766000] %Error: ttp_lane.sv:412: Assertion failed in ttp_tb.dut.u_lane0.record_low_turns: record_low loaded by the register port in the update's span or on its load edge
   stage1         FIGURE lane_latency_cycles 11    (latency, seed 8)
   stage3         FIGURE lane_latency_cycles 13    (latency, seed 8)

The unchanged RTL passes all twelve block runs with seed 1 at 6.25 and 7.518 ns, ``registers`` at 6.9 ns,
``workload`` and ``latency`` with seed 8 at both periods, and all six partition runs at both periods. The
later copy-B line of bench-03 (``LOCAL_TIME_LO after AVERAGE_COUNT in the update``) still follows its first
failure. The simulator now stops at the first failed assertion, so its logs of the three arbitration copies
end with the assertion's message, where rtl-assert-01 let them run on. The latency copies pass the bench
itself, as before, and fail through sign-off's limit on ``bench_max_lane_latency_cycles``.

Mutant figures at four lags
---------------------------

Sign-off's standard draw ran at both levels and grades on commit 11e7498::

   signoff run signoff/CONFIG.toml --only design,mutants -j 4 --out build/mut/CONFIG

Each ended SIGNOFF PARTIAL with its mutant check passed, and with no mutant on every run of both benches
passed. The figures equal release 1.7's. Counts are mutants caught over all modules and in control logic,
without those proved equivalent (lane 9, top 19 and 100). The partition bench, which sign-off counts for
the partition outside a release, caught nothing that the block bench missed, and sign-off's note on the
block bench alone agrees.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Block bench alone
     - Release 1.7
     - Survivors
     - Run time
   * - ``ttp_lane``
     - 28 / 19
     - 28 / 19
     - 28 / 19
     - 13, 15, 99
     - 280 s
   * - ``ttp_lane_160``
     - 28 / 19
     - 28 / 19
     - 28 / 19
     - 13, 15, 99
     - 264 s
   * - ``ttp_top``
     - 27 / 19
     - 27 / 19
     - 27 / 19
     - 4, 15, 17, 105
     - 410 s
   * - ``ttp_top_160``
     - 27 / 19
     - 27 / 19
     - 27 / 19
     - 4, 15, 17, 105
     - 434 s

The 160 MHz draws hold the same mutants as the 133 MHz ones with the same verdicts. The survivors are those
of the release, with the rows of the design review: lane 13 and 15 (O1 and O2), lane 99 (``u_regs.run``
without reset, signoff-12 and mutants-10), top 4 and 15 (O5 and the settings gate's test pin of
mutants-06), top 17 (O6) and top 105 (R1). The same draws on commit 87ee91a, before the peak case, gave the
same figures and survivors at 133 MHz.

Bench time
----------

Before is release 1.7's bench (commit 75711cc) and after is commit 11e7498, both built as sign-off builds
them, with the same RTL and seed 1. Each figure is Verilator's wall time of the run, the least of two
passes in which the runs went one at a time. The machine took 43 s for release 1.7's twelve runs at four
lags, where release 1.7's record measured 24.3 s, and its load rose during the second pass. Unchanged runs
moved by up to 0.6 s between the columns, and the six-lag ``latency`` before is a slow pass. At six lags
release 1.7's ``template`` fails, so its time there is that of a failing run.

.. list-table::
   :header-rows: 1

   * - Run (s)
     - 7.518 ns, 4 lags, before
     - After
     - 7.518 ns, 6 lags, before
     - After
     - 6.25 ns, 4 lags, before
     - After
   * - ``workload``
     - 1.58
     - 1.44
     - 1.16
     - 1.16
     - 1.15
     - 1.11
   * - ``idle``
     - 1.64
     - 1.54
     - 1.97
     - 1.60
     - 1.32
     - 1.24
   * - ``latency``
     - 7.51
     - 7.65
     - 9.34
     - 7.55
     - 8.20
     - 7.90
   * - ``gaps``
     - 0.91
     - 0.99
     - 0.97
     - 1.06
     - 0.94
     - 0.95
   * - ``runstop``
     - 7.47
     - 7.16
     - 7.11
     - 7.78
     - 7.77
     - 8.27
   * - ``template``
     - 2.02
     - 1.87
     - 1.93
     - 2.47
     - 2.13
     - 1.99
   * - ``average``
     - 10.07
     - 9.91
     - 9.96
     - 11.13
     - 11.07
     - 10.69
   * - ``dark``
     - 3.22
     - 3.17
     - 3.27
     - 3.44
     - 3.22
     - 4.07
   * - ``lanereset``
     - 0.96
     - 1.30
     - 0.90
     - 1.13
     - 1.10
     - 1.11
   * - ``resets``
     - 2.35
     - 2.58
     - 2.35
     - 2.70
     - 2.81
     - 2.96
   * - ``registers``
     - 3.48
     - 3.41
     - 3.63
     - 3.55
     - 3.36
     - 3.54
   * - ``frames``
     - 1.73
     - 3.32
     - 2.09
     - 2.71
     - 1.91
     - 2.73
   * - Total
     - 42.9
     - 44.3
     - 44.7
     - 46.3
     - 45.0
     - 46.6
   * - Simulated, us
     - 7,631
     - 7,837
     - 7,596
     - 7,805
     - 7,387
     - 7,592

The simulated time, which every pass gave alike, grows by 2.7 to 2.8% at both periods and both ``LAGS``:
164 to 168 us in ``frames`` (the case past 1,024 frames), 21 us in ``lanereset`` (the join at the commit),
12 us in ``average`` (reads with steps queued) and 8 to 9 us in ``template`` (the peak above 2^16). The wall
times grow by 3 to 4%, within their noise of the same. At the rate of release 1.7's record the twelve runs
take about 25 s at four lags and about 26 s at six lags, on the reading that the machines differ by a
constant factor.

Sign-off's bench check on commit 11e7498 (``--only design,bench``) passed all 19 items at each grade and
at six lags, with the figures fit 75, steering 94 and lane latency 9 cycles:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Check
     - Runs' wall time added up
   * - ``ttp_top``
     - 21 s
     - 25.6 s
   * - ``ttp_top_160``
     - 23 s
     - 31.9 s
   * - ``ttp_top_lags6``
     - 26 s
     - 37.0 s

Sign-off runs the twelve runs side by side, so their added wall times depend on how they split the
machine, and the six-lag check ran first, just after the timing runs above. None of these is the quiet
machine's figure at six lags that the design review asks for (D3).

Not checked
-----------

The placement of steps is this design's, read from its RTL and confirmed by the probe. A design that
meets the interface specification with a later correlator input would fail ``registers`` here, since its
``AVERAGE_COUNT`` write would land before the last word, and it would not meet the bench's 8-cycle history
bound either. The history aims use that placement only to aim, and every verdict on a record keeps to the
model's bound. Only seed 1 ran at six and eight lags, and only at 6.25 and 7.518 ns. On 9c1cd6c the
simulator ran all twelve runs at 7.518 ns and the six changed runs (``template``, ``average``, ``dark``,
``lanereset``, ``registers`` and ``frames``) at 6.25 ns, with seed 1 at four lags, and all passed. On
11e7498 it ran only ``template``, at 7.518 ns at four and six lags. Release 1.7's damaged copies ran with
the seeds of their records only, and the copies of this record ran in Verilator only. No gate-level run
and no whole sign-off ran on these commits, and the four-lag draws with seeds 2 and 3 were not run again.
Whether the top can raise ``ctl_run`` again within 13 cycles of a stopping frame's ``adv_frame`` was not
tried. The ``--seed 1`` draw above still misses its bar over all modules by one mutant.
