ci-14: the CI gate with its chains side by side
===============================================

``.ci/run`` ran from a clean clone of commit f36d2b1 with an empty ``HOME``, ``build/`` empty and the
defaults of ``scripts/ci.sh`` (four threads a step, three chains at once), on the machine of release-1.9,
beside one sign-off run of member-02 and at a lower priority than it:

.. code-block:: text

   PASS sources (375 s)
   PASS partition-bench (2 s)
   PASS sources-lags6 (22 s)
   PASS partition-bench-lags6 (3 s)
   PASS sources-160 (373 s)
   PASS flow (13 s)
   PASS equivalence (5 s)
   PASS equivalence-refuses-bad (9 s)
   PASS early-lane (14 s)
   PASS partition-bench-gates (59 s)
   PASS early-lane-160 (18 s)
   PASS early-top (113 s)
   PASS early-top-160 (30 s)
   PASS floorplan (11 s)
   PASS antenna-refuses-bad (9 s)
   ci: 15 passed, 0 failed

The gate took 403 s (6 minutes 43 seconds), against 29 minutes 45 seconds for ci-13 with the steps one
after the other on the machine of release-1.8. The two four-lag source checks, each with its coverage and
mutant runs, took 375 and 373 s side by side, against 651 and 671 s one after the other in ci-13; this
machine is also faster than that one (the block bench's sum reads 21 to 26 s here against about 40 s
there), so the two figures do not split the gain between the change and the machine.
