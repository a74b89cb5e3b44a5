ci-11: the CI gate on release 1.7
=================================

``.ci/run`` ran in a fresh clone of commit 75711cc, with an empty ``HOME``, ``JOBS=4`` and
``NUM_CORES=4``, beside the release run's sign-off of 8 threads. All thirteen steps passed in 16 minutes
51 seconds, within the 20 minutes that the gate may take:

.. code-block:: text

   PASS sources (357 s)
   PASS sources-160 (397 s)
   PASS partition-bench (3 s)
   PASS flow (17 s)
   PASS equivalence (5 s)
   PASS equivalence-refuses-bad (11 s)
   PASS early-lane (15 s)
   PASS partition-bench-gates (53 s)
   PASS early-lane-160 (22 s)
   PASS early-top (86 s)
   PASS early-top-160 (29 s)
   PASS floorplan (8 s)
   PASS antenna-refuses-bad (7 s)
   ci: 13 passed, 0 failed

The new step runs the partition testbench on the synthesized partition netlist from all zeros and all
ones at both grades. The two source steps take longer than in ci-10 (258 and 265 s), since the block
testbench's new cases lengthen every mutant run and the release run shared the machine.

An earlier run on commit a1fe5a6 failed that new step in 6 s: the partition testbench reads ``LAGS`` from
the lane package, which the netlist does not carry, and the step's file list did not name it. The other
twelve steps passed (16 minutes 5 seconds). Commit 75711cc puts the package first in the file lists of every
netlist run of a testbench, which also mends the idle power check's activity runs before the release
run reached them.
