lags6-02: the derivative's first whole sign-off
===============================================

``make signoff-lags6`` ran on commit bdbf954 (the layouts of lags6-01, the block bench of commit
87ee91a), with six threads for the sign-off command beside the mutant runs of bench-04. It took the
derivative through both sign-off runs and every own check that the four-lag ``make signoff`` runs,
less the GDS layer comparison of the metal-only change, which has no derivative patch.

.. code-block:: text

   PASS layout (6 s)
   FAIL signoff-ttp_lane_lags6 (945 s)
   FAIL signoff-ttp_top_lags6 (1019 s)
   PASS floorplan (22 s)
   PASS flat-timing (31 s)
   PASS clock-tree (22 s)
   PASS gray-buses (21 s)
   PASS tm2-spacing (5 s)
   PASS antenna (908 s)
   PASS scan-shift (10 s)
   PASS unknown-outputs (10 s)
   PASS partition-bench-gates (64 s)
   PASS idle-power (319 s)
   PASS timing-agreement (26 s)
   FAIL spares (89 s)
   signoff: 12 passed, 3 failed

Every check of both sign-off runs passed but ``record``, which needs the configuration's row in
``runs/signoff.csv`` from a run with ``--record``, and at the top ``levels``, which fails because the
partition's report said FAIL for that reason alone. The release run writes the rows. The spare
check's bad inputs stopped on the patch cases, which name nets of the four-lag partition; commit
af83193 leaves them out of the derivative's runs, and its moved island, floating input and missing
activity cases pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup / hold, worst over modes and corners (sign-off)
     - +0.757 / +0.080 ns
     - +0.900 / +0.064 ns
   * - Flat across the hierarchy (functional, slow / fast)
     - setup +0.757 / +2.694 ns, hold +0.117 / +0.051 ns
     -
   * - Mutants, standard draw, all / control (block bench alone)
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - Coverage, lines / branches (block bench alone)
     - 100.0% / 99.0%
     -
   * - Bench figures: lane latency, steering, fit, lost
     - 10 / 94 / 75 / 0
     - 10 / 94 / 75 / 0
   * - Block bench, sign-off's simulation time of the twelve runs (loaded)
     - 25.2 s
     - 28.0 s
   * - Idle power over workload, slow / typical / fast
     - 9.8% / 9.5% / 9.5%
     -
   * - Flow against sign-off, worst setup and hold
     - within 0.3 ps
     - within 0.3 ps
   * - Antennas in the top's GDS, stricter deck
     -
     - no gate over the ratio
   * - Spare reach
     - 161.8 um
     - 176.9 um

The idle ratio is lower than the four-lag design's because the workload's standard-cell power grows
by 18% (84.858 against 71.675 mW at the typical corner, this checkout's four-lag check) while the idle
run's grows by 2% (8.075 against 7.915 mW). On a quiet
machine, sign-off's ``--only design,bench`` read the block bench's twelve runs at six lags and
7.518 ns at 28.8, 35.2 and 29.0 s, and at four lags at 33.1, 32.6 and 29.0 s, on commit f465da1.
