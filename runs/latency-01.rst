latency-01: the lane latency figure to the cycle
===============================================

The lane latency figure counts core cycles from the first core edge at or after the capture, at the lane
pins, of the word that credits a frame mark, to the edge that loads the mark's word into the correlator
input register. The bench sees neither end of a step at the ports, so it places the frame step S (the
``adv_step`` that reads the mark) from register reads and takes S + 2 as the load. Release 1.6's bench
read ``FRAME_NUMBER`` back to back across the step, with random idle cycles between reads, and took the
late end of the bracket for every frame without a steering word of its own. With seed 8 at 6.25 ns the
``workload`` run read 11 against the limit of 10, where the probe below saw 8 (design review T6).

Method
------

A ``FRAME_NUMBER`` read acknowledged in cycle c shows the new number exactly when S <= c - 6, since the
mark reaches ``adv_frame`` at S + 3, the top's input register at S + 4 and ``FRAME_NUMBER`` at S + 5.
Top register reads without idle cycles are acknowledged every 3 cycles, so the reads alone leave S
somewhere in 3 cycles. Two more events are tied to S:

* the frame's own steering word, at S + F, where the loop already held the frame's record, and
* the first ``LOCAL_TIME_LO`` read that shows the frame's local time, acknowledged at S + D.

F and D depend only on the number of lanes with a result, unless a loop update holds the shared
multiplier and delays the fit. Every update ends in a steering word, so a frame with another steering
word within 150 cycles of its reads is treated as possibly late. The bench does not know F or D. It
narrows them together with the steps: each clean frame bounds them from both sides by its own bracket,
a late one from above only, and they bound each step in turn. If a constant F and D leave some step no
cycle at all, the bench says so and keeps the ``FRAME_NUMBER`` brackets.

The reads are placed rather than left to chance. Once the pins have credited the mark, the reads are
started so that one is acknowledged at S + 6 for the step that would give the latency aimed at (the
largest of the last 40 steps, each taken at the middle of its bounds). The ``LOCAL_TIME_LO`` reads are
then placed, with the smallest D allowed so far, to test the cycle next to that read. Together the two
settle any latency within a cycle of the aim. Every other frame whose record is already queued aims one
cycle lower, so that the steps lie at either end of their brackets and F and D are found from both sides.

The figure takes the latest S that the ports allow, so it is a true upper bound whenever F and D are
constant. It exceeds the true latency only where a step stays known to 2 or 3 cycles. That happens in a
frame whose lane count is too rare in the run to pin its own F and D (2 or 3 lanes with a result, in
``workload``), and there the bound can be one cycle high. The first step probed after ``CTRL.run`` is
set closes no frame and gives neither event, so ``workload`` counts from the second one, as ``latency``
already did after each start.

Two faults of the bench itself showed up on the way. In Verilator, ``now_ps()`` comes out truncated to
whole nanoseconds (a ``$realtime`` first stored in a real variable keeps its picoseconds), which put about
one capture in eight before the core edge that follows it and read one cycle high. The lane figure now times each lane
clock's next falling edge exactly and corrects the credit's capture time from it. Also,
``shift_lane_phases`` loses a lane's stretch when it is called during that lane's high phase, and that
lane then falls behind the others. With the probe's longer reads, ``latency`` called it later in the
frame and the lanes drifted apart until the probe saw 14. ``test_latency`` now stretches each lane clock
after its own falling edge.

Results
-------

Each run was made with the probe bound in (``make -f flow/latency.mk latency-probe``), 48 runs four at a
time. The probe column is the worst latency that the probe saw in the frames the bench counts. In every
frame of every run the probe's step lies inside the bench's bounds, and the bench's bound is at least
the probe's latency and at most one cycle above it (``scripts/latency_compare.py``). Of the 8,136
counted frames, 8,127 are exact. Each cell gives ``workload`` / ``latency``.

.. list-table::
   :header-rows: 1

   * - Seed
     - 6.25 ns, bench
     - 6.25 ns, probe
     - 6.9 ns, bench
     - 6.9 ns, probe
     - 7.518 ns, bench
     - 7.518 ns, probe
   * - 1
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
   * - 2
     - 7 / 8
     - 7 / 8
     - 7 / 8
     - 7 / 8
     - 7 / 8
     - 7 / 8
   * - 3
     - 8 / 7
     - 8 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
   * - 4
     - 8 / 8
     - 8 / 8
     - 7 / 8
     - 7 / 8
     - 8 / 7
     - 7 / 7
   * - 5
     - 7 / 8
     - 7 / 8
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
   * - 6
     - 8 / 8
     - 8 / 8
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
   * - 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
     - 7 / 7
   * - 8
     - 8 / 7
     - 8 / 7
     - 8 / 7
     - 8 / 7
     - 8 / 7
     - 7 / 7

The design specification's worst case over the lane clock's phase is 7 core and 2 lane cycles: 9.56
cycles at 6.25 ns, 9.32 at 6.9 ns and 9.13 at 7.518 ns. Every bench figure and every probe value lies
below it. The two cells where the bench reads one above the probe (seeds 4 and 8 at 7.518 ns) come from
frames with 3 and 2 lanes with a result, as described above. Counting every mark, also those the bench
leaves out after each start and alignment, the probe's worst was 7 in 36 runs and 8 in 12.

The same bench as sign-off builds it, without the probe, printed the same figures for seed 1 at 7.518
and 6.25 ns, and the
team's simulator printed 8 and 7 for ``workload`` and ``latency`` with seed 8 at 6.25 ns, as Verilator
did. Sign-off's bench check passed at both grades::

   signoff run signoff/ttp_lane.toml --only design,bench --out build/so-bench
   PASS  bench        16 of 16 items passed, 26 s
   figures: bench_fit_cycles=75 bench_steer_latency_cycles=94 bench_lane_latency_cycles=7 bench_dropped_samples=0
   signoff run signoff/ttp_lane_160.toml --only design,bench --out build/so-bench-160
   PASS  bench        16 of 16 items passed, 23 s
   figures: bench_fit_cycles=75 bench_steer_latency_cycles=94 bench_lane_latency_cycles=7 bench_dropped_samples=0

The fit and steering figures are unchanged (75 and 94).

Damaged copies
--------------

Two copies of ``rtl/`` were made outside the repository, with one and with three more register stages
between the buffer's read data and the correlator input register in ``ttp_lane_buffer``. The step's
delay line and the read data pass through the same number of extra registers, so ``adv_frame`` moves
with the word::

   -      step_d1   <= step & ~lane_down;
   +      step_d1   <= step_late[0];
   -    word[24] <= read_data[24];
   +    word[24] <= read_late[0][24];
   -    word[23:0] <= read_data[23:0];
   +    word[23:0] <= read_late[0][23:0];

plus the registers ``step_late`` and ``read_late`` that feed them. Seed 8:

.. list-table::
   :header-rows: 1

   * - RTL
     - 6.25 ns, bench
     - 6.25 ns, probe
     - 7.518 ns, bench
     - 7.518 ns, probe
   * - unchanged
     - 8 / 7
     - 8 / 7
     - 8 / 7
     - 7 / 7
   * - one more stage
     - 9 / 8
     - 9 / 8
     - 9 / 8
     - 8 / 8
   * - three more stages
     - 11 / 10
     - 11 / 10
     - 11 / 10
     - 10 / 10

One stage raises every figure by one. With three, ``workload`` prints ``FIGURE lane_latency_cycles 11``
at both periods, above the limit of 10 that sign-off compares. The bench itself does not judge the
limit, and sign-off was not run on the damaged copies, since it builds the repository's RTL. The
comparison script was fed a log with one frame's bound lowered by one cycle and refused it::

   build/compare-bad/latency-8-6.25.log: figure 7 probe 7 frames 300 exact 299 FAIL frame 40: bound 6, probe 7

Bench time
----------

The machine carried a load of 7 to 12 throughout, so the times below are the least of three runs of each
binary, seed 1, side by side, in CPU seconds. They are about twice what an idle machine gives, and runs
that this change does not touch moved by up to 2 s between the two binaries.

.. list-table::
   :header-rows: 1

   * - Run
     - 7.518 ns, before
     - 7.518 ns, after
     - 6.25 ns, before
     - 6.25 ns, after
   * - ``workload``
     - 1.49
     - 1.10
     - 1.16
     - 1.38
   * - ``latency``
     - 8.33
     - 7.64
     - 7.99
     - 8.53
   * - all twelve
     - 47.3
     - 47.3
     - 49.0
     - 48.5

Within that noise the change costs nothing measurable. Sign-off's own runs above took 31.6 s of
simulation at 7.518 ns and 29.3 s at 6.25 ns on the loaded machine. The whole bench was not timed on an
idle machine.

Not checked
-----------

A loop update that holds the multiplier without a steering word within 150 cycles would go unseen, and
so would a fit whose time depends on anything other than the lane count. The figure would then rest on
a wrong F or D, and only the consistency check and the probe stand against it. The probe ran only in
Verilator. The damaged copies ran with seed 8 only, and the gate-level netlists were not run.
