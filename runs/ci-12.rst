ci-12: the CI gate on release 1.8
=================================

``.ci/run`` ran in a fresh clone of commit f465da1, with an empty ``HOME``, ``JOBS=4`` and
``NUM_CORES=4``, beside the release run's sign-off of the six-lag partition on 8 threads. All fifteen
steps passed in 20 minutes 5 seconds:

.. code-block:: text

   PASS sources (438 s)
   PASS sources-160 (450 s)
   PASS partition-bench (3 s)
   PASS flow (16 s)
   PASS equivalence (7 s)
   PASS equivalence-refuses-bad (10 s)
   PASS early-lane (18 s)
   PASS partition-bench-gates (66 s)
   PASS early-lane-160 (22 s)
   PASS early-top (92 s)
   PASS early-top-160 (29 s)
   PASS floorplan (10 s)
   PASS antenna-refuses-bad (7 s)
   PASS sources-lags6 (31 s)
   PASS partition-bench-lags6 (4 s)
   ci: 15 passed, 0 failed

The two new steps take the six-lag derivative's lock, design and bench checks (``make
bench-signoff-lags6``) and its partition bench in the simulator, 35 s together. The derivative's
coverage, mutants, layout and own checks are left to ``make signoff-lags6``, since its mutant check
alone would add about 7 minutes. The four-lag mutant checks of both grades are most of the gate's time
(15 minutes), and they run one after the other; the gate grew from ci-11's 16.9 minutes with the bench's
new cases and the two derivative steps.
