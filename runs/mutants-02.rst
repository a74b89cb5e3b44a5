mutants-02: the peak-ready survivor caught, and why the others stay
===================================================================

We ran sign-off's lock, design, bench, coverage and mutant checks of both levels at commit 850872b
(the partition's run had the same bench short of one comment), first ``signoff run signoff/ttp_lane.toml --only lock,design,bench,coverage,mutants`` and then the same
for ``ttp_top.toml``, each with 4 jobs and its own output folder. All five checks passed at both levels.
All twelve bench runs also passed in Verilator and in the simulator (both targets of ``tools/sim.mk``),
and the registers run passed on the final netlists of the signoff-02 layouts. Gate simulation inside
sign-off and every layout check were not run.

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Before
     - After
   * - ``ttp_lane``
     - 30 over all modules
     - 26 caught (86.7%), 1 set aside
     - 27 caught (90.0%), 1 set aside
   * - ``ttp_lane``
     - 20 in control logic
     - 19 caught (95%)
     - 19 caught (95%)
   * - ``ttp_top``
     - 30 over all modules
     - 27 caught (90.0%), 1 proved equivalent, 1 set aside
     - 28 caught (93.3%), 1 proved equivalent, 1 set aside
   * - ``ttp_top``
     - 20 in control logic
     - 19 caught (95%)
     - 19 caught (95%)

The partition's earlier figures come from a draw on the bench before the resets run checked the first
window after a core reset, and the top's from the draw of the sign-off run before this one. Both draws
hold the same mutants as now. Sign-off's bench took 16.4 s of simulation for the partition's twelve runs
and 15.0 s for the top's.

Peak-ready condition
--------------------

.. code-block:: text

   before: 14,all,survived,,"rtl/ttp_lane_history.sv:209: u_peak.peak_ready stuck at 1 as the condition of 'if (peak_ready) begin', in the logic of u_history_update.centre_chosen"
   after:  14,all,caught,test=registers,"rtl/ttp_lane_history.sv:209: u_peak.peak_ready stuck at 1 as the condition of 'if (peak_ready) begin', in the logic of u_history_update.centre_chosen"

With the condition stuck, the chosen centre is loaded in every cycle, so tracking uses the choice of
the cycle after the peak result. That choice only changes with ``k`` as it was taken at a window's last
word, with the peak lag or with a committed centre. A register write near the peak result is not
enough, because the update has already taken ``k``. The two choices differ only when the next frame's
window ends in the very cycle of the peak result after a write has set ``k`` to 0. That needs a window
at the end of one frame and the next window inside the guard band, which only a ``PREDICT`` write
below ``LAGS/2 + 32`` can give.

The specification now says what such a write does to the frame that has just ended (interface
specification, Averaging). The frame keeps the centre that its own ``k`` chose, and the write only wins
over what the update commits. The registers run now places it. Lane 0 is alone in the step with its
window on the frame's last word, and ``DESKEW`` falling from 128 to 0 makes the steps come in every
cycle. ``FRAME_NUMBER`` reads find the frame step to within 3 cycles, and a ``PREDICT`` write of 12
lands 2 to 4 cycles after the frame's last word. The next window's only word then comes 8 steps later,
in the cycle of the peak result. The frame's own sums peak one lag after the centre that its average
holds, so the mutant leaves ``CENTRE`` at that lag. A sweep of the write's cycle, on a copy of the RTL
with the mutant in every lane, showed that it is caught with the write anywhere from 0 to 6 cycles
after the last word. That copy failed the registers run in Verilator at seeds 1 to 8 and in the
simulator at seed 1, while the RTL passed.

Lost words through a lane reset
-------------------------------

.. code-block:: text

   before: 12,all,survived,,"rtl/ttp_lane_buffer.sv:204: u_lane3.u_buffer.drop_seen[3] inverted in 'drop_bin != drop_seen', in the logic of u_lane3.u_buffer.drop_event (Yosys's $ne, pin B, bit 3 of 4)"
   after:  12,all,caught,test=registers,"rtl/ttp_lane_buffer.sv:204: u_lane3.u_buffer.drop_seen[3] inverted in 'drop_bin != drop_seen', in the logic of u_lane3.u_buffer.drop_event (Yosys's $ne, pin B, bit 3 of 4)"

A lane reset clears the lane's 4-bit Gray count of lost words in one jump. At 8 lost words modulo 16 the
jump changes bit 3 alone, which this compare misses, so the register branch stays shut with the jump
half taken. The first access after the reset then counts 8 lost words. The registers run now loses 72
words on lane 3 while lane 0's source holds the step, resets lane 3 and reads ``LANE_OVERFLOW_COUNT``
and the ``overflow`` bit back unchanged.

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
   * - ``ttp_lane`` 30
     - Third entry of the sample line (bits 35:24) kept through a core reset
     - The entry reaches a sum only as sample -3 of a window that starts on the first word after the
       reset. Only an odd template length starts there, and its leading coefficient is zero. Any other
       word shifts the entry out.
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

What the new test showed
------------------------

The scenario of the peak-ready test brings out two places where the frozen RTL departs from the
specification. The registers run steps around both, so neither fails it.

* When a written ``p`` opens the next window before the frame before it has been updated, that
  frame's ``fit_position`` is formed from the written ``p`` instead of the ``p`` of its own window.
* When the next window's last word comes in the cycle of the frame's peak result, that window's read
  of its oldest record and the frame's record write reach the history SRAM together. The write takes the
  read's address, ``FRAME_INDEX - AVERAGE_COUNT``, so the record lands in the wrong slot unless
  ``AVERAGE_COUNT`` is 256.

A trial of the registers run with lane 0's weight left at 64 and an ``AVERAGE_COUNT`` of 8 showed both.
Lane 0 presented position 11 where its own window gave 1,020, ``LOCAL_TIME_LO`` read ``000b631d``
against the model's ``03fc631d``, and history record 4 still held an older record. The run therefore
gives lane 0 a weight of 0 and an ``AVERAGE_COUNT`` of 256.

The specification's statement that the previous update is always in place when the next window
opens holds only for ``p`` of ``LAGS/2 + 32`` or more.
