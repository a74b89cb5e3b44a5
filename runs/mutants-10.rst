mutants-10: the six-lag derivative's mutant draws and their survivors
=====================================================================

Sign-off's mutant check ran on the six-lag derivative (``ttp_lane_lags6`` and ``ttp_top_lags6``, the same
RTL built with ``LAGS`` = 6) with the standard draw, ``--seed 2`` and ``--seed 3``. Every draw meets both
bars (26 of 30 over all modules and 14 of 20 in control logic) at both levels, with the block bench alone
too, which is what counts at a release. We read each survivor at its place in ``rtl/`` and mapped it to a
row of the design review. One was reachable at the top's pins. It got a case in the block bench, which
catches it, and the other survivors have a reason each. No RTL was changed.

Runs
----

From the project's root, with an output folder of its own for each run::

   signoff run signoff/CONFIG.toml --only design,mutants [--seed N] -j 4 --out build/mut/CONFIG[-sN]

The draws ran first on commit 87ee91a, the merged bench of this release. Top-s2 then caught 26 of 30, on the
bar, and its number 28 was reachable (below). Commit 11e7498 adds a case for it, and all six draws ran
again on that commit. Each ended SIGNOFF PARTIAL with its design and mutant checks passed. Counts are
mutants caught, without those proved equivalent or set aside. The block bench alone leaves out those that
``mutants.csv`` credits to the partition bench (``ttp_lane_tb.test=NAME``).

.. list-table::
   :header-rows: 1

   * - Draw (commit 11e7498)
     - Caught, all / control
     - Block bench alone
     - Survivors
     - Run time
   * - ``ttp_lane_lags6``, standard
     - 28 / 19
     - 28 / 19
     - 13, 15, 99
     - 285 s
   * - ``ttp_lane_lags6``, seed 2
     - 28 / 19
     - 28 / 18
     - 12, 24, 104
     - 362 s
   * - ``ttp_lane_lags6``, seed 3
     - 28 / 18
     - 27 / 17
     - 11, 20, 96, 104
     - 371 s
   * - ``ttp_top_lags6``, standard
     - 28 / 19
     - 28 / 19
     - 4, 15, 105
     - 466 s
   * - ``ttp_top_lags6``, seed 2
     - 27 / 17
     - 27 / 17
     - 14, 30, 34, 94, 105, 107
     - 580 s
   * - ``ttp_top_lags6``, seed 3
     - 27 / 17
     - 27 / 17
     - 1, 20, 23, 98, 102, 105
     - 612 s

On commit 87ee91a the same draws gave the same verdicts but for top-s2 number 28, which survived there (26 /
17). The partition bench caught lane-s2 98 (``buffer``, the underflow term) and lane-s3 18 (``access``) and
105 (``window``, ``end_seen`` set by a restart), as at four lags in mutants-09. Sign-off set aside top-s2 5,
lane-s3 9, 10 and 91 and top-s3 109 as changing only a RAM's idle pins, unused reads or scan mode.

The top's seed 2 draw is the tightest. Its six survivors are release 1.7's survivors of the four-lag draw
with the same seed (mutants-09), under the same numbers, and the six-lag draw held one more mutant that a
test can reach. The top's standard draw catches number 17 (lane 2's history record bit 62
stuck at 0), which survives at four lags, in the ``template`` run.

A peak above 2^16
-----------------

Top-s2 number 28 drops bit 16 of the second pair's winner (lags 2 and 3) where the peak search compares
the tree's first two pairs, in lane 1 (``ttp_lane_peak.sv`` 82). The comparison then takes lags 0 and 1
whenever the second pair's value has bit 16 set and lies less than 2^16 above theirs. At four lags the
``template`` run's negative peak at the last lag tests this comparison, since lag 3 is in the second pair
and its small negative value has bit 16 set, and a copy with the fault fails there (lane 1's ``PREDICT`` at
7.518 ns). At six lags that peak moves to lag 5 in the tree's right half, and no run made a second-pair
peak with bit 16 set in lane 1. A copy of the RTL with the fault
(``bad-half-bit16``, every lane) passed ``template`` at 7.518 ns on commit 87ee91a and failed it at 6.25 ns
only in the template sweep, through lane 2.

.. code-block:: text

   -      if (half_used[2*i+1] && (!half_used[2*i] || $signed(half_value[2*i+1]) > $signed(half_value[2*i]))) begin
   +      if (half_used[2*i+1] && (!half_used[2*i] || $signed(half_value[2*i+1] & ((i == 0) ? ~20'h10000 : ~20'h0)) > $signed(half_value[2*i]))) begin

The ``template`` run's peak case now ends with a second run of two frames. Every lane takes the template
``{66, 0}`` with ``SUM_SHIFT`` 0 and a pulse 0.2 sample after lag 2's sample, so lag 2 peaks at 98,538,
lag 3 follows at 91,410 and lag 1 at 82,698. The bench fails the case unless the peak is at lag 2, between
2^16 and 2^17 and less than 2^16 above lags 0 and 1. Lags 2 and 3 are the second pair at every ``LAGS``
from 4 to 8. The copy now fails ``template`` at 6.25 and 7.518 ns at six lags, and the same fault at four
lags fails too. Every lane's ``CENTRE`` differs, lane 1's included:

.. code-block:: text

   MISMATCH t=320236.728 ns cycle 42596: peak above 2^16 LOCAL_TIME_LO: register 028 read 0069e499, expected 0137308c (mask ffffffff)
   MISMATCH t=320793.060 ns cycle 42670: lane 1 peak above 2^16 CENTRE: register b08 read 00000002, expected 00000102 (mask ffffffff)

The unchanged RTL passes ``template`` with seeds 1 to 3 at 6.25, 6.9 and 7.518 ns at four lags, with seed 1
at 6.25 and 7.518 ns at six and eight lags, and in the simulator at 7.518 ns at four and six lags. The case
adds 8 to 9 us of simulated time to ``template`` (372 to 381 us at 7.518 ns and four lags), about 0.05 s.
Its own check failed on a copy of the bench with a pulse of 700 in place of 1,500:

.. code-block:: text

   MISMATCH t=317169.384 ns cycle 42188: bench: lane 0 frame 77 peaks at lag 2, lag 2 at 46002 and lags 0 and 1 at 38610 at most, where lag 2 must peak from 2^16 to 2^17 - 1 and less than 2^16 above them

The redrawn top-s2 lists number 28 as caught::

   28,all,caught,test=template,"rtl/ttp_lane_peak.sv:82: u_lane1.u_peak.half_value[36] stuck at 0 in '$signed(half_value[2*i+1]) > $signed(half_value[2*i])', in the logic of u_lane1.u_peak.quarter_lag (Yosys's $gt, pin A, bit 16 of 20)"

Survivors
---------

Lane draws count as reachable when the block bench could show them at the top's pins.

.. list-table::
   :header-rows: 1
   :widths: 16 40 30 14

   * - Draw: number
     - Place and change
     - Row or reason
     - Reachable
   * - lane standard: 13
     - ``ttp_lane_history.sv`` 276, ``centre_chosen[3]`` stuck at 0 in ``centre_chosen + 1``
     - O1, read again below
     - no
   * - lane standard: 15
     - ``ttp_lane_history.sv`` 228, the peak-ready condition of the centre choice stuck at 1
     - O2
     - no
   * - lane standard: 99 (control)
     - ``ttp_lane_regs.sv`` 323, ``u_regs.run`` without reset
     - new row (below)
     - no
   * - lane-s2: 12, lane-s3: 11, top-s3: 20
     - ``ttp_sram_1p256x64.sv`` 15, the history SRAM's read enable held high during its writes
     - S1
     - no
   * - lane-s2: 24
     - ``ttp_lane_history.sv`` 352, ``next_full`` kept at 1 when the due slot takes the next slot's result
     - S4
     - no
   * - top-s2: 105
     - ``ttp_lane_history.sv`` 358, lane 3's ``next_full`` set on the inverted condition
     - S4
     - no
   * - lane-s2: 104
     - ``ttp_lane.sv`` 291, ``run_delayed`` stuck at 1 in the core branch gate's enable
     - S2
     - no
   * - lane-s3: 104
     - ``ttp_lane_correlator.sv`` 333, the correlator's ``active`` stuck at 1
     - S2
     - no
   * - lane-s3: 96
     - ``ttp_lane_regs.sv`` 452, the settings gate's enable stuck at 1
     - S2
     - no
   * - lane-s3: 20
     - ``ttp_lane_correlator.sv`` 146, ``frame_predict`` without reset
     - new row (below)
     - no
   * - top standard: 4
     - ``ttp_lane.sv`` 317, the reset term of lane 1's settings gate enable stuck
     - O5
     - no
   * - top standard: 15
     - ``ttp_clock_gate.sv`` 9, lane 0's settings gate with its test pin inverted
     - O5 (mutants-06)
     - no
   * - top standard: 105 (control)
     - ``ttp_lane_regs.sv`` 256, lane 3's ``deliver_template`` without reset
     - R1, caught by the partition bench at the partition
     - no
   * - top-s2: 14
     - ``ttp_reset_sync.sv`` 23, lane 3's ``rst_n_in`` stuck at 1 in the test-mode multiplexer
     - S7
     - no
   * - top-s2: 30, 34, 94 (control)
     - lane 1's ``s1_last``, lane 3's ``old_ready`` and the step's ``credit_seen`` for lane 3 without reset
     - S3
     - no
   * - top-s2: 107 (control)
     - ``ttp_top_fit.sv`` 223, ``s2_negative`` loaded with stage 1 empty
     - S6
     - no
   * - top-s3: 1
     - ``ttp_lane_capture.sv`` 117, lane 1's ``accept_late`` inverted in ``pointer_clear``
     - S6
     - no
   * - top-s3: 23
     - ``ttp_lane_history.sv`` 142, lane 1's ``pick_early`` gives ``0x100`` where no lag matches
     - new row (below)
     - no
   * - top-s3: 98, 102, 105 (control)
     - ``ttp_lane_history.sv`` 383 and 228, lane 2's ``fit_sum_early``, ``edge_seen`` and ``fit_position``
       loaded on a held or inverted condition
     - S5
     - no

The reasons of the existing rows hold at six lags as they stand. None of them depends on ``LAGS`` but O1, O2
and O6. O2 rests on the next window ending 19 cycles or more after a peak. A frame that holds a window is no
shorter at six lags than at four (20 words in the ``frames`` run's case past 1,024 frames at both), and the
block takes at most one step a cycle, so windows still end 20 cycles or more apart.

Rows O1 and O6 at six lags
--------------------------

Both rows say that four lags never set the logic, because the chosen centre is at most 2. The chosen
centre is a peak lag that is not an edge or a centre that tracking committed, which is never an edge
either, so it is at most ``LAGS`` - 2. It is 4 at six lags and 6 at eight.

* O1 (``centre_chosen[3]`` stuck at 0, lane standard 13 here). Bit 3 is still never set, since the centre
  stays below 8 at every ``LAGS`` up to 8. The row stands.
* O6 (bit 62 of a top history record stuck at 0, which is bit 2 of the record's centre). A centre of 4
  sets it at six lags. The same mutant is number 17 of the six-lag top's standard draw, and ``template``
  catches it. The row now stands at four lags only.

Reasons for the new survivors
-----------------------------

* Lane-s3 20, ``frame_predict`` without reset. The correlator loads it at the first word of every window,
  and only that window's commit reads it, for ``fit_position``. A core reset leaves no update pending, so
  no commit follows a reset before the next window has loaded it.
* Top-s3 23, the default of ``pick`` for ``pick_early``. ``pick_early`` reads lag ``centre_pick - 1`` and
  matches no lag only with a centre of 0. A centre of 0 is picked only in a frame that is skipped on an
  edge peak (the count is zero and the peak is at an edge), and such a frame neither writes its record nor
  adds it to the sums.
* Lane standard 99, ``u_regs.run`` without reset. It survived the four-lag standard draw as well
  (signoff-12). At the top's pins ``ctl_run`` is low during every core reset, and the control gate is open
  while the reset is low, so ``run`` loads 0 at each of the reset's edges. At the partition's pins, with
  ``ctl_run`` high through a reset, the mutant raises ``restart`` one cycle earlier, in the first cycle
  after the reset, where every register that it clears still holds its reset value. The correlator is
  enabled at the same edge in both, since it also waits for ``member_delayed``.

Not done
--------

The draws at the period between the grades and the four-lag draws with seeds 2 and 3 were not run on
these commits. The reasons above come from reading the RTL, and nothing but the new case and its copy was
simulated for them. Only ``template`` ran on the copy at six lags, at seed 1.
