ci-07: the CI gate at both core clock grades
============================================

``.ci/run`` ran in a fresh clone of commit c20e684, with an empty ``HOME``, ``JOBS=4`` and
``NUM_CORES=4``, beside the release run's sign-off of 8 threads. The clone sat where the specification's
locked files can be found beside it. CI now runs the sign-off command's source checks and both levels'
early checks for the 160 MHz configurations as well, and takes the RTL in ``rtl/``, from which the
layout is built. All eleven steps passed in 9 minutes 2 seconds:

.. code-block:: text

   PASS sources (309 s)
   PASS sources-160 (69 s)
   PASS flow (13 s)
   PASS equivalence (5 s)
   PASS equivalence-refuses-bad (8 s)
   PASS early-lane (14 s)
   PASS early-lane-160 (15 s)
   PASS early-top (76 s)
   PASS early-top-160 (20 s)
   PASS floorplan (6 s)
   PASS antenna-refuses-bad (6 s)
   ci: 11 passed, 0 failed

The 160 MHz source checks end ``SIGNOFF PARTIAL`` with ``bench``, ``coverage`` and ``mutants`` open on the
pending rows of the locked bench (run bench-160-01), which exit 0; the step passes on that. The
equivalence bad case now damages an AND-OR (``a21o``) ahead of ``u_regs.cfg_rdata[0]``, which the new
RTL maps there; the earlier attempt of this run stopped on the copy's unknown pin (commit eee3f9d mends
the copy). CI builds no routed layout, so the floorplan check here holds the placed partition (52.9%).
