release-1.8: the four-lag design with release 1.8's testbench and the six-lag derivative, from a clean clone
============================================================================================================

Release 1.8 is commit 6d759b0. Its four-lag RTL is release 1.7's, and its netlists and layouts are release
1.7's byte for byte; the testbench answers design review N1 to N5 and the open rows of release 1.7
(bench-04, latency-02, lanetb-04, lags-02), and the six-lag derivative is the same RTL with the lane
package of ``rtl/lags6`` in outlines of its own (lags6-01, lags6-02). The commits after f465da1, on which
the CI gate ran (ci-12), change only documents and records.

The commit was cloned afresh beside the specification's locked files, with an empty ``build/``, and run
on the 15-core machine with 8 threads for every sign-off run, in this order:

1. ``make signoff-lags6 SIGNOFF_ARGS=--record``: the derivative's layout, its two sign-off runs and its
   own checks.
2. ``make signoff SIGNOFF_ARGS=--record``: the four-lag layout, its four sign-off runs, its own checks at
   both grades and the comparison with release 1.7's hashes.
3. Once step 2's four sign-off runs had ended, beside its own checks: ``make handoff-lags6``, then
   ``signoff run signoff/NAME.toml --release`` for ``ttp_lane_lags6`` and ``ttp_top_lags6``. These read
   and write only the derivative's build and sign-off folders, which step 2 does not read.
4. After step 2: ``make handoff``, then ``signoff run signoff/NAME.toml --release`` for ``ttp_lane``,
   ``ttp_top``, ``ttp_lane_160`` and ``ttp_top_160``.

Only one sign-off run ran at a time. The record steps wrote the figures of the six configurations into
``runs/signoff.csv``, which is committed after the run.

The steps, with their results and times (wall clock; the derivative's ``--release`` runs and hand-off
overlapped ``make signoff``'s own checks):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff-lags6``: the derivative's layout at 7.518 ns, its two sign-off runs, its own checks
     - SIGNOFF PASS for both configurations; ``signoff: 15 passed, 0 failed``
     - 82 min 46 s
   * - ``make signoff``: the four-lag layout at 6.25 ns, the four sign-off runs, the own checks at both
       grades, the hashes of release 1.7
     - SIGNOFF PASS for all four configurations; ``signoff: 22 passed, 0 failed``
     - 118 min 22 s
   * - ``make handoff-lags6``
     - the derivative's two levels collected with plain SDC at 133 MHz; every figure within 5 ps of the
       sign-off SDC (0.1 ps at most)
     - 1 min 11 s
   * - ``signoff run signoff/ttp_lane_lags6.toml --release``
     - SIGNOFF PASS, 30 checks, ``lock``, ``mutants`` (block bench alone, 28 of 30 and 19 of 20) and
       ``record`` included
     - 11 min 41 s
   * - ``signoff run signoff/ttp_top_lags6.toml --release``
     - SIGNOFF PASS, 31 checks, ``mutants`` (28 of 30, 19 of 20) and ``levels`` (on the partition's
       release run) included
     - 14 min 40 s
   * - ``make handoff``
     - both levels collected with plain SDC of both grades, every figure within 5 ps of the sign-off SDC
       of its grade (0.1 ps at most)
     - 1 min 35 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 30 checks, ``lock``, ``mutants`` (block bench alone, 28 of 30 and 19 of 20) and
       ``record`` included
     - 9 min 19 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 31 checks, ``mutants`` (27 of 30, 19 of 20) and ``levels`` included
     - 13 min 57 s
   * - ``signoff run signoff/ttp_lane_160.toml --release``
     - SIGNOFF PASS, the same checks and figures at 6.25 ns
     - 9 min 53 s
   * - ``signoff run signoff/ttp_top_160.toml --release``
     - SIGNOFF PASS, the same checks and figures at 6.25 ns
     - 14 min 19 s

The whole run took 4 hours 11 minutes, from 01:32 to 05:43 by the machine's clock.

.. code-block:: text

   SIGNOFF PASS ttp_lane_lags6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_top_lags6: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS partition-bench-gates (151 s)
   idle_ratio_pct slow 9.8
   idle_ratio_pct typ 9.5
   idle_ratio_pct fast 9.5
   signoff: 15 passed, 0 failed                                                 (make signoff-lags6)
   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_lane_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ttp_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS partition-bench-gates (163 s)
   idle_ratio_pct slow 11.4   (11.5 at 160 MHz)
   idle_ratio_pct typ 11.1    (11.1)
   idle_ratio_pct fast 11.1   (11.1)
   PASS  build/lane/synth/ttp_lane.v
   PASS  build/top/synth/ttp_top.v
   PASS  build/lane/final/ttp_lane.def
   PASS  build/top/final/ttp_top.def
   signoff: 22 passed, 0 failed                                                 (make signoff)
   SIGNOFF PASS ttp_lane_lags6: 30 passed; not applicable: frozen, rebuilt, levels, faults  (--release)
   SIGNOFF PASS ttp_top_lags6: 31 passed; not applicable: frozen, rebuilt, faults           (--release)
   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults        (--release)
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults                 (--release)
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults             (--release)

The four-lag design against release 1.7
---------------------------------------

``make check-release-hashes`` in ``make signoff`` found both levels' synthesized netlists and final DEFs
equal to release 1.7's hashes in ``flow/release_hashes.txt`` (and refused a netlist with one cell renamed
and a list with a line cut short), so every layout figure is release 1.7's: slack, clock insertion and
skew, Gray buses, utilization, IR drop, spares and the flow's agreement with sign-off. The rows below are
those that the testbench or the checks can change.

Release 1.7's figures are from release-1.7. In release 1.8 each figure of the four sign-off runs of
``make signoff`` and of the ``--release`` runs is the same, but the simulation time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7, 133 MHz
     - Release 1.7, 160 MHz
     - Release 1.8, 133 MHz
     - Release 1.8, 160 MHz
   * - Sign-off, ``--release``
     - PASS both levels
     - PASS both levels
     - PASS both levels
     - PASS both levels
   * - Lane latency, sign-off's figure (seed 1) and the most over its twelve runs
     - 7 (the old definition)
     - 7 (the old definition)
     - 9, 10 at most
     - 9, 10 at most
   * - Lane latency over seeds 1 to 8 (``workload`` and ``latency``)
     - 7 to 8, within a cycle of the probe (latency-01)
     - 7 to 8
     - 9 to 10, equal to the probe (latency-02)
     - 9 to 10, equal to the probe
   * - Fit, steering latency, lost samples
     - 75 / 94 / 0
     - 75 / 94 / 0
     - 75 / 94 / 0
     - 75 / 94 / 0
   * - Idle / workload power, standard cells, typical corner
     - 7.915 / 72.039 mW
     - 9.532 / 85.972 mW
     - 7.915 / 71.306 mW
     - 9.532 / 85.496 mW
   * - Idle ratio, slow / typical / fast
     - 11.3 / 11.0 / 11.0%
     - 11.4 / 11.1 / 11.1%
     - 11.4 / 11.1 / 11.1%
     - 11.5 / 11.1 / 11.1%
   * - Coverage with the block bench alone, lines / branches, partition and top
     - not in release-1.7's record
     - not in release-1.7's record
     - 100.0 / 98.6%, 100.0 / 98.9%
     - the same
   * - Mutants, standard draw, partition / top (block bench alone)
     - 28 / 19, 27 / 19
     - 28 / 19, 27 / 19
     - 28 / 19, 27 / 19
     - 28 / 19, 27 / 19
   * - Block bench, sign-off's simulation time of the twelve runs, ``make signoff`` (partition / top)
     - 21.7 s / not recorded
     - 27.0 s / not recorded
     - 41.5 / 40.4 s
     - 44.7 / 37.4 s
   * - Block bench, the same in the ``--release`` runs (partition / top)
     - 24.3 / 30.2 s
     - 36.9 / 26.3 s
     - 41.2 / 38.8 s
     - 41.1 / 39.0 s
   * - Partition bench in gate simulation, final netlist from all zeros and all ones
     - 24 of 24
     - (the same runs)
     - 24 of 24
     - (the same runs)
   * - ``make signoff`` steps, time
     - 21 of 21, 77 min
     - (both grades)
     - 22 of 22, 118 min
     - (both grades)

The workload run's activity changed with the new testbench (its history reads are aimed to the cycle,
``frames`` is longer, and ``lanereset`` and ``template`` have new cases), so its power moved by 1.0% at
133 MHz and 0.6% at 160 MHz, and the idle ratio by 0.1 point or none. The idle run is
unchanged, and so is its power. The standard draws are the same mutants as release 1.7's, since the RTL's
expressions are unchanged.

Sign-off's simulation time is the sum of the twelve runs' wall times that each run reports, with its
other checks on the same 8 threads. The new cases made the twelve runs about 3% longer in simulated time
(bench-04), but the sums of this run are 4 to 20 s above release 1.7's. The machine of this run was
slower than the one of lags6-02 throughout: the same derivative's checks took 1,427 against 908 s
(antenna), 1,207 against 945 s (the partition's sign-off) and 401 against 319 s (idle power), so part of
the rise is the machine's; the cause was not analysed further. Sign-off notes each sum over 40 s (``the
runs took 41 s in all; over 40 s makes gatesim and mutants slow``) and passes the check; design review
D3 keeps the figure open.

The derivative against the four-lag design
------------------------------------------

Both designs at 133 MHz (7.518 ns), from this run. Slack is the worst over both modes and the slow and
fast corners with 5% OCV. The derivative's layout figures and those of its own checks equal lags6-01's and
lags6-02's, from the same layout sources in another checkout; lags6-02's sign-off read a lane latency of
10 on an earlier commit of the bench, where this run reads 9 (10 at most over the twelve runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-lag design, 133 MHz
     - Six-lag derivative
   * - Sign-off, ``--release``
     - PASS both levels
     - PASS both levels
   * - Synthesized cells, partition / top
     - 18,864 / 20,626
     - 25,330 / 20,549
   * - Placed cells without fill, partition / top
     - 22,219 / 27,092
     - 29,034 / 25,451
   * - Partition outline, rows, utilization
     - 2,040 x 532.98 um, 139 rows, 52.1%
     - 2,040 x 619.92 um, 162 rows, 51.7% (52% needs 161.10 rows)
   * - Top die
     - 2,520 x 2,233.98 um (5,629,630 um2)
     - 2,520 x 2,581.74 um (6,505,985 um2)
   * - ``core_clk`` setup / hold, partition
     - +1.427 / +0.076 ns
     - +0.757 / +0.080 ns
   * - ``core_clk`` setup / hold, top
     - +1.808 / +0.086 ns
     - +0.900 / +0.064 ns
   * - Flat across the hierarchy, setup / hold
     - +1.516 / +0.068 ns
     - +0.757 / +0.051 ns
   * - Core clock insertion / skew over all levels
     - 1.915 / 0.464 ns
     - 2.348 / 0.553 ns
   * - Lane clock insertion / skew
     - 0.457 / 0.134 ns
     - 0.538 / 0.122 ns
   * - Gray buses, worst delay / spread, slow corner
     - 1.036 / 0.579 ns
     - 0.888 / 0.388 ns
   * - Idle ratio, slow / typical / fast
     - 11.4 / 11.1 / 11.1%
     - 9.8 / 9.5 / 9.5%
   * - Idle / workload power, standard cells, typical corner
     - 7.915 / 71.306 mW
     - 8.075 / 84.858 mW
   * - Static IR drop, partition / top
     - 0.081 / 0.036%
     - 0.075 / 0.055%
   * - Spare reach, partition / top
     - 169.0 / 176.9 um
     - 161.8 / 176.9 um
   * - The flow's worst slack against sign-off's
     - within 0.8 ps
     - within 0.3 ps
   * - Antennas in the top's merged GDS, stricter deck
     - no gate over the ratio
     - no gate over the ratio
   * - Lane latency (sign-off's figure, most over the runs) / steering / fit / lost
     - 9, 10 / 94 / 75 / 0
     - 9, 10 / 94 / 75 / 0
   * - Coverage with the block bench alone, lines / branches, partition and top
     - 100.0 / 98.6%, 100.0 / 98.9%
     - 100.0 / 99.0%, 100.0 / 99.1%
   * - Mutants, standard draw, partition / top (block bench alone)
     - 28 / 19, 27 / 19
     - 28 / 19, 28 / 19
   * - Block bench, sign-off's simulation time, ``make`` runs and ``--release`` runs (partition / top)
     - 41.5 / 40.4 s, 41.2 / 38.8 s
     - 38.1 / 37.5 s, 36.9 / 40.5 s
   * - Partition bench in gate simulation
     - 24 of 24 (both grades)
     - 12 of 12 (7.518 ns)

Both of the derivative's ``--release`` runs shared the machine with the four-lag own checks: the antenna
check of the merged top on four threads, then the scan, unknown-output and gate-level partition bench
checks and the start of the idle power runs.

The hashes of the derivative's files from this run, for the next release to compare with (SHA-256, first
16 digits):

.. code-block:: text

   cd9328d96805a0c8  build/lags6/lane/synth/ttp_lane.v
   a1b3c26db0c4babb  build/lags6/top/synth/ttp_top.v
   c6d703ad280bdd67  build/lags6/lane/final/ttp_lane.def
   57886ae415c2df7b  build/lags6/top/final/ttp_top.def

The hand-off manifests' hashes of the abstracts, netlists and Liberty views of both designs (SHA-256, first
16 digits), for the next release to compare with; the GDS and parasitic files hold their date:

.. code-block:: text

   d8418220528bb47b  build/handoff/lane/ttp_lane.lef
   115090b677971f0e  build/handoff/lane/ttp_lane.v
   268c3b26f6b2419f  build/handoff/lane/ttp_lane_fast.lib
   5991b43f7083df07  build/handoff/lane/ttp_lane_slow.lib
   39e7639b3197d324  build/handoff/lane/ttp_lane_typ.lib
   d5dc1eba0fccfc59  build/handoff/top/ttp_top.lef
   b12e552091759ee3  build/handoff/top/ttp_top.v
   d150a45c15652912  build/handoff/top/ttp_top_fast.lib
   ce835642849d086a  build/handoff/top/ttp_top_slow.lib
   fa5fce4f633a0ce3  build/handoff/top/ttp_top_typ.lib
   e2169276270eb453  build/lags6/handoff/lane/ttp_lane.lef
   d23313896b1806b7  build/lags6/handoff/lane/ttp_lane.v
   af73ca1803c435fe  build/lags6/handoff/lane/ttp_lane_fast.lib
   4e34cb6524fab31a  build/lags6/handoff/lane/ttp_lane_slow.lib
   de588a689080d30e  build/lags6/handoff/lane/ttp_lane_typ.lib
   6c55e60cffb22370  build/lags6/handoff/top/ttp_top.lef
   b701470d44521c78  build/lags6/handoff/top/ttp_top.v
   4538831267793cf3  build/lags6/handoff/top/ttp_top_fast.lib
   402d467740e4ab91  build/lags6/handoff/top/ttp_top_slow.lib
   1af0a1cf57e8e201  build/lags6/handoff/top/ttp_top_typ.lib

Not done
--------

After the release run, with nothing else running, ``signoff run signoff/NAME.toml --only design,bench
-j 8`` with its own ``--out`` read the block bench's sum at 40.7 s for ``ttp_top_lags6`` and 39.1 s for
``ttp_top`` in the same clone, against 28.8 to 35.2 s and 29.0 to 33.1 s on the machine of lags6-02. The
sum is over the 40 s that sign-off's guide sets on this machine even alone, and design review D3 stays
open. Each run's time equals its processor time to within 0.1 s, so the sum is the simulator's work on
one core, not waiting. Three runs take most of it (seconds, six lags / four-lag top; simulated time):

.. list-table::
   :header-rows: 1

   * - Run
     - ``ttp_top_lags6``
     - ``ttp_top``
     - Simulated
   * - ``average``
     - 9.6 s
     - 8.1 s
     - 2 ms
   * - ``latency``
     - 7.0 s
     - 7.8 s
     - 1 ms
   * - ``runstop``
     - 6.6 s
     - 6.6 s
     - 1 ms
   * - the other nine
     - 17.5 s
     - 16.6 s
     - 0.17 to 0.63 ms each
   * - Sum
     - 40.7 s
     - 39.2 s
     -

- No layout picture is new: the derivative's layouts are those of lags6-01's pictures, and the four-lag
  layouts are release 1.6's (signoff-12).
- The four-lag hand-off's other files (GDS, abstract, Liberty, parasitics) were not compared with release
  1.7's, whose hand-off manifest was not kept; the netlists and DEFs from which they are written equal
  release 1.7's hashes. The derivative's files could not be compared with those of lags6-01, whose build
  was not kept; every figure of both sign-off runs and every own check equals lags6-01's and lags6-02's.
- The block bench's runs from all zeros on sign-off's gate-level builds, which release-1.7 ran beside its
  release, were not run.
- The four-lag mutant draws with ``--seed 2`` and ``--seed 3`` were not run with release 1.8's bench.
- The CI gate ran on commit f465da1 (ci-12), not on 6d759b0, whose changes since are documents and
  records only.
