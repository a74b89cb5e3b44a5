mutants-04: surviving mutants after release 1.4
===============================================

Sign-off's mutant check was run on the release 1.4 sources at 7.518 ns with the standard draw and with
``--seed 2`` and ``--seed 3`` at both levels, before any new test. The survivors were split by where they
sit: the lane's datapath, registers and clocking in the first part, the lane's frame-end update and the
top's logic in the second. Both parts were worked on side by side, each with its cases in its own
include file of the bench, and each part's counts below were taken with its own cases alone. The counts
with every case of release 1.5 together are in run mutants-05. The survivors that the first part left
open or passed to the partition bench (lane-s2 15 and 97, lane-s3 18, top-s2 30) were taken up by the
partition bench in run lanetb-02.

Lane datapath, registers and clocking
-------------------------------------

We went through the 24 mutants of the lane's datapath, registers and clocking that survived the draws
already run on the current RTL at 7.518 ns: sign-off's standard draw (s1) and the draws with
``--seed 2`` and ``--seed 3`` (s2, s3) of both levels. For each one we either wrote a case that kills it,
or worked out why no sequence at the ports can show it. No RTL was changed. The new cases are in
``tb/ttp_bench_lane_cases.svh``, which the bench class includes, and each is started by one line in an
existing run: at the end of the template run, after the core reset in traffic of the resets run, and after
the lane reset after losses of the registers run. Those three lines and the include line are the only
changes to the existing bench.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - template
     - Peak of negative sums
     - With the template ``{-1, 0}`` every sum is minus one sample, so a pulse near ``p`` makes all four
       sums negative. Lanes 0 and 2 get a pulse centred exactly between samples ``p - 1`` and ``p``, so
       ``s[3]`` equals ``s[0]`` and the tie must go to lag 0. Lanes 1 and 3 get it 0.2 sample earlier, so
       lag 3 wins with a small negative sum. The run checks from the model that both cases happened.
   * - template
     - Saturation just below -2^30
     - Lane 1 correlates a flat top of 257 samples at 2,047 with 256 coefficients of -32,768 and one of
       -6,000, at ``SUM_SHIFT`` 4. ``S[1]`` is -17,183,762,576, so its shifted value is 243,337 below
       -2^30 and must saturate to -2^19 like the other lags, and the frame peaks at lag 0.
   * - template
     - Accesses inside a window
     - In each lane's window of 100 samples, a ``TEMPLATE_LENGTH`` write that changes the parity, then a
       read of template word 0 or 1 and at once a read of ``SUM_SHIFT``. This runs for three frames on a
       wide template with strong noise, and every record written in them is read back.
   * - resets
     - Core reset in a template write
     - Lane 3's write of template word 5 is cut by a core reset at 8 points, from before the lane takes
       it to after the lane has performed it. Word 5 must then hold its old or its new value, and word 0 its own.
   * - registers
     - First word after a lane reset
     - Lane 0 is a member whose source holds, so no step comes. Lane 3 is reset with its source held,
       then its source sends 282 words from the first lane edge after the release, and the lane joins.
       ``LANE_OVERFLOW_COUNT`` must grow by 20, which is 282 less the 6 dropped words and the 256 that
       the buffer holds.

Specification
~~~~~~~~~~~~~

The interface specification now states three behaviours that the cases check. The first two are in a
new subsection "Lane reset release and template contents" under "Clocks and resets", and the third is a
new paragraph in "Averaging".

* After ``lane_rst_nN`` rises, the words sampled at the first six rising edges of ``lane_clkN`` are
  dropped without being counted, and the first word that can be written is sampled at the seventh edge.
* A core reset keeps the template words. A template write that the reset cuts short before its
  ``reg_ack`` may or may not have been performed, and no other template word changes.
* A ``TEMPLATE_LENGTH`` write that lands while a window is open leaves that window alone, and the new
  length applies from the next window.

Survivors
~~~~~~~~~

"Caught" names the run that fails with the new cases. We showed it by building each draw's mutated
bench with the new bench files, using the build command in the draw's folder, and running the mutant
with the command in its ``.cmd`` file (seed 1, unknown values at 1, 7.518 ns). The same builds passed
with no mutant on.

.. list-table::
   :header-rows: 1

   * - Draw: number
     - Place
     - Change
     - Verdict
   * - lane-s2: 3
     - ``ttp_lane_peak.sv`` 65
     - Bit 4 of ``s[3]`` inverted where it wins the pair of lags 2 and 3
     - Caught by template (peak of negative sums, lane 0 ``PREDICT`` 303 for 297)
   * - top-s2: 28
     - ``ttp_lane_peak.sv`` 82, lane 1
     - Bit 16 of the right half's value stuck at 0 in the last comparison
     - Caught by template (peak of negative sums, lane 1 ``PREDICT`` 347 for 353)
   * - top-s3: 16
     - ``ttp_lane_peak.sv`` 39, lane 1
     - Bit 30 of the shifted sum stuck at 1 in the low saturation test
     - Caught by template (saturation, lane 1 ``PREDICT`` 299 for 297)
   * - lane-s2: 12, lane-s3: 10, top-s3: 21
     - ``ttp_sram_1p256x64.sv`` 15
     - History SRAM read enable held high during its writes
     - Not reachable. The macro then passes the written record through to its output. That output is
       loaded only in the cycle after a read: the oldest record one cycle after the window's end, and a
       ``HIST_DATA_LO`` read one cycle after its own read. The frame writes its record while
       ``history_busy`` holds every register read off, several cycles after its own read.
   * - lane-s2: 14
     - ``ttp_lane_regs.sv`` 410
     - ``FRAME_INDEX`` bit 10 stuck at 0 in the increment
     - Not reachable in the bench's time. It needs 1,025 recorded frames. With 512-word frames that is
       4.2 ms of simulated time, about 21 s at the bench's 200 us a second, and the twelve runs already
       take 35 to 38 of their 40 s.
   * - lane-s2: 15
     - ``ttp_lane_regs.sv`` 239
     - ``ack_d2`` not reset
     - Only a core reset shorter than one clock period at the partition's ports shows it (for the
       partition bench). The register takes ``ack_d1``, which the reset clears, at every edge of the free
       core clock.
   * - lane-s3: 18
     - ``ttp_lane_regs.sv`` 439
     - The access branch opens for a pending history read instead of a pending template write
     - Not reachable at the block's ports. The branch then misses the load of zero into ``cfg_rdata``
       when a template write is acknowledged. The top returns zero for every write itself, and every
       lane read loads ``cfg_rdata`` again. At the partition's ports ``cfg_rdata`` is not zero at such an
       acknowledge, so the partition bench can see it.
   * - lane-s3: 96, top-s1: 4
     - ``ttp_lane_regs.sv`` 446, ``ttp_lane.sv`` 306
     - The settings branch's clock gate always open (lane 1's in top-s1: 4)
     - Not reachable. Every register on that branch loads only under a condition that opens the gate
       anyway, or takes back its own value. The lost-word pipeline changes only while ``drop_event`` is
       high, and the clamp and edge bits are set only at a commit.
   * - lane-s3: 104, lane-s2: 105
     - ``ttp_lane_correlator.sv`` 321, ``ttp_lane.sv`` 280
     - The core branch's clock gate always open
     - Not reachable. The extra edges shift the sample line while stopped, and they let the update
       block see a join while stopped. The line is refilled before any window, which opens at least 32
       samples after the frame's first mark. The run's own restart clears the same flags before any
       frame can use them.
   * - top-s2: 100
     - ``ttp_lane_regs.sv`` 239, lane 3
     - ``op`` not reset
     - Caught by resets (core reset in a template write, lane 3 word 0 reads 0 at point 6). A reset in
       the cycle that holds a template write lets the write happen anyway, with the address and data
       already cleared.
   * - top-s3: 26
     - ``ttp_lane_regs.sv`` 175, lane 2
     - ``take`` ignores ``deliver_template``
     - Caught by template (accesses inside a window). The lane takes the template read a second time,
       and its late acknowledge answers the ``SUM_SHIFT`` read (06080572 for 0000000C).
   * - lane-s3: 106, top-s2: 103, top-s3: 3
     - ``ttp_lane_correlator.sv`` 170
     - ``frame_odd`` or ``frame_count`` loaded outside the window's first word
     - Caught by template (accesses inside a window), on ``LOCAL_TIME_LO``, a history record and
       ``PREDICT``. The ``TEMPLATE_LENGTH`` write then changes the open window.
   * - top-s2: 30
     - ``ttp_lane_correlator.sv`` 180, lane 1
     - ``s1_last`` not reset
     - Only a core reset shorter than one clock period at the partition's ports shows it (for the
       partition bench). Through a longer reset the gate opens, because ``s1_last`` is itself a term of
       the enable, and the register takes the cleared ``window_last``. A case that read
       ``HIST_DATA_LO`` right after the first reset did not catch it, because from unknown values at 1
       the first edges clear it too, so that case was dropped.
   * - lane-s2: 97
     - ``ttp_lane_buffer.sv`` 172
     - ``lane_down`` dropped from the underflow term
     - Open, and probably reachable. It needs a step in the lane's last cycle as a member after a lane
       reset, with the write pointer's jump to 0 already across and no step in the cycle before, which
       sets the read pointer to 0. The lane must hold a banked credit, and the other lanes' credits must
       miss exactly the cycle before, which happens about once in 16 cycles at 7.518 ns. The 16 lane
       resets in traffic of the resets run do not hit it. A case needs a sweep of lane resets with a
       cheap rejoin after each, and a stated rule that a lane reset never sets ``underflow``. We have
       not written it.
   * - top-s3: 1
     - ``ttp_lane_capture.sv`` 117, lane 1
     - ``accept_late`` inverted in ``pointer_clear``
     - Not reachable. In a lane reset the write pointer and the lost-word count then jump to zero at
       the first lane edge instead of the third. ``write_live`` falls at the reset itself, so the core
       side sees the lane down at the same core edge as either jump or earlier. From then on it ignores
       both, and in a core reset the core side is itself in reset.
   * - top-s2: 14
     - ``ttp_reset_sync.sv`` 23, lane 3
     - ``rst_n_in`` stuck at 1 in the test-mode multiplexer
     - Not reachable in functional mode. It changes the lane reset only while ``test_mode`` is high.
       The specification defines no function in test mode beyond scan shift, and the RTL has no scan
       chains yet (``scan_out`` is 0 until they are stitched after placement).
   * - lane-s1: 95
     - ``ttp_reset_sync.sv`` 12
     - First flop of the lane reset synchronizer stuck at 1
     - Caught by registers (first word after a lane reset, 21 words lost for 20). The lane then writes
       the word sampled at the sixth edge after the release.
   * - top-s3: 15
     - ``ttp_clock_gate.sv`` 9, lane 0's operand gate
     - Test enable inverted, so the gate is always open
     - Caught by template (accesses inside a window, ``LOCAL_TIME_LO``). A template read between two
       steps of an odd-length window then replaces the coefficient that the next pair takes from the
       word before.

So 10 of the 24 are caught now. Nine cannot be shown at their level's ports in functional operation, and three more show
only at the partition's own ports, for the partition bench. One needs a longer run than the bench allows,
and one (lane-s2: 97) is still open.

Runs
~~~~

We ran each draw again with the new cases, as
``signoff run signoff/ttp_LEVEL.toml --only mutants [--seed N] -j 4 --out build/mut-LEVEL-sN``, two at a
time. Each passed its mutant check (SIGNOFF PARTIAL, since only that check ran). All ten mutants that
the cases kill by hand were caught there too, by the run named above, and no verdict of another mutant
changed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Over all modules, before
     - After
     - Control logic, before
     - After
   * - lane-s1 (standard)
     - 27
     - 27
     - 18
     - 19
   * - lane-s2
     - 25
     - 26
     - 17
     - 17
   * - lane-s3
     - 28
     - 28
     - 16
     - 17
   * - top-s1 (standard)
     - 28
     - 28
     - 19
     - 19
   * - top-s2
     - 25
     - 26
     - 14
     - 16
   * - top-s3
     - 23
     - 27
     - 15
     - 15

The counts are mutants caught out of 30 over all modules and out of 20 in control logic, not counting
those proved equivalent or set aside. Every draw now meets both bars (26 and 14). The other survivors in these draws were not part of
this work.

The bench's twelve runs at seed 1 and 7.518 ns took 37.8 s of CPU time before the change, on a machine
with a load of about 5 to 8. To compare like with like, we then ran the bench before and after the change
side by side twice. Under two sign-off runs they took 35.3 s and 37.0 s, and after those had ended
35.2 s and 35.4 s. The template run grew by 0.3 to 0.6 s. The resets and registers runs moved by less
than the spread between repeats, and so did the total. It stays under 40 s, with little room left.

.. list-table::
   :header-rows: 1

   * - Run (CPU s)
     - Before
     - After
   * - template
     - 1.36 to 1.49
     - 1.81 to 1.92
   * - resets
     - 1.99 to 2.43
     - 2.14 to 2.35
   * - registers
     - 2.66 to 3.84
     - 2.53 to 2.79
   * - all twelve
     - 35.2 to 37.8
     - 35.4 to 37.0

The template, resets and registers runs passed at seeds 1 to 8 at 7.518 ns and at 6.9 ns in
Verilator. At 6.25 ns the template and resets runs passed at every seed, and the registers run failed at
every seed, in its cases of the ``PREDICT`` write after a window and of the lane reset after losses,
which are being mended apart from this work. The bench before these changes fails the same way at
6.25 ns (seed 1), and no mismatch named a new case.

No case showed the RTL departing from the specification.

Not run: the simulator, the other nine runs at seeds 2 to 8, the 160 MHz
configurations' draws, sign-off's bench and coverage checks, and gate simulation.

History and top logic
---------------------

This part covers the survivors of six draws (sign-off's standard draw and ``--seed`` 2 and 3 at both
levels, made at 7.518 ns on the release 1.4 sources) that sit in the lane's frame-end update and result slots and in the top's
control, loop, fit and step logic. We added three bench cases in their own include file,
``tb/ttp_bench_top_cases.svh``, and one paragraph to the interface specification. Six of the twenty
survivors are now caught. Of the others, thirteen cannot show at the top's pins and one needs a core
reset shorter than a clock period at the partition's own pins. The RTL was not changed.

New cases
~~~~~~~~~

Each case is called with one line from an existing run, so the bench still has twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - frames
     - Windows ending at the frame end
     - The windows end 11 and 12 words before the frame's end, so the next mark reaches a lane around
       the cycle after the frame-end commit. The pulse moves by a sample every frame, so each lane gives
       a result only in every other frame, and lanes 1 and 3 run a frame behind lanes 0 and 2. Records
       come late: for 20 frames a record of frame h - 3 arrives 20 to 77 cycles after the step that
       starts frame h, while the fit of h - 1 uses the multiplier, and then records for the oldest of
       the four local times the loop keeps.
   * - registers
     - ``AVERAGE_COUNT`` in the update
     - Lane 2's ``AVERAGE_COUNT`` is written between its window's last word and the update, on a full
       average of 3 or 2, alternating. Lanes 0 and 1 weigh nothing meanwhile, so lane 2 is the
       reference and its peak time is the local time, which is read after every frame. With lanes more
       than 16 samples apart, a change in any other lane's sums is clamped away.
   * - runstop
     - Restart while the fit works
     - Frames of 62 words (66 cycles at 7.518 ns, a few cycles longer than the fit). Run is cleared early
       in a frame, so the block stops while the fit still works on the frame before, and run is set
       again as soon as ``STATUS.stopped`` shows. A record for the dropped frame must then wait and be
       dropped, not paired.

The specification was silent on the last case, which a user can see at the pins, so its section Run
and stop now states it: with frames shorter than the fit, the local time of the frame before the
stopping one is dropped, ``FRAME_DONE_COUNT`` does not count it, and a new run waits until the fit and
loop are idle. Whether the fit is still busy at the stop depends on the period (at 6.25 ns a 62-word
frame is 79 cycles), so the case reads ``FRAME_DONE_COUNT`` before the new run finishes a frame and
takes the model's count from the two that the specification allows.

Survivors
~~~~~~~~~

Numbers are draw and mutant number as in sign-off's ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Mutant
     - Place and change
     - Verdict now
   * - lane-s1 13
     - ``centre_chosen[3]`` stuck at 0 in ``centre_chosen + 1``
     - Not reachable. The chosen centre is 0 after a reset and 1 or 2 afterwards with ``LAGS`` = 4, so
       bit 3 is never set.
   * - lane-s1 14
     - Peak-ready condition of ``centre_chosen`` stuck at 1
     - Not reachable, as in mutants-03. Tracking reads the chosen centre two cycles after the peak
       result, and its inputs (``k`` at the last window word, the peak lag and the committed centre)
       do not change in between, since the next window ends 19 cycles or more later.
   * - top-s1 17
     - Lane 2's history record bit 62 stuck at 0 at the SRAM's data pin
     - Not reachable. It is bit 2 of the record's centre, at most 2 with ``LAGS`` = 4.
   * - top-s1 98
     - Lane 3's ``member_delayed`` without reset
     - For the partition bench. Its clock runs through a core reset while ``member`` is 0, and at the
       top the partition's core reset always spans two edges, so it is 0 from the first. Only a core
       reset shorter than one clock period at the partition's pins would show it.
   * - lane-s2 25
     - ``next_full`` kept at 1 when the due slot takes the next slot's result
     - Not reachable. The next slot is only read at a mark that ends a complete window with no update
       in flight, and that frame's own commit, after the previous mark, has set ``next_full`` again. A
       restart clears the slots and stops the correlator, so no such mark follows it without a commit.
   * - lane-s2 110, top-s3 98
     - Load condition of ``slot_next`` inverted (lane 1 at the top)
     - Caught by the frames run. When the mark comes two cycles after the commit, the next slot still
       holds the validity and position of the frame before, so the lane presents the wrong result.
   * - lane-s3 105
     - ``end_seen`` set to 1 instead of 0 by a restart
     - Not reachable at the top's pins. It changes only a presentation that follows a restart before a
       frame's commit, either the one after the stopping step or the first one after a join. The top
       captures nothing at its stopping step, and a lane that joins is pending, so the top ignores
       both. See the note below.
   * - top-s2 17
     - ``engine_busy`` dropped from the start condition of the run
     - Caught by the runstop run: the new run keeps the dropped frame's local time, pairs the record
       with it and issues a steering word.
   * - top-s2 34
     - Lane 3's ``old_ready`` without reset
     - Not reachable. It only opens the clock of the oldest record's register, and each frame reads
       that register only after its own window end has loaded it, so an extra load after a reset
       changes nothing that is read.
   * - top-s2 94
     - Lane 3's ``credit_seen`` in the step without reset
     - Not reachable. It is on the free core clock, and its input is 0 during a core reset (the credit
       counters and every lane's ``adv_ready`` are reset), so it is 0 from the reset's first edge.
       The specification's core reset lasts at least 16 cycles.
   * - top-s2 104
     - Condition of lane 2's ``frame_average`` load inverted
     - Caught by the registers run: ``frame_average`` takes the written ``AVERAGE_COUNT``, the update
       does not subtract the oldest record, and ``LOCAL_TIME_LO`` and the steering word differ.
   * - top-s2 105
     - Set condition of lane 3's ``next_full`` inverted
     - Not reachable. ``next_full`` is then 1 in almost every cycle, but it is read only where it is 1
       in both designs (see lane-s2 25), and the next slot itself loads as before.
   * - top-s2 107
     - ``s1_valid`` stuck at 1 as the condition of the fit's ``s2_negative``
     - Not reachable. The sign is read only by a lane load with ``s2_valid`` high, and ``s2_valid`` and
       the sign are loaded from the same valid stage 1. With stage 1 empty, ``s2_valid`` falls and the
       stale sign is never read.
   * - top-s3 14
     - ``start`` inverted as the condition of the loop's ``entry_used``
     - Caught by the frames run: the oldest of the four local times is marked used while the loop is
       idle, so a record for it is dropped instead of paired.
   * - top-s3 93
     - The fit's ``request_valid`` held for one cycle only
     - Caught by the frames run: a weighting request that meets a loop update loses the multiplier and
       its product is missing from the local time.
   * - top-s3 99
     - ``present`` stuck at 1 as the condition of lane 2's ``fit_sum_early``
     - Not reachable at the top's pins. The output then loads the due slot's sum as soon as the slot
       fills, 5 to 15 cycles before the presentation, with the value the presentation would load. The
       top captures a lane's outputs only in the cycle after the presentation, and uses the sums only
       with ``fit_valid`` high. At the partition's pins the early change would show.
   * - top-s3 103
     - Peak-ready condition of lane 2's ``edge_seen`` inverted
     - Not reachable. ``edge_seen`` then follows the peak-edge flag one cycle later, and it is read only
       in the track and commit stages, after both designs have loaded the same flag, which holds until
       the next frame's peak search.
   * - top-s3 106
     - ``present`` inverted as the condition of lane 2's ``fit_position``
     - Not reachable at the top's pins, like top-s3 99: the position loads in the cycles before the
       presentation, at least five of them with the slot full, and stays until the next one.

Note on lane-s3 105. At the partition's pins the RTL and the mutant differ when ``ctl_run`` falls at a
mark that ends a complete window and rises again before that frame's commit, at most 12 cycles after the
mark's step. The RTL then clears the due slot and presents ``fit_valid`` = 0 for that frame, while the
mutant presents its result. The top sees its stopping step 4 cycles late and must have ``STATUS.stopped``
read and ``CTRL.run`` written before it restarts, so it can come close to that only with a window ending
on the frame's last words, and even then it captures nothing from that presentation. The section Run
and stop says that the frame ending at the stopping step presents its result, but not what a restart
that fast does, so the RTL stays as it is and the case goes to the partition bench.

Runs and counts
~~~~~~~~~~~~~~~

Every draw was run again at commit 6ebfb55, 7.518 ns, with
``signoff run signoff/<level>.toml --only mutants --seed N -j 4`` (no ``--seed`` for the standard draw)
and an output folder of its own, two at a time. Before is the draw as made on the release 1.4 sources. Each cell gives the mutants caught over
all modules (bar 26 of 30) and in control logic (bar 14 of 20).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - Now
     - Changed by these cases
   * - lane-s1
     - 27, 18
     - 27, 18
     - none of its survivors is reachable
   * - lane-s2
     - 25, 17
     - 25, 18
     - 110 caught
   * - lane-s3
     - 28, 16
     - 28, 16
     - none (105 goes to the partition bench)
   * - top-s1
     - 28, 19
     - 28, 19
     - none of its survivors is reachable
   * - top-s2
     - 25, 14
     - 26, 15
     - 17 and 104 caught
   * - top-s3
     - 23, 15
     - 24, 17
     - 14, 93 and 98 caught

The control draws of top-s3 came out renumbered, because sign-off's proofs, which stop after about a
minute, decided other mutants this time: the old 98 is now 99 (caught), and the old 99, 103 and 106,
which stay as above, are now 100, 104 and 107. The other survivors of these draws lie in the lane's
datapath, registers and clocking.

We also ran ``--seed 1`` at both levels, which is a draw of its own and not the standard one. It caught
25 and 16 at the partition and 23 and 17 at the top. Its survivors in the history logic (partition 22,
26, 96 and 103, top 25 and 28) were not looked at.

Bench
~~~~~

The frames, registers and runstop runs passed at seeds 1 to 8 at 7.518, 6.9 and 6.25 ns in Verilator,
and at seed 1 at 7.518 ns in the simulator, except the registers run at 6.25 ns. That run fails at every
seed in two older cases, the ``PREDICT`` write after a window and the lane reset after lost words, as the
bench from before these cases also does at 6.25 ns. None of the new checks failed at any period. The
other nine runs are unchanged.

The twelve runs took 34.0 s of Verilator time together before these cases, measured with
``tools/sim.mk``'s bench-verilator on a quiet machine. Afterwards the machine stayed busy, and the same
twelve runs took 40.1 to 43.5 s, with the unchanged runs 15 to 25% slower than in the first measurement
(the bench from before the cases took 36.1 to 43.7 s beside them). The cases add 203 us to the 7.26 ms
that the runs simulate: 115 us in frames, 69 us in registers and 19 us in runstop. At each run's own rate
in the quiet measurement that is about 1.0 s (0.60, 0.34 and 0.09 s), so about 35 s in all.

Not run: gate simulation of the new cases, the other runs at seeds 2 to 8, and any layout check. The new
cases were seen to fail on the mutants they catch, each replayed from sign-off's build of its draw with
this bench before the draws were run again.

Cases at 6.25 ns
~~~~~~~~~~~~~~~~

Three of the cases above caught their mutants at 7.518 ns but not in sign-off's mutant check of
ttp_top_160, which runs the same draws with the bench at 6.25 ns. Each had a timing in core cycles that
only held at 7.518 ns.

* top-s2 17 (restart while the fit works). A 62-word frame is 66 cycles at 7.518 ns but 79 at 6.25 ns,
  so the fit of the stopping frame had finished before the stop and the restart never had to wait. The
  source frame is now ``int'(66 * period / 8 ns)`` words (52 at 6.25 ns), and the case fails the run
  unless ``FRAME_DONE_COUNT`` shows that the fit was still busy at the stop.
* top-s3 93 (the fit's request held for one cycle). The reference lane's product is always zero, so only
  a loop issue in the first cycle of the second lane's request shows the mutant. The old sweep of 20 to
  77 cycles in steps of 3 reached that cycle once at 7.518 ns and never at 6.25 ns. Records now go in 24
  to 43 cycles after the step, one cycle later each frame, and the case fails unless records were taken
  at three or more of the cycles 33 to 38 after the step, which meet that request.
* top-s3 99 (``slot_next`` loaded outside the commit). The windows ended 11 and 12 words before the frame's
  end, which put lane 1's mark 0 or 1 cycle after its commit at 7.518 ns but 3 or 4 at 6.25 ns. Lane 1's
  window now ends ``round(12 * period / 8 ns)`` words before the end (9 at 6.25 ns, 11 at 7.518 ns), and
  the case counts the frames whose mark is captured 12 core edges after the window's last word with a
  result that differs from the frame before. It fails below three.

We found the causes by tracing the multiplier's requests and issues, the control's start and stop and
lane 1's commit and frame end in a copy of the bench with monitors, at 6.25 and 7.518 ns.

Each mutant was replayed by hand from its draw's mutated design (the same for both periods) with this
bench, using the draw's build command and the ``.cmd`` line of the mutant (seed 1, unknown values at 1).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - 6.25 ns
     - 7.518 ns
   * - top-s2 17
     - runstop
     - caught (fit idle at the stop, then ``THETA_LO``)
     - caught (fit idle at the stop, then ``THETA_LO``)
   * - top-s3 93
     - frames
     - caught (steering word 34)
     - caught (steering word 32)
   * - top-s3 99
     - frames
     - caught (steering word 29)
     - caught (steering word 28)

The frames and runstop runs passed with the RTL at seeds 1 to 8 at 6.25, 6.9 and 7.518 ns in
Verilator. The restart case's shorter frames at 6.25 ns shorten the runstop run a little, and the frames
case simulates the same number of frames as before.

Not run: sign-off's mutant check of ttp_top and ttp_top_160 with ``--seed 2`` and ``--seed 3``, the
other ten runs at seeds 1 to 8, the time of the twelve runs together, and the simulator.
