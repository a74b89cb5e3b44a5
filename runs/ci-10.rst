ci-10: the CI gate on release 1.6
=================================

``.ci/run`` ran in a fresh clone of commit 1effe12, with an empty ``HOME``, ``JOBS=4`` and
``NUM_CORES=4``, beside the release run's sign-off of 8 threads. All twelve steps passed in 11 minutes
35 seconds, within the 20 minutes that the gate may take:

.. code-block:: text

   PASS sources (258 s)
   PASS sources-160 (265 s)
   PASS partition-bench (3 s)
   PASS flow (16 s)
   PASS equivalence (6 s)
   PASS equivalence-refuses-bad (12 s)
   PASS early-lane (15 s)
   PASS early-lane-160 (16 s)
   PASS early-top (68 s)
   PASS early-top-160 (21 s)
   PASS floorplan (7 s)
   PASS antenna-refuses-bad (6 s)
   ci: 12 passed, 0 failed

Release 1.6 (commit 65b8af9) differs from 1effe12 only in the flat timing check's bad input, which CI
does not run. The equivalence step proves the placed partition of the new RTL against its RTL. The floorplan step
now holds the partition at 52% within one row before routing, on the upper side only. An earlier run
(ci-09) on commit 383a248, before the partition's pins were held at release 1.5's places, also passed
all twelve steps, in 12 minutes 42 seconds.
