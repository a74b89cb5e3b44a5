mutants-09: survivors of the ``--seed 2`` and ``--seed 3`` draws on release 1.7
===============================================================================

Sign-off's mutant check ran with ``--seed 2`` and ``--seed 3`` on commit dbf6c10, at both levels and
both grades. Its RTL is release 1.7's. Its testbench is release 1.7's but for the two join cases that
came after it (mutants-08, last section), which can only catch more. Every run passed both bars (26 of 30 over all modules, 14 of 20
in control logic), with the block bench alone too. We read each survivor at its place in ``rtl/`` and
checked the reason that the design review gives for it against the RTL as it stands, since rows S1 to S8
were written on release 1.4's RTL and the partition has changed twice since. No RTL, bench or document
was changed for this record, and nothing was simulated for it but one scratch run of the partition
bench with ``ctl_run`` low at a join, whose outcome the join rule of the interface specification now
states.

All but one of the reasons still hold at the level whose bench binds at a release. The exception is S8.
Its reason assumes 512-word frames, and with the shortest frames that hold a window the mutant shows in
about a second of bench time. Two more findings concern the partition's own pins and the join rule of
the interface specification (section "Averaging"). Each is described below.

Runs
----

From the project's root, with an output folder of its own for each run::

   signoff run signoff/CONFIG.toml --only mutants --seed N -j 4 --out OUT/CONFIG-sN

for CONFIG in ``ttp_lane``, ``ttp_lane_160``, ``ttp_top`` and ``ttp_top_160`` and N in 2 and 3. Each
ended SIGNOFF PARTIAL with its mutant check passed. Counts are mutants caught over all modules and in
control logic, without those proved equivalent or set aside. The block bench alone leaves out the
mutants that ``mutants.csv`` credits to the partition bench (``ttp_lane_tb.test=NAME``), and agrees with
sign-off's own note.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Block bench alone
     - Run time
   * - ``ttp_lane``, seed 2
     - 27 / 19
     - 27 / 18
     - 324 s
   * - ``ttp_lane_160``, seed 2
     - 27 / 19
     - 27 / 18
     - 349 s
   * - ``ttp_lane``, seed 3
     - 29 / 18
     - 28 / 17
     - 315 s
   * - ``ttp_lane_160``, seed 3
     - 29 / 18
     - 28 / 17
     - 339 s
   * - ``ttp_top``, seed 2
     - 27 / 17
     - 27 / 17
     - 473 s
   * - ``ttp_top_160``, seed 2
     - 27 / 17
     - 27 / 17
     - 487 s
   * - ``ttp_top``, seed 3
     - 28 / 17
     - 28 / 17
     - 456 s
   * - ``ttp_top_160``, seed 3
     - 28 / 17
     - 28 / 17
     - 467 s

The lane's seed 3 draw at 133 MHz ended with these lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 315 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: survivor 11 (all): rtl/ttp_sram_1p256x64.sv:15: '~write' stuck at 1, in the logic of u_history.rdata
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

Against mutants-07 (lane seed 2 and 3, top seed 2) and mutants-05 (top seed 3), only lane-s3's control
count moved, from 17 to 18. Its number 105 (``end_seen`` set by a restart) is now caught by the partition
bench's ``window`` run (lanetb-03), so the block bench alone still gives 17.

The 160 MHz draws hold the same mutants as the 133 MHz ones, with the same verdicts, except in top-s3's
control draw. There the 133 MHz draw has ``u_fit.time_valid`` stuck at 0 (``ttp_top_fit.sv`` 335, number
114) and the 160 MHz draw has lane 1's ``sums_stage && record_ok`` inverted (``ttp_lane_history.sv`` 257,
number 96) in its place. Both are caught, and numbers 96 to 113 at 133 MHz are 97 to 114 at 160 MHz.
We did not look for the cause. Mutants-05 saw the same draw numbered differently at the two grades.
Elsewhere only the catching run differs (``gaps`` at 133 MHz and ``lanereset`` at 160 MHz for most of top-s2, for
example). Sign-off set aside lane-s3 9, 10 and 91, top-s2 5 and top-s3 109 (110 at 160 MHz) as
changing only a RAM's idle pins, unused reads or scan mode.

Caught by the partition bench alone
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Draw: number
     - Place and change
     - Run
   * - lane-s2: 98 (control)
     - ``ttp_lane_buffer.sv`` 172, ``lane_down`` dropped from the underflow term
     - ``buffer`` (lanetb-02)
   * - lane-s3: 18
     - ``ttp_lane_regs.sv`` 445, the access branch opens for a pending history read instead of a pending
       template write
     - ``access`` (lanetb-02)
   * - lane-s3: 105 (control)
     - ``ttp_lane_history.sv`` 340, ``end_seen`` set by a restart instead of cleared
     - ``window`` (lanetb-03, S9)

Number 18 misses the load of zero into ``cfg_rdata`` at a template write's acknowledge, which the top
never passes on (mutants-04). Number 98 needs a step in the lane's last cycle as a member after a lane
reset, which mutants-04 found reachable at the top's pins but rare. Number 105 may also be reachable at
the top's pins (see the last section).

Survivors
---------

Numbers are those of the 133 MHz draws, with the 160 MHz number in brackets where it differs. Lane draws
count as reachable when the block bench could show them, at the top's pins.

.. list-table::
   :header-rows: 1
   :widths: 14 40 36 10

   * - Draw: number
     - Place and change
     - Row or reason
     - Reachable
   * - lane-s2: 12, lane-s3: 11, top-s3: 20
     - ``ttp_sram_1p256x64.sv`` 15, the history SRAM's read enable held high during its writes (lane 0 at
       the top)
     - S1
     - no
   * - lane-s2: 15
     - ``ttp_lane_regs.sv`` 416, ``FRAME_INDEX`` bit 10 stuck at 0 in its increment
     - S8, whose reason no longer holds (below)
     - yes
   * - lane-s2: 23
     - ``ttp_lane_history.sv`` 352, ``next_full`` kept at 1 when the due slot takes the next slot's result
     - S4
     - no
   * - top-s2: 105
     - ``ttp_lane_history.sv`` 358, lane 3's ``next_full`` set on the inverted condition
     - S4
     - no
   * - lane-s2: 104
     - ``ttp_lane.sv`` 291, ``run_delayed`` stuck at 1 in the core branch gate's enable
     - S2 at the top's pins (see below for the partition's)
     - no
   * - lane-s3: 104
     - ``ttp_lane_correlator.sv`` 333, the correlator's ``active`` stuck at 1, with the same effect
     - S2, as lane-s2 104
     - no
   * - lane-s3: 96
     - ``ttp_lane_regs.sv`` 452, the settings gate's enable stuck at 1
     - S2
     - no
   * - top-s2: 14
     - ``ttp_reset_sync.sv`` 23, lane 3's ``rst_n_in`` stuck at 1 in the test-mode multiplexer
     - S7
     - no
   * - top-s2: 30
     - ``ttp_lane_correlator.sv`` 183, lane 1's ``s1_last`` without reset
     - S3
     - no
   * - top-s2: 34
     - ``ttp_lane_history.sv`` 173, lane 3's ``old_ready`` without reset
     - S3
     - no
   * - top-s2: 94
     - ``ttp_top_step.sv`` 110, lane 3's ``credit_seen`` without reset
     - S3
     - no
   * - top-s2: 107
     - ``ttp_top_fit.sv`` 223, ``s2_negative`` loaded with stage 1 empty
     - S6
     - no
   * - top-s3: 1
     - ``ttp_lane_capture.sv`` 117, lane 1's ``accept_late`` inverted in ``pointer_clear``
     - S6
     - no
   * - top-s3: 98 (99)
     - ``ttp_lane_history.sv`` 383, lane 2's ``fit_sum_early`` loaded whenever the due slot holds a valid
       result
     - S5
     - no
   * - top-s3: 102 (103)
     - ``ttp_lane_history.sv`` 228, lane 2's ``edge_seen`` loaded on the inverted ``peak_ready``
     - S5
     - no
   * - top-s3: 105 (106)
     - ``ttp_lane_history.sv`` 383, lane 2's ``fit_position`` loaded on the inverted presentation
       condition
     - S5
     - no

Where the RTL has changed since the rows were written, we checked the reasons again:

* S1. The record's halves now land in ``record_low`` and ``old_high``. Both load only in the cycle after
  a read (``old_ready`` after the window's end, ``fetch_history`` after a port read), and the frame
  writes its record at ``sums_stage``, inside the update's span, where the port's history read waits.
* S2 at the settings gate. Every register on ``settings_clk``, the buffer's lost-word pipeline included,
  loads only under a term of ``settings_load`` or takes back its own value.
* S3 for ``s1_last``. As the history's ``window_end`` it holds the core branch clock on through a core
  reset, so it loads the cleared ``window_last`` at the reset's first edge.
* S5. The top's ``ctl_run`` stays high from a captured frame step to its capture, so the core branch clock
  runs throughout. The due slot is filled by the hand-off at the mark or by a late commit, which by our
  count comes 9 cycles after ``adv_frame`` at the latest. The presentation follows at 16, so the early
  loads have taken the final value at least five edges before it.

``FRAME_INDEX`` bit 10 in a shorter run
---------------------------------------

S8 puts lane-s2 15 out of the bench's reach because 1,025 recorded frames of 512 words take about
4.2 ms of simulated time. No rule makes frames that long. ``FRAME_WORDS`` only bounds ``PREDICT``, and
the interface specification allows frames shorter than the fit. At the lowest ``PREDICT`` (34) with a
two-coefficient template the window is words 16 to 18 after the mark, so a frame of about 20 words still
correlates, records and commits before the next window opens. We count 1,025 such frames as about
20,500 words, or 0.16 ms of simulated time. At the block bench's recent rate of 160 to 310 us of
simulated time a second, that is 0.5 to 1 s. So the mutant is reachable within the bench's time. A case
in a later release would run one lane on short frames with a stable pulse until ``FRAME_INDEX`` passes
1,025, then read it (the mutant reads 1 for 1,025). We have not checked how well the bench's source and
model handle frames this short.

The core branch gate at the partition's pins
--------------------------------------------

Lane-s2 104 and lane-s3 104 keep the core branch clock running. S2's reason holds at the top's pins. The
extra edges also let the result slots see a join while the lane is stopped, and every such effect is
cleared by the restart at the next rise of ``ctl_run`` before a frame can use it. At the partition's
pins one effect is visible before that restart.

Let ``ctl_run`` fall just after the ``adv_frame`` of a mark that ends a complete window whose update has
already committed, so that the mark hands the result to the due slot. The RTL's core branch clock stops
once ``run_delayed`` has fallen, and it opens again only for the presentation 16 cycles after
``adv_frame``. If ``adv_member`` then falls and rises again in that gap, by the 13th cycle, the RTL's
slots miss the restart and the RTL presents ``fit_valid`` = 1 with the frame's result. The mutants see the
restart and present ``fit_valid`` = 0.

The interface specification's join rule (section "Averaging") says that such a join gives ``fit_valid``
= 0, and it does not limit the rule to a running lane. By our reading, then, the RTL departs from the
rule's wording in this case, and the mutants follow it. The top never fits the frame that ends at its
stopping step, so the chip does not see it. We did not simulate the case, wrote no test, and left the
RTL alone. The wording had to be settled first. A scratch copy of the partition bench's join case with
``ctl_run`` low from the 2nd cycle after ``adv_frame`` then showed, at 7.518 ns, a join by the 7th cycle
dropping the result and a later one leaving it presented. The interface specification now limits the
join rule to a lane whose ``ctl_run`` stays high and says that with ``ctl_run`` low a join before the
presentation may drop the result or leave it, so this case cannot catch the two mutants.

``end_seen`` set by a restart, at the top's pins
------------------------------------------------

Lane-s3 105 is caught by the partition bench alone. S9 takes it as out of the top's reach because the
top cannot restart ``ctl_run`` within 12 cycles of a mark. The top can join that fast, though, and a
join is a restart too. If the join's restart reaches the lane before the commit of a window that ended
just before the mark, the mutant sets ``end_seen``, and the commit moves the result to the due slot.
The lane then presents it, and the top fits a lane that the specification's join rule leaves out, so
``LOCAL_TIME_LO`` differs. The RTL puts the result in the next slot and presents ``fit_valid`` = 0.

The margin is small by our count. With the window's last word directly before the mark word, the commit
comes 9 cycles after ``adv_frame``. By the count in mutants-08, a join whose first write is requested 3
cycles after the step that reads the mark, which is the earliest that still leaves after the frame step,
reaches the lane about 8 cycles after ``adv_frame``. The ``lanereset`` run's join case came after these
draws, and we did not check whether it meets this timing or where it puts lane 0's window. A case in a later
release would put the window on the frame's last words and sweep the first write over the earliest
cycles. If no cycle reaches
the lane before the commit, the mutant is out of reach at the top's pins, and S9's reason holds.

Not done
--------

Nothing was simulated for this record but the scratch run above, and no test was written. The reasons above come from reading the
RTL, the interface specification and the earlier records. The last two sections in particular rest on
cycle counts that no run has confirmed. We did not run the standard draws or other seeds, the draws at
the period between the grades, or the partition bench's cases inside the top's draws.
