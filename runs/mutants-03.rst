mutants-03: the bench after the PREDICT write clamp
===================================================

A write to ``PREDICT`` is now clamped to ``LAGS/2 + 32`` and up and to 65,535 on the whole 32-bit value
(commit 3ab7077). We brought the bench to it at commit 033e394 and ran sign-off's lock, design, bench,
coverage and mutant checks of both levels there, first
``signoff run signoff/ttp_lane.toml --only lock,design,bench,coverage,mutants`` and then the same for
``ttp_top.toml``, each with 4 jobs and its own output folder. All five checks passed at both levels.
All twelve runs also passed at seed 1 in Verilator and in the simulator (both targets of
``tools/sim.mk``), and the registers run passed at seeds 2 to 8 in Verilator. Gate simulation and every
layout check were not run.

What changed in the bench
-------------------------

The reference model stores ``LAGS/2 + 32`` for a lower ``PREDICT`` write and 65,535 for a higher one.
A write that lands between a window's last sample and its frame's update also takes back the ``clamp``
bit that the frame's own clamp set, as the specification asks. No run reaches that last case, because
the frame in the registers run ends with ``p`` inside its range.

The registers run now reads back these writes on all four lanes (``LAGS/2 + 32`` is 34):

.. list-table::
   :header-rows: 1

   * - Written
     - Read back
   * - 0, 12, 33
     - 34
   * - 34, 0xBEEF, 65,535
     - as written
   * - 0x0001_0005, 0xFFFF_FFFF
     - 65,535

The write after a window is placed as before. Lane 0 is alone in the step, its window ends on the
frame's last word, the steps come in every cycle, and a write of 12 lands 2 to 4 cycles after that word,
4 to 6 cycles before the peak result. Lane 0 keeps its weight of 64 and ``AVERAGE_COUNT`` is 8, the
setting that showed both faults in mutants-02. The run first waits 10 frames and checks that the average
holds 8 frames, so the frame also subtracts its oldest record. The write stores 34, so the next window's
only word is word 18, 19 steps after the frame's last word and 8 cycles after the update has committed.
The run then checks ``LOCAL_TIME`` against the model's local time of the frame (the windows after the
write see no pulse and give no result), every history record written since the run started, and
``PREDICT``, ``CENTRE``, ``FRAME_INDEX`` and ``LANE_STATUS``.

The two faulting cases
----------------------

To see the checks fail, we built the bench on a copy of the RTL with ``ttp_lane_regs.sv`` and
``ttp_lane.sv`` from the commit before the clamp. The registers run at seed 1:

.. list-table::
   :header-rows: 1

   * - Check
     - RTL before the clamp
     - RTL at 3ab7077
   * - ``PREDICT`` read-back
     - 16 mismatches, four a lane (0, 12 and 33 read as written, 0x0001_0005 reads 5)
     - pass
   * - ``LOCAL_TIME_LO`` after frame 70
     - ``000b4fd8``, position 11 from the written ``p``
     - ``03fc4fd8``, position 1,020 from the frame's own ``p`` of 1,021
   * - History record 10, frame 70's ``FRAME_INDEX``
     - an older record, ``2487a84cd184b2fb``
     - frame 70's record, ``120e091d86016bcb``
   * - History record 2, read by the next window
     - overwritten with frame 70's record
     - ``11f65820e091d860``, as written 8 frames earlier
   * - Result
     - BENCH FAIL, 20 errors
     - BENCH PASS

.. code-block:: text

   NOTE t=313756.212 ns: frame 70: position 1020 from p 1021, record at 10, local time 003fc4fd8

Mutant results
--------------

Both levels drew the same mutants as in mutants-02.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - mutants-02
     - mutants-03
   * - ``ttp_lane``
     - 30 over all modules
     - 27 caught (90.0%), 1 set aside
     - 26 caught (86.7%), 1 set aside
   * - ``ttp_lane``
     - 20 in control logic
     - 19 caught (95%)
     - 19 caught (95%)
   * - ``ttp_top``
     - 30 over all modules
     - 28 caught (93.3%), 1 proved equivalent, 1 set aside
     - 28 caught (93.3%), 1 proved equivalent, 1 set aside
   * - ``ttp_top``
     - 20 in control logic
     - 19 caught (95%)
     - 19 caught (95%)

The partition still meets the bar of 26 out of 30, with no margin left. Coverage stays at 100% of lines
at both levels. The clamp adds four branch arms, and the runs reach all of them, so the partition covers
287 of 291 branches (98.6%) and the top 566 of 571 (99.1%). Sign-off's bench took
22.9 s of simulation for the partition's twelve runs and 22.3 s for the top's, of which the registers run
took 1.35 s (1.10 s in mutants-02). Every run was slower than in mutants-02 on a busier machine.

Peak-ready condition
--------------------

.. code-block:: text

   mutants-02: 14,all,caught,test=registers,"rtl/ttp_lane_history.sv:209: u_peak.peak_ready stuck at 1 as the condition of 'if (peak_ready) begin', in the logic of u_history_update.centre_chosen"
   mutants-03: 14,all,survived,,"rtl/ttp_lane_history.sv:209: u_peak.peak_ready stuck at 1 as the condition of 'if (peak_ready) begin', in the logic of u_history_update.centre_chosen"

This mutant is now equivalent in every run that starts from a core reset. Take cycle T as the one in
which the correlator takes a window's last word. The peak result comes in T + 8 (five cycles to the
correlator's sums, then three in the peak search), and tracking reads the chosen centre in T + 10. With the
condition stuck, that centre is the choice of T + 9 instead of T + 8. The two differ only if ``k`` as
latched at a window's last word changes at the end of T + 8, since the peak lag and the committed centre
do not change before T + 11. So another window must end in T + 8.

That can no longer happen. ``p`` is 256 after a reset, and the write clamp and the frame-end clamp keep it
at 34 or more. The next window then starts at sample 32 and ends at sample 36 or later, in word 18 or
later of the next frame. The next mark comes at least one step after the last word, and steps come at most
once a cycle, so the next window ends in T + 19 at the earliest, after the commit in T + 11.

Sign-off's proof starts from all zeros, where ``p`` is 0 and a window can end right after the mark, so it
leaves the mutant undecided. A copy of the RTL with the condition held at 1 passed the registers run at
seeds 1 to 8 in Verilator, as the arithmetic predicts. The directed test stays in place, because it
still checks what the specification says about a write between a window and its update.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutant
     - Why no test can see it
   * - ``ttp_lane`` 11
     - Test enable of the register branch's clock gate inverted
     - With ``scan_en`` low the branch's clock runs in every cycle, and every register on it loads only
       under a condition that opens the gate anyway. Only scan shift would differ, and sign-off's bench
       holds ``scan_en`` low.
   * - ``ttp_lane`` 13
     - ``centre_chosen[3]`` stuck at 0
     - The chosen centre is 1 or 2 when ``LAGS`` = 4.
   * - ``ttp_lane`` 14
     - Peak-ready condition of the centre choice stuck at 1
     - The next window ends 19 cycles or more after the last one, 11 cycles after the peak result
       (see above).
   * - ``ttp_lane`` 30
     - Sample line without reset
     - After a reset the correlator waits for a mark, and with ``p`` at 34 or more a window's first word
       is word 17 or later. The line holds the two words before it, so every entry a window uses was
       read after the reset. In mutants-02 the reason was a window at sample -3 with a zero leading
       coefficient, which needed a written ``p`` of 0.
   * - ``ttp_lane`` 94
     - First flop of the lane's reset synchronizer stuck at 1
     - The lane side leaves a lane reset one lane cycle sooner. The lane is out of the step until a
       write of ``ALIGN`` and joins on a mark, so every word, result and count is the same. Only an
       ``ALIGN`` write in that one lane cycle would find the lane out in one design and take it in the
       other, and the specification gives no latency for the release.
   * - ``ttp_top`` 13
     - ``present_delay[3]`` dropped from lane 1's word-gate enable
     - The gate then shuts while the lane is stopped and idle with the presentation pulse at bit 3, so
       the presentation waits for the next mark or the rise of run. The top captures results only while
       running, and a rise of run empties the lane's result slots first, so the late presentation
       carries ``fit_valid`` = 0. The samples that the first window after the rise can use are loaded
       after the rise in both designs.
   * - ``ttp_top`` 18
     - Bit 62 of lane 2's history record stuck at 0
     - It is bit 2 of the record's centre lag, at most 2 when ``LAGS`` = 4.
   * - ``ttp_top`` 98
     - Lane 3's ``member_delayed`` without reset
     - Both of its uses combine it with ``member``, which the core reset clears, and the clock runs
       through the reset, so it is 0 from the reset's first cycle.

No other departure of the RTL from the specification showed in these runs. Not run: the simulator on the
copy before the clamp or on the mutant copy, and gate simulation of the new registers run.
