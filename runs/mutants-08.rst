mutants-08: the ``--seed 1`` draw's survivors in the history logic
===================================================================

Run mutants-04 also ran sign-off's mutant check with ``--seed 1`` at both levels, a draw of its own
beside the standard one, and left the survivors in the history logic unread. We ran that draw again on this RTL (release 1.6's, commit 65b8af9)
and went through every survivor in ``ttp_lane_history.sv`` and in the history paths of
``ttp_lane_regs.sv`` and ``ttp_lane.sv``. Of those nine, three are now caught by new cases in the block
bench, five cannot be shown at their level's ports, and one (top 105) needed a rule in the interface
specification first. The rule is now stated and two cases catch it (section "Top 105 closed: a join
before a presentation" below). No RTL was changed, and no case showed the RTL
departing from the specification.

Run mutants-04 recorded only the numbers of those survivors (partition 22, 26, 96 and 103, top 25 and 28),
and the RTL has changed since, so the draw is not the same one. Partition 96 and 103 and top 25 and 28
survive again under those numbers, but we cannot tell whether they are the same mutants. The tables below
give the mutants as drawn now.

New cases
---------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bench, run
     - Case
     - What it checks
   * - block, ``average``
     - Skipped frame (``lane_cases_skip_and_track``, lane 2)
     - Lane 2 correlates with the template ``{1, 0}`` at ``SUM_SHIFT`` 0, so each sum is one sample. Its
       pulse sits on lag 0, so the first frame after the start peaks on an edge lag with ``k`` at 0. That
       frame must write no record, so the history slot at ``FRAME_INDEX`` is read before the run and
       again after the frame's update, and both reads must agree.
   * - block, ``average``
     - ``HIST_INDEX`` across the settings clock (same task, lane 2)
     - The last lane 2 access before the start is a ``HIST_INDEX`` read whose write data differs from
       ``HIST_INDEX``. The lane still holds that address and data when the restart and the frame's commit
       open its settings clock. ``HIST_INDEX`` must then read back unchanged.
   * - block, ``average``
     - Move toward the late lag (same task, lane 3)
     - Lane 3 uses the same template with one frame in the average. Its pulse drifts 0.3 sample a frame
       from lag 0.7, so after two or three frames the sums around centre 1 are 607, 686 and 694. The late
       sum beats the peak, and the centre must move to 2. The case fails unless the model saw that move.
   * - partition, ``window``
     - Run cleared before the mark (``run_stop_before_mark``)
     - A frame with a one-word window and the template ``{0, 1}`` peaks on lag 2 and gives a result. Let
       run to its mark, it must present ``fit_valid`` = 1 at position 34. Run again with ``ctl_run``
       cleared after the commit and before the mark, it must present ``fit_valid`` = 0, as the
       specification states for a frame whose window was complete when the lane stopped.

The three block cases take one stretch of about seven frames at the end of the ``average`` run. The
partition case adds two short frames to the ``window`` run.

Survivors in the history logic
------------------------------

"Caught" names the run that fails with the new cases. Each was shown twice. First, the draw's own
mutated design was built again with the new bench files, using the build command of the draw's folder,
and the mutant was run with the command of its ``.cmd`` file (seed 1, unknown values at 1). Second, a
copy of all of ``rtl/`` with the mutant applied by hand (in ``build/bad-NAME/rtl/``, for every lane) was
run at 7.518 and 6.25 ns with seed 1. The same builds passed without a mutant.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Draw: number
     - Place and change
     - Verdict
   * - lane-s1: 25
     - ``ttp_lane_history.sv`` 167, ``record_ok`` stuck at 1 in ``history_write``
     - Caught by ``average`` (skipped frame). The skipped frame writes its record to the slot at
       ``FRAME_INDEX``, which the next recorded frame overwrites, so only a read in that frame can see it.
   * - lane-s1: 105
     - ``ttp_lane_regs.sv`` 349, ``reg_write`` stuck at 1 as the condition of ``history_index``'s load
     - Caught by ``average`` (``HIST_INDEX`` across the settings clock). ``HIST_INDEX`` takes the held
       write data at every settings clock edge while the held address is ``HIST_INDEX`` or template word 9.
   * - top-s1: 25
     - ``ttp_lane_history.sv`` 275, lane 3's ``sum_late[9]`` stuck at 0 in ``toward_early``
     - Caught by ``average`` (move toward the late lag). With a late sum from 512 to 1,023 and an early
       sum less than 512 below it, the centre moves toward the early lag instead. No other run met such
       sums at a move.
   * - lane-s1: 13
     - ``ttp_lane_history.sv`` 266, bit 3 of ``count_after``'s load multiplexer inverted
     - Not reachable. The inversion sits after the enable, so ``count_after[3]`` toggles at every edge of
       the core branch clock. The register loads at ``sums_stage`` and is read only at the commit two
       edges later, when the clock runs in both cycles (``track_stage`` and ``commit_stage`` hold it open).
       By then bit 3 has been inverted twice, so the committed ``k`` is right.
   * - lane-s1: 20
     - ``ttp_lane_history.sv`` 359, ``next_full`` kept at 1
     - Not reachable, as S4 in the design review. ``next_full`` is read only at a ``frame_done`` with no
       update in flight. ``frame_done`` needs a completed window, whose own commit, before that mark, has
       set ``next_full`` in the RTL too. A restart clears it, but it also stops the correlator, so no
       ``frame_done`` follows without a new commit.
   * - lane-s1: 96
     - ``ttp_lane_history.sv`` 228, ``peak_ready`` inverted as the condition of ``count_before``
     - Not reachable. ``count_before`` then loads ``frame_count`` at every other edge and holds at
       ``peak_ready``. ``frame_count`` loads at ``window_last``, and the correlator's stages and the peak
       search lie between that and ``peak_ready``, with the branch clock running. So the value held is the
       one that the RTL loads.
   * - lane-s1: 103
     - ``ttp_lane_history.sv`` 367, ``inflight`` dropped from ``slot_due``'s load from the next slot
     - Not reachable. The due slot then also loads the next slot at a ``frame_done`` with an update in
       flight and ``next_full`` high. That never happens. The next slot filled by a commit is moved at
       that frame's own mark, and the window of the next frame cannot end before that mark. When the
       frame's update ends after its mark, the commit loads the due slot again anyway.
   * - top-s1: 28
     - ``ttp_lane_history.sv`` 348, lane 0's ``end_seen`` set in every cycle but the commit
     - Not reachable at the top's pins. Each result then goes to the due slot at its commit instead of at
       its mark. The fit outputs differ only when the correlator misses the mark after a complete window,
       which needs the lane's run or membership to fall in the two cycles after the step that reads the
       mark. The top stops only at a frame step, which it takes after ``adv_frame``, 3 cycles after that
       step, or with no lane aligned, when no result is used. A lane that leaves before the frame step is
       not in that frame's fit. At the partition's pins it shows, and the new partition case catches the
       same change (``build/bad-end-seen``).
   * - top-s1: 105
     - ``ttp_lane_regs.sv`` 335, lane 0's result slots not restarted by a join
     - Caught now by the ``lanereset`` run's join case (see the last section). Before that case it stood
       open, for the reason that follows. The slots are then cleared by a rise of run only. A lane that leaves the step after a frame's
       mark and joins again before that frame's presentation, 16 cycles after ``adv_frame``, presents
       ``fit_valid`` = 0 for the frame in the RTL, because the join empties the due slot. The mutant
       presents the result. We saw both in the simulator with a copy of the partition bench that lowers
       ``adv_member`` for four cycles after ``adv_frame``. At the top the lane must leave after the frame
       step, which the top takes a cycle after ``adv_frame``, and the join must reach the lane at least one
       cycle before the presentation. That takes a ``LANE_ENABLE`` write, a second one and an ``ALIGN``
       write. A top register access takes 3 cycles from request to request, so by our count the first
       request must rise 3 to 8 cycles after the step that reads the mark. The top keeps the lane's
       result for that frame, since the lane was aligned at the frame step that ended it, so the mutant
       would change the local time. We did not simulate this at the top. The interface specification
       does not say what a join does to a presentation still due from before it, so no case was
       written.

Other survivors
---------------

These lie outside the history logic and were not analysed.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Draw: number
     - Reading
   * - lane-s1: 24, 98
     - The correlator's ``active`` always high, so the core branch clock never stops (S2 in the design
       review)
   * - lane-s1: 26
     - The request term of ``control_load`` inverted, so the control clock runs between accesses and
       relies on ``cfg_req`` while an SRAM access waits
   * - top-s1: 0
     - ``busy_hold`` dropped from the fit and loop clock's enable, so that clock stops in the cycle after
       busy falls
   * - top-s1: 8
     - The remote queue's write index bit 2 ignored when entries 0 to 2 are written
   * - top-s1: 12
     - A stage of lane 2's lost-word synchronizer without reset
   * - top-s1: 18
     - Bit 46 of the loop multiplier's operand stuck at 1 in the partial products
   * - top-s1: 30
     - Lane 2's correlator ``active`` always high, as lane-s1 24
   * - top-s1: 95
     - Lane 3 takes a request in the second cycle after an acknowledge
   * - top-s1: 97
     - Lane 0's ``drop_event`` always high, so its settings clock never stops
   * - top-s1: 108
     - Lane 0's ``req`` without reset (S3 in the design review)

Runs and counts
---------------

Both draws ran as ``signoff run signoff/ttp_LEVEL.toml --only mutants --seed 1 -j 3 --out
build/mut-LEVEL-s1``, two at a time, before the new cases and again afterwards (with ``-after`` added to
the folder). The draws were the same
both times, and only the mutants named above as caught changed verdict. Counts are mutants caught out of
30 over all modules (bar 26) and out of 20 in control logic (bar 14), without those proved equivalent or
set aside.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Run time, after
   * - ``ttp_lane``, seed 1
     - 25 / 16 (FAIL)
     - 26 / 17 (PASS)
     - 494 s
   * - ``ttp_top``, seed 1
     - 23 / 16 (FAIL)
     - 24 / 16 (FAIL)
     - 700 s

The lane's draw after the cases ended with these lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 494 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

The top's draw still misses its bar over all modules. Its other survivors lie outside the history logic
(see above). The partition bench of the lane's second run was built at its start, before the partition
case was added, so that run did not include it. No mutant of either draw is credited to the partition
bench.

Damaged copies
--------------

Each copy holds all of ``rtl/*.sv`` with one change, built with the bench as ``make bench-verilator``
builds it (``BENCH_RTL`` pointing at the copy), or for the partition bench with the simulator and with
Verilator. Seed 1 throughout. The unchanged RTL passed the same runs.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Copy
     - Change
     - First failure (7.518 ns, the same at 6.25 ns)
   * - ``bad-skip-record``
     - ``history_write = sums_stage``
     - ``lane 2 history 161 is 2001450025f00372 after a skipped frame, 149ff34ac3645a85 before``
   * - ``bad-hist-index``
     - ``history_index`` loads whenever the held address is ``HIST_INDEX``
     - ``lane 2 history 161 is 14b2ba4c66547c24 after a skipped frame, 149ff34ac3645a85 before``, then
       ``lane 2 HIST_INDEX after a restart and a commit: register d09 read 00000004, expected 000000a1``
   * - ``bad-late-bit9``
     - ``toward_early`` compares with ``sum_late`` bit 9 cleared
     - ``lane 3 move toward the late lag FRAME_INDEX: register f0c read 000001a7, expected 000001a8``
   * - ``bad-end-seen``
     - ``end_seen`` set in every cycle but the commit
     - ``run cleared before the mark: fit_valid 1, fit_position 34`` (partition ``window`` run)

In ``bad-late-bit9`` the wrong move puts the centre on lag 0, so p moves down instead. The next frame
chooses its centre again, skips on an edge peak, and ``FRAME_INDEX`` falls one record behind.

Bench time
----------

No run could be timed on an idle machine. Other work kept the load between 2 and 13, and the bench from
before the change took 47 s of CPU time for its twelve runs at 7.518 ns, against about 24 s in earlier
records, so this machine ran about half as fast. We ran the twelve runs at seed 1 one after another,
first with the bench before the change and then with the new one, at both periods. Every run passed.

.. list-table::
   :header-rows: 1

   * - Run (CPU s)
     - 7.518 ns, before
     - After
     - 6.25 ns, before
     - After
   * - workload
     - 1.19
     - 1.08
     - 1.66
     - 1.60
   * - idle
     - 1.76
     - 2.05
     - 1.17
     - 1.66
   * - latency
     - 9.67
     - 7.30
     - 8.03
     - 11.49
   * - gaps
     - 1.44
     - 1.21
     - 1.06
     - 1.57
   * - runstop
     - 7.69
     - 8.12
     - 8.42
     - 7.93
   * - template
     - 1.89
     - 2.13
     - 1.90
     - 2.91
   * - average
     - 9.45
     - 10.46
     - 11.25
     - 10.77
   * - dark
     - 3.68
     - 3.90
     - 3.83
     - 3.55
   * - lanereset
     - 0.98
     - 0.99
     - 1.55
     - 1.01
   * - resets
     - 2.76
     - 2.46
     - 2.66
     - 2.61
   * - registers
     - 4.71
     - 3.51
     - 3.90
     - 3.81
   * - frames
     - 2.01
     - 2.40
     - 2.29
     - 2.59
   * - all twelve
     - 47.2
     - 45.6
     - 47.7
     - 51.5
   * - simulated, us
     - 7,552
     - 7,585
     - 7,338
     - 7,369

The unchanged runs moved by up to 3.5 s between the two passes, so these figures cannot show a cost
below a second. The simulated time can. The cases add 33 us to the ``average`` run at 7.518 ns and 31 us
at 6.25 ns, 0.4% of the bench. Three more pairs of the ``average`` run side by side took 9.50 to 11.26 s
before and 9.68 to 11.17 s after at 7.518 ns, and 10.51 to 10.90 s before and 10.21 to 13.61 s after at
6.25 ns. At the ``average`` run's own rate (about 170 us of simulated time a second here) the cases cost
about 0.2 s, and about 0.1 s at the rate of the earlier records. The partition bench's ``window`` run
took 0.02 s in Verilator with its new case.

Not run
-------

The simulator ran the twelve runs of the block bench at 7.518 ns, the ``average`` run at 6.25 ns and the
partition bench at both periods, all passing. Not run: sign-off's standard draw and the ``--seed 2`` and
``--seed 3`` draws, the 160 MHz configurations' draws, other seeds than 1, gate simulation, and a time of
the bench on an idle machine. The partition case was not run inside a mutant draw, and the damaged copies
of the block bench ran in Verilator only. The survivors outside the history logic were not analysed.

Top 105 closed: a join before a presentation
--------------------------------------------

The interface specification now states what a join does to a result still waiting to be presented
(section "Averaging"). It drops it as a restart of ``ctl_run`` does: when ``adv_member`` falls after the
``adv_frame`` of a mark that ends a complete window and is high again in the 13th cycle after that
``adv_frame`` or earlier, the presentation has ``fit_valid`` = 0. A later join leaves the result presented.
This is what the RTL does, and both benches now check it.

The partition bench's ``window`` run ends with thirteen trials. In twelve of them ``adv_member`` falls two
cycles after the ``adv_frame`` of the second mark and rises again 3 to 14 cycles after it, and in the last one
it stays high. The frame must present ``fit_valid`` = 0 up to the 13th cycle and its result afterwards.

The block bench's ``lanereset`` run now takes lane 0 out of the step just after a frame step and brings it
back before that frame's presentation. Three writes go back to back (``LANE_ENABLE`` 0xE, ``LANE_ENABLE`` 0xF,
``ALIGN`` 0x1), the first requested at E + 10, where E is the core edge after the last member lane has
captured the word that credits the next mark. The lane was aligned at both frame steps of the frame, so the
top fits it with ``fit_valid`` = 0, and the model leaves lane 0 out of that frame's local time. The case
then checks ``LOCAL_TIME_LO`` and the lane states, and the bench compares the steering words as usual. The
lane drained without a hold, so it may come back a word off the other lanes, and it leaves the step again
before its next mark. A first version of the case left it in, and at seed 1 it stayed pending and set its
``misaligned`` bit at that mark. A scratch copy
of the case moved the first request from E + 6 to E + 14 at seed 1 and 7.518, 6.9 and 6.25 ns. The unchanged
RTL passed from E + 6 to E + 12, and the damaged copy below failed from E + 7 to E + 14. So the writes reach
the rule in a window of six request cycles, and E + 10 lies two cycles inside its late end.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Copy
     - Change
     - First failure (seed 1, the same at 6.25 ns)
   * - ``bad-t105``
     - ``restart = run & ~run_delayed`` in ``ttp_lane_regs.sv`` 335
     - ``adv_member high again 3 cycles after adv_frame at a window's end, left frame: fit_valid 1,
       expected 0`` (partition ``window``, 11 errors), and ``steering word 34: expected freq ffffffff7054
       phase ffb8d80f, seen freq ffffffffbd2e phase ffd9c7cc``, then ``LOCAL_TIME_LO of frame 38 after lane 0
       joined before the presentation: register 028 read 02eb01f1, expected 018baf68`` (block ``lanereset``
       at 7.518 ns)

The copy drops the join from every user of the lane's restart, while the drawn mutant drops it only from
the history's restart in lane 0. A new draw ``signoff run signoff/ttp_top.toml --only mutants --seed 1 -j 4
--out build/mut-top-s1`` (538 s) lists the drawn one as caught:

.. code-block:: text

   105,control,caught,test=lanereset,"rtl/ttp_lane_regs.sv:335: '~member_delayed' stuck at 0, in the logic of u_lane0.u_history_update.restart"

The top's counts go from 24 / 16 to 24 / 17. The control draw now reaches 85% against its bar of 70%, and
the draw over all modules stays at 80% against 85%, with the survivors listed above.

The unchanged RTL passed ``lanereset`` in Verilator at seeds 1, 2 and 3 and at 7.518, 6.9 and 6.25 ns, and
in the simulator at seed 1 at 7.518 and 6.25 ns. It also passed the partition bench's six runs at the three
periods in the simulator, and the ``window`` run in Verilator at 7.518 and 6.25 ns.

.. list-table::
   :header-rows: 1

   * - Run, seed 1
     - 7.518 ns, before
     - After
     - 6.25 ns, before
     - After
   * - ``lanereset``, simulated
     - 172 us
     - 176 us
     - 171 us
     - 175 us
   * - ``lanereset``, CPU s (three runs)
     - 1.07 to 1.51
     - 0.99 to 1.35
     - 1.29 to 1.74
     - 1.26 to 1.93
   * - partition ``window``, simulated
     - 80.1 us
     - 93.4 us
     - 70.2 us
     - 82.6 us

The load on the machine was about 14, so the CPU times move more than the case costs. The case adds 4 us to
``lanereset``, 0.05% of the block bench, which is about 0.03 s at that run's own rate. The partition case
costs about 0.01 s. Not run: the whole block bench, the lane's draw, seeds other than 1 to 3, the other
runs in the simulator, and the block bench's damaged copy in the simulator.
