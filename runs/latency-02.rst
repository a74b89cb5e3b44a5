latency-02: the lane latency figure as an upper bound
=====================================================

Release 1.7's lane latency figure counted core edges from the first edge at or after the capture of the
crediting word. It left out the part of a cycle before that edge and the metastable synchronizer cycle
that the design specification's count holds, so it read up to two cycles under the latency in silicon
(design review N1). A copy with two more stages before the correlator input would have read 10 and passed.

The interface specification now defines the lane latency once (Elastic buffer and common step, Lane
latency): from the crediting word's capture at the pins to the load at the correlator input, rounded up to
whole core cycles, plus one metastable cycle. The bench's ``FIGURE lane_latency_cycles`` and the probe of
latency-01 both follow it (commits 61b4713 and 971e81c). The step bounds of latency-01 are kept. Every run
below was made on the bench, probe and scripts of commit c4c046f, with release 1.7's RTL.

Changes on the way
------------------

The first six-lag runs showed the aim of latency-01 reading two cycles high. In ``workload`` with seeds 5
and 7, a frame with 3 lanes with a result was aimed one cycle low, and its step stayed known to 3 cycles,
since 3-lane frames are too rare to pin their steering and ``LOCAL_TIME_LO`` delays. The figure read 11
against a probe of 9. A frame now aims low only where its lane count, foreseen from the lane models, makes
up at least half of the recent frames or already has one of those delays pinned (commit 550efa7). Aiming
low only where a delay was pinned raised the fit and steering figures of seed 5 to 76 and 95, so the
common lane count keeps aiming low from the start.

``latency`` saw only the lane spread that the seed's random phases gave, so it never reached the count's
worst case, where the last lane captures each word almost a lane cycle after the first. It now holds back
the lane clock with the latest phase before the sources start, until the lanes capture each word 7.9 ns
apart, and sweeps as before (commit c4c046f). The other ten runs do not call any of the changed code, and
their logs with seed 1 at 7.518 ns are identical to those of release 1.7's bench, line for line, apart
from Verilator's own closing report.

Results
-------

``make -f flow/latency.mk latency-probe LATENCY_JOBS=2`` ran the 48 runs of four lags in Verilator as
sign-off builds it, with the probe bound in. ``scripts/latency_compare.py`` passed every log: in every
frame the probe's step lies inside the bench's bounds, the bound is the probe's latency or one above it,
and the probe's longest time plus the metastable cycle stays within the count. The bench's figure equals
the probe's in all 48 cells. Each cell gives ``workload`` / ``latency``:

.. list-table::
   :header-rows: 1

   * - Seed
     - 6.25 ns
     - 6.9 ns
     - 7.518 ns
   * - 1
     - 9 / 10
     - 9 / 10
     - 9 / 10
   * - 2
     - 9 / 10
     - 9 / 10
     - 9 / 10
   * - 3
     - 10 / 10
     - 9 / 10
     - 9 / 10
   * - 4
     - 10 / 10
     - 9 / 10
     - 9 / 10
   * - 5
     - 9 / 10
     - 9 / 10
     - 9 / 10
   * - 6
     - 10 / 10
     - 9 / 10
     - 9 / 10
   * - 7
     - 9 / 10
     - 9 / 10
     - 9 / 10
   * - 8
     - 10 / 10
     - 10 / 10
     - 9 / 10
   * - Probe's longest time plus one cycle, ``latency``
     - 9.54
     - 9.30
     - 9.11
   * - Design specification's count
     - 9.56
     - 9.32
     - 9.13

No reading is over 10, so there is no miss. Of the 8,136 counted frames, 8,114 have a bound equal to the
probe's latency and 22 one cycle above it. ``latency`` now reaches the count to within 0.02 cycles at each
period, 0.1 ns of lane spread and the 0.1 ns phase steps short of it, so the figure of 10 is the count
rounded up.

With the six-lag package (``LATENCY_PKG=rtl/lags6/ttp_lane_pkg.sv``) at 7.518 ns, every seed read 9 / 10,
equal to the probe, and 2,709 of 2,712 frames were exact. The longest probe times were 8.85 and 9.11
cycles. With a copy of the package at eight lags, seeds 1 and 8 at 6.25 and 7.518 ns read the same as at
four lags.

The same 48 runs in the team's simulator, with the probe, gave the same cells but one. With seed 3 at
7.518 ns, ``workload`` read 10 against a probe of 9. Frames 7 and 8 had no steering word and came before
the ``LOCAL_TIME_LO`` delay was known, and the aim was still raised by the run's first probed step, so both
steps stayed known to 3 cycles and their bounds read two above the probe. The comparison fails that log::

   workload-3-7.518.log: figure 10 probe 9 frames 39 at probe 37 probe time 8.70 count 9.13 FAIL frame 7: bound 10, probe 8; frame 8: bound 10, probe 8

At six lags the simulator's 16 runs passed it. Built as sign-off builds it, without the probe, the bench
printed ``workload`` 9 and ``latency`` 10 with seed 1 at both grades at four lags and at 7.518 ns at six
lags, and the simulator printed the same. Sign-off's bench check passed at both grades::

   signoff run signoff/ttp_lane.toml --only design,bench --out build/so-bench
   PASS  bench        16 of 16 items passed, 19 s
   figures: bench_fit_cycles=75 bench_steer_latency_cycles=94 bench_lane_latency_cycles=9 bench_dropped_samples=0
   signoff run signoff/ttp_lane_160.toml --only design,bench --out build/so-bench-160
   PASS  bench        16 of 16 items passed, 23 s

Both reports give ``bench_max_lane_latency_cycles`` = 10, the top's goal of at most 10.

Damaged copies
--------------

The copies of latency-01 were made again outside the repository, with one and with three more register
stages between the buffer's read data and the correlator input register, and ``adv_frame`` moved with the
word. Seed 8, ``workload`` / ``latency``, with the bench's figure equal to the probe's in every cell:

.. list-table::
   :header-rows: 1

   * - RTL
     - 6.25 ns
     - 6.9 ns
     - 7.518 ns
   * - unchanged
     - 10 / 10
     - 10 / 10
     - 9 / 10
   * - one more stage
     - 11 / 11
     - 11 / 11
     - 10 / 11
   * - three more stages
     - 13 / 13
     - 13 / 13
     - 12 / 13

The one-stage copy's ``latency`` run also read 11 with seeds 1 to 7 at 7.518 ns, and the sign-off build
printed ``FIGURE lane_latency_cycles 11`` for it with seed 1 at both grades. The comparison fails every log
of both copies, for example::

   latency-8-7.518.log: figure 11 probe 11 frames 300 at probe 300 probe time 10.11 count 9.13 FAIL MISS: figure 11 above the limit of 10; probe time 10.11 cycles above the count of 9.13

The bench itself does not judge the limit, and sign-off was not run on the copies. The comparison also
failed on a log with one frame's bound lowered by a cycle, on one with a probe line whose latency did not
follow its time, and on one without the period line.

Bench time
----------

The machine carried a load of about 14. Each figure is the least of three rounds, seed 1, in CPU seconds,
with release 1.7's bench and the new one side by side:

.. list-table::
   :header-rows: 1

   * - Run
     - 7.518 ns, before
     - 7.518 ns, after
     - 6.25 ns, before
     - 6.25 ns, after
     - 7.518 ns six lags, before
     - 7.518 ns six lags, after
   * - ``workload``
     - 0.98
     - 0.95
     - 1.02
     - 1.02
     - 0.95
     - 0.96
   * - ``latency``
     - 6.79
     - 6.71
     - 7.33
     - 7.51
     - 6.96
     - 6.58

One round of all twelve runs at 7.518 ns took 42.4 s before and 42.8 s after. The change costs nothing
that this load lets us measure.

Not checked
-----------

``workload`` keeps the seed's random lane phases, so only ``latency`` reaches the worst lane spread. The
step bounds still rest on steering and ``LOCAL_TIME_LO`` delays that are constant for each lane count, as
in latency-01, and early frames without a steering word can be bounded two cycles high, as the simulator
showed once. The damaged copies ran with seed 8, and the one-stage copy's ``latency`` run with seeds 1 to
8 at 7.518 ns. The damaged copies of bench-03, lanetb-03 and rtl-assert-01 were not run again, since they
fail in runs whose code and logs did not change. Gate-level netlists were not run, and sign-off's goal
check of the top, which needs the layouts, was not run.
