mutants-04: surviving mutants after release 1.4
===============================================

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
