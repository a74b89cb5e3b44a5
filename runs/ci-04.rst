ci-04: the CI gate with the locked testbench and the split register branches
============================================================================

``.ci/run`` ran in a fresh clone of commit 1988efe, with ``HOME`` unset, on the 15-core machine, with
``JOBS=4`` and ``NUM_CORES=4`` because the own checks of signoff-07 ran beside it. The clone sat where
the specification's locked files can be found beside it, so the sign-off command's lock check compared
the locked limits and the locked testbench in every step that runs it. All eight steps passed in 9 minutes
17 seconds:

.. code-block:: text

   PASS sources (416 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        19 of 19 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 415 s
   PASS flow (16 s)
   PASS equivalence (6 s)
   PASS equivalence-refuses-bad (14 s)
   PASS early-lane (16 s)
   PASS early-top (77 s)
   PASS floorplan (7 s)
   PASS antenna-refuses-bad (5 s)
   ci: 8 passed, 0 failed

The mutant step of the top took most of the time, on four threads. With eight threads and an idle
machine, ci-03 took about six minutes. In a clone without the locked files beside it, the lock check
has nothing to compare and reads N/A.
