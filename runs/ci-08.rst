ci-08: the CI gate with the bench of release 1.5
================================================

``.ci/run`` ran in a fresh clone of commit be68ba2, with an empty ``HOME``, ``JOBS=4`` and
``NUM_CORES=4``, beside the release run's sign-off of 8 threads. CI now runs sign-off's source checks of
the block bench at both grades in full (the 160 MHz ones had stopped on the locked bench's pending rows
in ci-07, so its coverage and mutant checks now run there too) and the partition testbench's six runs at
both grades (``make bench-lane``). All twelve steps passed in 14 minutes 31 seconds:

.. code-block:: text

   PASS sources (328 s)
   PASS sources-160 (345 s)
   PASS partition-bench (2 s)
   PASS flow (17 s)
   PASS equivalence (6 s)
   PASS equivalence-refuses-bad (10 s)
   PASS early-lane (15 s)
   PASS early-lane-160 (17 s)
   PASS early-top (92 s)
   PASS early-top-160 (24 s)
   PASS floorplan (6 s)
   PASS antenna-refuses-bad (7 s)
   ci: 12 passed, 0 failed

Both source steps end ``SIGNOFF PARTIAL`` with lock, design, bench (19 of 19 items), coverage and
mutants passed. The 160 MHz step took 345 s, where ci-07's stopped after 69 s. The partition bench's
mutant catches count only in sign-off's checks of the partition configurations, which CI does not run;
CI runs the bench itself, which fails on the mutants that it was written for (lanetb-01, lanetb-02).
