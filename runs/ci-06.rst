ci-06: the CI gate on release 1.3's RTL and bench
=================================================

``.ci/run`` ran in a fresh clone of commit c482717, with an empty ``HOME``, ``JOBS=4`` and
``NUM_CORES=4``, beside a sign-off run of 8 threads. The clone sat where the specification's locked
files can be found beside it, so the sign-off command's lock check compared the locked limits, which
are now all that it locks. CI now takes the RTL in ``rtl/`` through synthesis, placement and the
equivalence proof (``RTL_DIR=rtl``), where the layout's base is built from release 1.2's RTL. All eight
steps passed in 6 minutes 55 seconds:

.. code-block:: text

   PASS sources (310 s)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  mutants      2 of 2 items passed, 309 s
   PASS flow (12 s)
   PASS equivalence (3 s)
   PASS equivalence-refuses-bad (7 s)
   PASS early-lane (11 s)
   PASS early-top (63 s)
   PASS floorplan (4 s)
   PASS antenna-refuses-bad (5 s)
   ci: 8 passed, 0 failed

The bench is the one that tests the two new status bits and the two cases of design review F12. CI
builds no routed layout, so the metal-only change, its layer comparison and the spare check with the
patch run in ``make signoff`` only.
