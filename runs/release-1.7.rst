release-1.7: sign-off of release 1.6's layouts with the opened testbench, and hand-off from a clean clone
========================================================================================================

Release 1.7 is commit 75711cc. Its RTL is release 1.6's with two assertions that synthesis leaves out,
three reworded comments and the lane package that sets ``LAGS``. Its testbench answers the design
review's rows T1 to T7 (bench-03, latency-01, lanetb-03) and the ``--seed 1`` draw's history survivors
(mutants-08). It was cloned afresh beside the specification's locked files, given an empty ``build/``,
and run in this order on the 15-core machine with 8 threads: ``make signoff`` with
``SIGNOFF_ARGS=--record``, then ``signoff run signoff/NAME.toml --release`` for ``ttp_lane``,
``ttp_lane_160``, ``ttp_top`` and ``ttp_top_160``, then ``make handoff``. The whole run took 109
minutes. The record step wrote the figures into ``runs/signoff.csv``, which is committed after the run.

Both levels' synthesized netlists and DEFs are byte for byte release 1.6's (``cmp`` against run
release-1.6's build). The merged GDS files differ only in their header's date: the project's layer
comparison (``scripts/compare_gds.py``, 38 layers and datatypes) found no layer of the top's merged GDS,
which holds the four partitions, different from release 1.6's. No layout picture is new, since the
layouts are signoff-12's.

An earlier release run of commit a1fe5a6 was stopped after ``ttp_lane``'s sign-off had passed. The CI
gate, run beside it, showed that the partition testbench's gate-level runs stopped at its import of the
lane package, which a netlist does not carry, and the idle power check's activity runs read the same
testbench files. Commit 75711cc puts the package first in those file lists, and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layout from ``rtl/`` at 6.25 ns, the four sign-off runs, the own checks at both
       grades
     - SIGNOFF PASS for all four configurations; ``signoff: 21 passed, 0 failed``
     - 76 min 40 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 30 checks, ``lock``, ``mutants`` (block bench alone, 28 of 30 and 19 of 20) and
       ``record`` included
     - 6 min 29 s
   * - ``signoff run signoff/ttp_lane_160.toml --release``
     - SIGNOFF PASS, the same checks and figures at 6.25 ns
     - 6 min 52 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 31 checks, ``lock``, ``mutants`` (27 of 30, 19 of 20), ``levels`` (on the partition's
       release run) and ``record`` included
     - 9 min 16 s
   * - ``signoff run signoff/ttp_top_160.toml --release``
     - SIGNOFF PASS, the same checks and figures at 6.25 ns
     - 9 min 29 s
   * - ``make handoff``
     - both levels collected with plain SDC of both grades, every figure within 5 ps of the sign-off SDC
       of its grade; every file's hash in the manifests equals release 1.6's but the GDS and SPEF files,
       which differ only in their date lines
     - 1 min 4 s

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_lane_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS ttp_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS partition-bench-gates (64 s)
   idle_ratio_pct slow 11.3   (11.4 at 160 MHz)
   idle_ratio_pct typ 11.0    (11.1)
   idle_ratio_pct fast 11.0   (11.1)
   drivers without parasitics in the netlists: 2190
   signoff: 21 passed, 0 failed
   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults      (--release)
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults  (--release)
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults               (--release)
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults           (--release)

Beside the release run, the testbench of the release's RTL and bench (commit a1fe5a6, whose RTL and
testbench files are the release's) passed all twelve runs with seeds 1 to 8 at 6.25, 6.9 and 7.518 ns in
Verilator as sign-off builds it (288 of 288), and the partition testbench all six runs with seeds 1 to 3
at 7.518 and 6.25 ns in the simulator (36 of 36). The lane latency figure of ``workload`` and
``latency`` read 7 or 8 in every one of those 48 runs (latency-01 gives each beside a probe). The CI gate
passed on the release commit in 16.9 minutes (ci-11).

Sign-off's gate simulation starts every run from three random states and from all ones. After the
release run, the same four builds that it made (``ttp_lane`` and ``ttp_top``, on the synthesized and the
final netlist) ran each of the twelve runs again at 7.518 and 6.25 ns with every register, memory word
and bench variable started at zero (``+verilator+rand+reset+0`` on the command of each run's ``.cmd``
file). All 96 logs hold ``BENCH PASS`` and no mismatch, error or failed assertion. This is an own run
beside sign-off, not a sign-off check.

Release 1.6 against release 1.7
-------------------------------

Every layout figure is release 1.6's, since the layouts are the same files: slack, clock insertion and
skew, Gray buses, utilization, IR drop, spares and the flow's agreement with sign-off. The rows below
are those that the testbench or the checks changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6, 133 MHz
     - Release 1.6, 160 MHz
     - Release 1.7, 133 MHz
     - Release 1.7, 160 MHz
   * - Sign-off, ``--release``
     - PASS both levels
     - PASS both levels
     - PASS both levels
     - PASS both levels
   * - Lane latency beyond the deskew (sign-off's figure, seed 1)
     - 9 cycles
     - 8 cycles
     - 7 cycles
     - 7 cycles
   * - Lane latency over seeds 1 to 8 (``workload`` and ``latency``)
     - 7 to 10 (``workload``)
     - 7 to 11 at 6.25 ns (``workload``)
     - 7 to 8, within a cycle of the probe
     - 7 to 8, within a cycle of the probe
   * - Fit, steering latency, lost samples
     - 75 / 94 / 0
     - 75 / 94 / 0
     - 75 / 94 / 0
     - 75 / 94 / 0
   * - Idle / workload power, standard cells, typical corner
     - 7.915 / 71.675 mW
     - 9.532 / 85.992 mW
     - 7.915 / 72.039 mW
     - 9.532 / 85.972 mW
   * - Idle ratio, slow / typical / fast
     - 11.4 / 11.0 / 11.0%
     - 11.4 / 11.1 / 11.1%
     - 11.3 / 11.0 / 11.0%
     - 11.4 / 11.1 / 11.1%
   * - Mutants, standard draw, partition / top (block bench alone)
     - 28 / 19, 27 / 19
     - 28 / 19, 27 / 19
     - 28 / 19, 27 / 19
     - 28 / 19, 27 / 19
   * - Block bench, sign-off's simulation time of the twelve runs (``--release`` run, partition / top)
     - 22.8 / 24.3 s
     - 22.2 / 22.9 s
     - 24.3 / 30.2 s
     - 36.9 / 26.3 s
   * - Partition bench in gate simulation
     - not run
     - not run
     - 24 of 24, final netlist
     - (the same runs)
   * - ``make signoff`` steps, time
     - 20 of 20, 68 min
     - 
     - 21 of 21, 77 min
     - 

The workload run's activity changed with the new testbench (its lane figure now counts from its second
probed step, and its register reads are aimed), so its power moved by 0.5% at 133 MHz. The idle run is
unchanged, and so is its power. The standard draws are the same mutants as release 1.6's, since the RTL's
expressions are unchanged, and their survivors are the same, each with its row in the design review.

Sign-off's simulation time of the block bench's twelve runs is the sum that its ``--release`` run
reports, with its other checks running beside it on the same 8 threads, so it moves with the load: the
same files read 21.7 and 27.0 s in the partition's runs of ``make signoff``, and 24 s alone on an idle
machine before the change. The figure stayed under sign-off's 40 s in every run, but with less room
than before (36.9 s at most).
