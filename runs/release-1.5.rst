release-1.5: sign-off of both grades and hand-off from a clean clone
====================================================================

Release 1.5 is commit be68ba2. It holds release 1.4's RTL and layout settings unchanged, the bench of
bench-02 and mutants-04, and the partition bench of lanetb-01 and lanetb-02. It was cloned afresh beside
the specification's locked files, given an empty ``build/``, and run in this order on the 15-core machine
with 8 threads: ``make signoff`` with ``SIGNOFF_ARGS=--record``, then ``signoff run signoff/NAME.toml
--release`` for ``ttp_lane``, ``ttp_lane_160``, ``ttp_top`` and ``ttp_top_160``, then ``make handoff``.
The whole run took 103 minutes. Both levels' DEFs are byte for byte those of release-1.4 and of the
working checkout's runs signoff-10 (partition) and signoff-11 (top). The recorded figures equal the
committed ``runs/signoff.csv``, which the run left unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layout from ``rtl/`` at 6.25 ns, the four sign-off runs, the own checks at both
       grades
     - SIGNOFF PASS for all four configurations; ``signoff: 19 passed, 1 failed``, the failing step the
       floorplan check's 53% utilization aim (54.4%)
     - 72 min 3 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 30 checks, ``lock``, ``mutants`` (block bench alone, 27 of 30 and 19 of 20) and
       ``record`` included
     - 6 min 26 s
   * - ``signoff run signoff/ttp_lane_160.toml --release``
     - SIGNOFF PASS, the same checks and figures at 6.25 ns
     - 6 min 24 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 31 checks, ``lock``, ``mutants`` (28 of 30, 19 of 20), ``levels`` (on the partition's
       release run) and ``record`` included
     - 8 min 35 s
   * - ``signoff run signoff/ttp_top_160.toml --release``
     - SIGNOFF PASS, the same checks and figures at 6.25 ns
     - 8 min 27 s
   * - ``make handoff``
     - both levels collected with plain SDC of both grades, every figure within 5 ps of the sign-off SDC
       of its grade; against release 1.4's hand-off, every file's hash is equal but the GDS and SPEF
       files, which differ only in their dates (the GDS records compared with the dates cleared)
     - 1 min 0 s

.. code-block:: text

   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       18 of 18 items passed (ttp_top, ttp_top_160)
   PASS  record       19 of 19 items passed (ttp_lane, ttp_lane_160)

Beside the release run, the bench of commit be68ba2 passed all twelve runs with seeds 1 to 8 at 6.25,
6.9 and 7.518 ns in Verilator as sign-off builds it (288 of 288), taking 36.0, 35.4 and 34.2 s for the
twelve runs of seed 1 at the three periods. After the run, the gate-simulation binaries of the four
configurations' final netlists, which sign-off built in this run, ran every run from all zeros
(``+verilator+rand+reset+0``, seed 1, each configuration's period): 48 of 48 printed BENCH PASS with
no failure line.

Both grades are released. At a release sign-off counts the design's own bench alone, so the partition's
mutant figures there leave out the partition bench's two catches (``deliver_template`` and
``deliver_history``), and still meet both bars.

Release 1.4 against release 1.5
-------------------------------

Timing, layout, power and the own checks' figures are those of release 1.4 at both grades, from the same
files; the rows below are the ones that the bench decides, and the sign-off verdict.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 133 MHz
     - Release 1.4, 160 MHz
     - Release 1.5, 133 MHz
     - Release 1.5, 160 MHz
   * - Sign-off
     - PASS both levels
     - OPEN both levels (locked bench)
     - PASS both levels
     - PASS both levels
   * - ``--release``
     - PASS both levels
     - FAIL both levels
     - PASS both levels
     - PASS both levels
   * - Bench runs passing (sign-off's, seed 1)
     - 12 of 12
     - 11 of 12
     - 12 of 12
     - 12 of 12
   * - Gate simulation (synthesized and final netlists, three random starts and ones)
     - 24 of 24 items
     - 20 of 24 (registers and average)
     - 24 of 24 items
     - 24 of 24 items
   * - Lane latency, fit cycles, steering latency, lost samples
     - 9, 75, 94, 0
     - 8, 75, 94, 0
     - 9, 75, 94, 0
     - 8, 75, 94, 0
   * - Coverage, lines / branches (partition; top)
     - 100 / 98.6%; 100 / 98.9%
     - not judged
     - 100 / 98.6%; 100 / 98.9%
     - the same
   * - Mutants, standard draw, partition (with the partition bench; block bench alone)
     - 27 / 18
     - not run
     - 28 / 20; 27 / 19
     - 28 / 20; 27 / 19
   * - Mutants, standard draw, top
     - 28 / 19
     - not run
     - 28 / 19
     - 28 / 19
   * - Mutants, ``--seed 2``, partition / top
     - 25 / 17, 25 / 14
     - not run
     - 26 / 19, 27 / 17
     - 26 / 19, 27 / 17
   * - Mutants, ``--seed 3``, partition / top
     - 28 / 16, 23 / 15
     - not run
     - 29 / 17, 28 / 17
     - 29 / 17, 28 / 17
   * - Setup / hold, partition, top, flat
     - +1.467 / +0.088, +1.684 / +0.082, +1.487 / +0.067 ns
     - +0.223 / +0.088, +0.566 / +0.082, +0.219 / +0.067 ns
     - the same
     - the same
   * - Partition utilization, idle power ratio (slow)
     - 54.4%, 12.2%
     - 54.4%, 12.2%
     - the same
     - the same

Mutant counts are caught over all modules / in control logic (bars 26 of 30 and 14 of 20); the release
1.4 column of the draws with a seed is the draw made on release 1.4's sources before any new case
(mutants-04), and release 1.5's come from mutants-05. Not run in this release run: the draws with a seed
(run beside it in mutants-05), and the bench at 6.9 ns (bench-02).
