ci-02: the CI gate from a clean clone
=====================================

``.ci/run`` ran in a fresh clone of commit bb920a2, with no ``HOME`` set and ``CI=true``, on the
15-core machine. Every step passed in about
five minutes, most of it the mutant draw.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Lock, design, bench, coverage and mutants of the top
     - pass (coverage 100% of lines, mutants pass)
     - 208 s
   * - Partition through global placement, constraint gate in both modes
     - pass, 0 findings
     - 12 s
   * - Equivalence of the placed partition with its RTL
     - proved
     - 5 s
   * - Equivalence check refusing a damaged copy
     - refused
     - 15 s
   * - Early sign-off of the partition
     - pass (partial by design)
     - 10 s
   * - Early sign-off of the top, with the partition's views built first
     - pass (partial by design)
     - 55 s
   * - Floorplan and scan check of both placed levels, and its bad inputs
     - pass
     - 5 s

.. code-block:: text

   ci: 7 passed, 0 failed
