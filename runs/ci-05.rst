ci-05: the CI gate with the spare islands and the flow's new timing
===================================================================

``.ci/run`` ran in a fresh clone of commit 4af01b8, with ``HOME`` unset, on the 15-core machine, with
``JOBS=4`` and ``NUM_CORES=4`` because the release run (release-1.2) ran beside it on 8 threads. The
clone sat where the specification's locked files can be found beside it, so the sign-off command's lock
check compared the locked limits and the locked testbench in every step that runs it. All eight steps
passed in 7 minutes 32 seconds:

.. code-block:: text

   PASS sources (336 s)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        19 of 19 items passed, 46 s
   PASS  mutants      2 of 2 items passed, 335 s
   PASS flow (14 s)
   PASS equivalence (4 s)
   PASS equivalence-refuses-bad (8 s)
   PASS early-lane (14 s)
   PASS early-top (68 s)
   PASS floorplan (4 s)
   PASS  scan flops: 2990 scan flops, 0 plain registers, 30 spare registers left out
   PASS antenna-refuses-bad (4 s)
   ci: 8 passed, 0 failed

The equivalence step proved the placed partition, spare islands included, equal to its RTL, and the
damaged copy was refused. The early sign-off of both levels ran on placed designs with the islands in
them. CI does not build routed layouts, so the spare check and the timing comparison run in
``make signoff`` only.
