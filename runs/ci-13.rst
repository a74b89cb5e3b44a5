ci-13: the CI gate on release 1.8's records, on the release run's machine
=========================================================================

``.ci/run`` ran in a fresh clone of commit c1c41dc (release 1.8's sources, with the release run's records
and documents), with an empty ``HOME``, ``JOBS=4`` and ``NUM_CORES=4``, alone on the machine of
release-1.8 after that run had ended. All fifteen steps passed in 29 minutes 45 seconds (the sum of the
steps' times):

.. code-block:: text

   PASS sources (651 s)
   PASS sources-160 (671 s)
   PASS partition-bench (5 s)
   PASS flow (26 s)
   PASS equivalence (9 s)
   PASS equivalence-refuses-bad (16 s)
   PASS early-lane (25 s)
   PASS partition-bench-gates (132 s)
   PASS early-lane-160 (29 s)
   PASS early-top (116 s)
   PASS early-top-160 (39 s)
   PASS floorplan (12 s)
   PASS antenna-refuses-bad (10 s)
   PASS sources-lags6 (39 s)
   PASS partition-bench-lags6 (5 s)
   ci: 15 passed, 0 failed

The same fifteen steps took 20 minutes 5 seconds in ci-12 on another machine, beside a sign-off run.
Every step took longer here, the four-lag source checks of both grades (lock, design, bench, coverage and
mutants) 651 and 671 s against 438 and 450 s, as the checks of release-1.8 did against earlier runs on
the other machine. The block bench's sum in the three bench checks read 42, 45 and 43 s, which sign-off
notes as over 40 s. The gate's target of about 20 minutes is missed on this machine; the two source
checks, 22 of its 30 minutes, run one after the other.
