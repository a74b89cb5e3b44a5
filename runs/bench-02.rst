bench-02: the block bench at every core period from 6.25 to 7.518 ns
=====================================================================

The three cases of bench-160-01 are fixed in the bench, at their cause, on the RTL of release 1.4
(commit 08f4137, unchanged). Each was a delay counted in core cycles for an event that the lane clock or
the lane's own access times. The bench now passes all twelve runs with seeds 1 to 8 at 6.25, 6.9 and
7.518 ns in Verilator as sign-off builds it (``make -f tools/sim.mk bench-verilator``), in the simulator,
and in sign-off's gate simulation of all four configurations. The fixes are commits 64a14b9 (history
sweep), f12af12 (``PREDICT`` after a window) and 0e04e1f (lost words before a lane reset). Figures below
come from the bench of commit 0e04e1f.

Cause and fix
-------------

``PREDICT`` after a window. The write was issued 513 core cycles after the frame step, which assumes that
lane 0 steps in every cycle until the frame's last word. At 6.25 ns the backlog left by ``DESKEW``
falling from 128 to 0 drains some 40 words before the frame ends, so the last word comes at the lane
rate and the write landed before the window. We now take the later of the two times the last word can be
stepped: 513 steps after the frame step, or 6 to 8 cycles after the core edge that follows the pins'
capture of that word (the bench knows the capture from its own source). The write is requested so that
it lands one cycle after the latest of them, and the run fails unless it lands 1 to 4 cycles after the
earliest. The frame-end update commits 11 cycles after the last word, so the write always falls inside
it. The effects are still checked as before (the frame's result and record, ``k`` and ``p`` after the
update, and no ``clamp`` bit).

Lost words before a lane reset. Lane 3's losses end when its hold starts, 320 lane cycles ahead, and the
count was read 400 core cycles later, which is 2,500 ns at 6.25 ns and so before the hold. The count is
now read 4 lane cycles after the hold has started, plus 12 core cycles for it to cross, and the words
that top it up to 8 modulo 16 are waited for the same way. The overflow check just before it in the
``registers`` run had the same form (a hold of 300 words, then 400 core cycles) and is now timed by the
lane clock as well, although it passed at both grades.

History sweep while the lanes run. The model writes a frame's record when its own estimate of the window
end comes, some cycles before the lane's history access, and the sweep compares with the model as it
stands when ``HIST_DATA_HI`` returns. A read that reaches the SRAM in between gets the old record, which
the interface specification allows. We chose to let the bench accept the old record within a stated
bound (option b), not to move the model's write (option a). The lane's access follows a pointer
synchronizer of unknown phase, so no port event fixes its cycle. A model that wrote the record later
would then fail the reads that come after the real access and before the model's write, so option a
would need a tolerance of its own. The bound is now a paragraph of the interface specification's section
Where requests meet (History SRAM item). The access starts at most 9 cycles after the first core edge at
or after the capture, at the pins, of the word that credits the window's last word, in the member lane
that captures it last, and one cycle later for each queued step. A ``HIST_DATA_LO`` read reaches the SRAM
4 cycles after its request. So the bench accepts the old record only for a read requested at most 4
cycles after that edge, and otherwise fails. The model keeps each record's value before its last write
for this. The registers run's reads across the window end assert the same bound.

We measured the access with a probe module bound beside the bench (outside the repository, the bench
unchanged). From that edge to the cycle in which the window's last word reaches the correlator it took
6 or 7 cycles at both grades, in the ``latency`` run's phase sweep, ``gaps``, ``frames`` and ``average``,
and the access comes one cycle later. The specification's 9 cycles count one more cycle for a
metastable first synchronizer stage, which simulation never shows.

.. list-table:: The three cases, seed 1 unless stated, Verilator
   :header-rows: 1

   * - Case
     - 6.25 ns before
     - 6.25 ns after
     - 7.518 ns before
     - 7.518 ns after
   * - ``PREDICT`` after a window (``registers``)
     - written 6 cycles before the window, 7 mismatches
     - lands 2 cycles after the last word (cycle 46074 against 46072), commit at 46083
     - lands in the update, passes
     - lands 3 cycles after the last word, passes
   * - Lost words before a lane reset (``registers``)
     - 60 or 61 lost, not 8 modulo 16, seeds 1 to 8
     - 72 lost, seeds 1 to 8
     - 72 lost
     - 72 lost
   * - History sweep (``average``)
     - fails with seeds 2, 3 and 5
     - passes, the old record of history 60 accepted once each in seeds 2, 3 and 5
     - passes
     - passes, no old record read

The lines of the sweep with seed 2 at 6.25 ns, before and after:

.. code-block:: text

   MISMATCH t=1315668.750 ns cycle 210507: average of 256: lane 0 history 60 is 14b3264c0a546f73, expected 14aade4be2747374
   NOTE t=1315668.750 ns: average of 256: lane 0 history 60 requested at cycle 210493, by 210500, gave the record before its frame

The probe showed that read reaching the SRAM in cycle 210497, the frame's access in cycle 210503, and the
capture edge of the last word at cycle 210496.

Checks seen to fail
-------------------

With the old placement of the ``PREDICT`` write put back for one run (the issue at the frame step plus
512, the new check kept), ``registers`` at 6.25 ns failed with the new check's line first, and passed at
7.518 ns:

.. code-block:: text

   NOTE t=287918.750 ns: frame 68: step between cycles 45548 and 45550, last word at the correlator between 46071 and 46073, PREDICT written at cycle 46065
   MISMATCH t=287918.750 ns cycle 46067: PREDICT written at cycle 46065, not 1 to 4 cycles after frame 68's last word (cycle 46071 to 46073)
   MISMATCH t=304362.500 ns cycle 48698: frame 68 LOCAL_TIME_LO: register 028 read 03fc3197, expected 03fc4fd8 (mask ffffffff)
   MISMATCH t=304856.250 ns cycle 48777: lane 0 PREDICT after a window FRAME_INDEX: register 90c read 0000000a, expected 0000000b (mask ffffffff)
   MISMATCH t=304900.000 ns cycle 48784: lane 0 PREDICT after a window LANE_STATUS: register 906 read 0000001c, expected 0000000c (mask ffffffff)
   errors: 8

With the history bound set 9 cycles short (the access bound at 0), ``average`` with seeds 2 and 3 and
``registers`` failed at 6.25 ns, and with it 4 cycles short ``registers`` failed:

.. code-block:: text

   MISMATCH t=1315668.750 ns cycle 210507: average of 256: lane 0 history 60 is 14b3264c0a546f73, expected 14aade4be2747374 (requested at cycle 210493, old record until 210491)
   MISMATCH t=144506.250 ns cycle 23121: lane 1 history 26 gave its old low word 00000000 for a read requested at cycle 23113, after 23112

The lost-word count check is unchanged and failed before the fix, as the table shows.

Delays counted in core cycles
-----------------------------

We read the whole bench and model for delays in core cycles before events that the lane times.

.. list-table::
   :header-rows: 1

   * - Where
     - Delay
     - Verdict
   * - ``predict_after_window``
     - write at the frame step plus 512
     - changed, from the lane's capture (above)
   * - ``lane_reset_after_losses``
     - 400 and 40 core cycles before reading the lost words
     - changed, by lane cycles
   * - ``registers`` overflow of lanes 0 to 2
     - 400 core cycles after a hold of 300 words
     - changed, by lane cycles. It had 30 ns of margin at 6.25 ns.
   * - model, history records
     - record written at the model's window end
     - changed, the sweep accepts the old record within the stated bound
   * - ``EST_CYCLES`` (8), the model's lane latency
     - orders the model's steps, frame steps and window ends
     - holds. The lane takes 6 to 8 cycles from the capture edge, and every check that uses the model's
       times keeps 20 cycles or more from them.
   * - ``wait_mid_frame``, ``lane_quiet``, ``probe_next_step``
     - 20 to 200 cycles from a frame step whose time and frame length come from the lane clock
     - holds. They are margins around lane-timed events, and a frame is 545 to 655 core cycles.
   * - ``history_collision``, ``settings_writes_in_update``
     - reads and writes from 14 or 20 cycles before a window end to 30 after it
     - holds. The window end is placed in lane time, and the update commits 11 cycles after it.
   * - ``lanereset``, ``flag_timeout``, ``status_bits_after_reset``
     - ``STEP_TIMEOUT`` + 12 cycles after a drop starts
     - holds. The timeout counts core cycles, and the drop (800 ns) is more than twice the timeout at
       either grade. The 12 cycles cover the lane latency of at most 8.
   * - ``lanereset``, which drops time out
     - drop length against (``STEP_TIMEOUT`` + 8) core periods, in ns
     - holds. It is computed from the period.
   * - ``test_latency``
     - ``DESKEW`` x 2 + 40 cycles before aligning
     - holds. Filling 192 words takes at most 246 cycles at 6.25 ns, against 424.
   * - ``align``, ``flag_misaligned``
     - ``ALIGN`` written 12 lane cycles into a hold of 24
     - holds. The write takes about 5 core cycles and lands in the hold's second half at both grades.
   * - ``runstop``
     - clear at the credit of the frame's last word plus 0 to 90 cycles, and 300 cycles of a full queue
     - holds. The clear is placed from the pins, and a frame is longer than 300 cycles at either grade.
   * - ``stop_run``, ``check_stop_frame``
     - 10 and 140 cycles around the frame step
     - holds. They bound the loop's own work, which the core clock times.
   * - ``predict_after_window``
     - 2,600 cycles before the results are read
     - holds. It only waits for frames to pass.
   * - ``phase_step_for``, ``compute_figures``
     - the phase step and the figures' offsets
     - holds. Both are computed from the period, and the offsets S+2 and S+19 are the block's own.
   * - resets, start, register port, remote stream
     - core cycles around core resets and accesses
     - holds, core-timed

Runs
----

Every run was built as sign-off builds it, with ``make -f tools/sim.mk bench-verilator`` and its own
``BENCH_DIR``, and run as ``bench +verilator+seed+N +test=RUN +seed=N +period_ns=P``, 8 at a time. The
6.9 ns runs came last, after the three fixes were committed.

.. list-table:: Runs passed, of 12, Verilator
   :header-rows: 1

   * - Period
     - Seed 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - 6.25 ns
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - 6.9 ns
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - 7.518 ns
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12

In the simulator, through the make include's other target, all twelve runs passed with seeds 1 to 8 at
6.25 and 7.518 ns and with seeds 1 and 2 at 6.9 ns. There the sweep accepted the old record once each
with seeds 1, 4 and 7 at 6.25 ns. The twelve runs at 6.25 ns with seed 1 took 35.8 s in all, one at a
time on a loaded machine (36.3 s for the bench before the fixes).

Gate simulation
---------------

Sign-off's gate simulation (``signoff run signoff/NAME.toml --only gatesim -j 4 --out build/so-gatesim-*``),
one configuration at a time, from three random starts and from all ones on the synthesized and final
netlists:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Result
   * - ``ttp_top``
     - PASS, 24 of 24 items, 120 s
   * - ``ttp_top_160``
     - 24 of 26 items. The two others are the pending rows for ``registers`` and ``average``, with
       nothing failing under them ("nothing fails under the pending row ... remove the row"), so the
       check reads FAIL until the integrator removes them.
   * - ``ttp_lane``
     - PASS, 24 of 24 items, 159 s
   * - ``ttp_lane_160``
     - 24 of 26 items, 173 s, the same two pending rows

From all zeros we repeated each of sign-off's final-netlist runs with the binary that its ``.cmd`` files
name, with ``+verilator+rand+reset+0`` in place of its start, ``+verilator+seed+1`` and the
configuration's period. All twelve runs passed for each of the four configurations (``ttp_top`` and
``ttp_lane`` at 7.518 ns, ``ttp_top_160`` and ``ttp_lane_160`` at 6.25 ns). The logs are in
``build/zeros-*``. The top's netlist runs with the partitions' RTL and the partition's netlist inside the
top's RTL, as sign-off builds them.

The ``average`` run from all ones, the case that bench-160-01 gave, passes on both netlists of both
160 MHz configurations. In each, the sweep's read of lane 0's record 60, requested at cycle 210489
against a bound of 210501, returned the record before its frame and was accepted.

Figures
-------

The offsets that the bench measures from are unchanged (the mark at the correlator input at S+2, the
lane results at S+19). Sign-off takes the figures from seed 1.

.. list-table::
   :header-rows: 1

   * - Period
     - Lane latency, seed 1 (``workload``, ``latency``)
     - Lane latency, largest over seeds 1 to 8
     - Fit cycles
     - Steering latency
     - Lost samples
   * - 6.25 ns
     - 8, 8
     - 11 (``workload``, seed 8)
     - 75
     - 94
     - 0
   * - 6.9 ns
     - 10, 7
     - 10
     - 75
     - 94
     - 0
   * - 7.518 ns
     - 9, 8
     - 10
     - 75
     - 94
     - 0

Fit, steering and lost samples are the same with every seed.

Open and unchecked
------------------

The ``workload`` run's lane figure reads 11 at 6.25 ns with seed 8, above the limit of 10. The bench
before the fixes prints the same figure for every seed, and the probe showed at most 8 cycles from the
first lane's capture edge to the mark at the correlator input in that run. A frame without a steering
word places its step S only between two ``FRAME_NUMBER`` reads, 3 or 4 cycles apart, and the lane
figure takes the late end. With seed 8 the probe put that end 3 cycles after S in 8 of 40 frames, and
the frames that read 11 were 8 cycles from the capture edge. Sign-off's seed gives 8, and we left the
figure's method alone.

The history bound is one cycle wider than simulation can show, for the metastable cycle, so a lane
whose access came one cycle late would pass. The bench counts queued steps from its model, which steps
words as soon as they are due, and the sweep of the ``average`` run has no queued steps.

Not run: gate simulation at 6.9 ns (no configuration has that period), coverage and mutants with the new
bench, and sign-off's ``bench`` check itself. The pending rows of the 160 MHz configurations
(``signoff/pending``) are not ours to remove.
