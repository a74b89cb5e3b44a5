ci-03: the CI gate after the PREDICT clamp, failed once and passed
==================================================================

``.ci/run`` ran twice in fresh clones, with ``HOME`` unset, on the 15-core machine.

The first run, at commit 8df4445, failed one step of eight in 12 minutes. The equivalence check's bad
copy had the netlist's first NAND made a NOR. In the partition synthesized from the RTL of commit
3ab7077 that NAND feeds the frame update's ``zero_before`` register, and the checker found the
difference inside but no trace that reached a port, so after 362 s it gave no answer (exit 2). The
target takes only exit 1 as a refusal, so the step failed, as it should when a check can't decide:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
   FAIL equivalence-refuses-bad (362 s)
   ci: 7 passed, 1 failed

The bad copy now gives the gate ahead of ``cfg_rdata[0]``'s register another function (here an O21AI
made an A21OI), whose difference reaches a port one cycle after a read. The editor stops with an error
when that gate has no counterpart with the same pins. The second run, at commit 95fe63e, passed every
step in 6 minutes 15 seconds:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Lock, design, bench, coverage and mutants of the top
     - pass
     - 242 s
   * - Partition through global placement, constraint gate in both modes
     - pass
     - 17 s
   * - Equivalence of the placed partition with its RTL
     - proved
     - 5 s
   * - Equivalence check refusing a damaged copy
     - refused with a difference
     - 14 s
   * - Early sign-off of the partition
     - pass (partial by design)
     - 13 s
   * - Early sign-off of the top, with the partition's views built first
     - pass (partial by design)
     - 73 s
   * - Floorplan and scan check of both placed levels, and its bad inputs
     - pass
     - 5 s
   * - Antenna check's bad inputs
     - refused
     - 6 s

.. code-block:: text

   ci: 8 passed, 0 failed
   real 6m14.979s
