power-06: the idle power check compares its unannotated drivers with the netlists
=================================================================================

The idle power check reads the final netlists of both levels with the parasitics of the same layouts.
Until now its only guard against a netlist and parasitics from different layouts compared the corners
with each other, so every corner had to leave out as many drivers as the typical one. In run power-05 a
stale top netlist was read against new parasitics, and all four reports left 4,188 drivers without
parasitics instead of 2,190. The corners agreed, so the check passed.

The check now predicts from the netlists alone which drivers the extraction of a matching layout leaves
without parasitics, and every report must leave out exactly those. Three kinds are predicted:

* an output pin left open (the spare cells' outputs),
* an output on a net with no load and no port (the unused read data of the SRAMs),
* a partition's driver of its own output port, whose net the top's SPEF holds, so its parasitics are not
  on the partition's side. A partition's drivers count once for each of its four instances.

On release 1.6 the 2,190 drivers are 560 partition output drivers, 156 unused read data bits of the
buffer SRAMs and 1,474 spare cell outputs.

Each session now writes the list of unannotated drivers (``report_parasitic_annotation
-report_unannotated``), and ``scripts/idle_power_drivers.py`` compares the names with the prediction,
which also fixes the count. It prints the first names that differ, and exits 1 for a mismatch and 2
for a report that it cannot read. The ratio is still printed when the
comparison fails, so a failing run shows both.

Runs
----

All runs were made at 133 MHz from this checkout with ``FINAL_lane``, ``FINAL_top``,
``POWER_PARASITICS_lane`` and ``POWER_PARASITICS_top`` given on the command line only. They point at the
layouts and sign-off extraction of release 1.6 (commit 65b8af9) or release 1.5. The netlists are always
release 1.6's. For the mismatched pair they were kept from the first run with ``make -o`` on both netlist
files and ``files.f``, so that only the parasitics came from release 1.5.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlists
     - Parasitics
     - Unannotated, predicted / found
     - Ratio, slow / typ / fast
     - Verdict
   * - ``check-idle-power``
     - release 1.6
     - release 1.6
     - 2,190 / 2,190 at every corner
     - 11.4 / 11.0 / 11.0%
     - pass
   * - ``check-idle-power``
     - release 1.6
     - release 1.5
     - 2,190 / 18,715 at every corner
     - 10.7 / 10.4 / 10.5%
     - fail (the comparison exits 1)
   * - ``check-idle-power-bad``
     - release 1.6, top after its clock tree
     - release 1.6
     - 2,190 / 2,294 at the typical corner
     - 100.0% at every corner
     - both refused, target passes

With release 1.6 on both sides the ratios are those of power-05, and the guard found the same 2,190
drivers by name in all four reports. The same two targets at 160 MHz (``check-idle-power-160`` and
``check-idle-power-bad-160``) gave 11.4, 11.1 and 11.1% with the same 2,190 drivers, and refused both
bad inputs in the same way.

With release 1.5's parasitics the sessions warned about thousands of nets they could not find, but the
ratios came out plausible and the old guard saw the same 18,715 drivers at every corner, so it would
have passed this pair. The new comparison refused it:

.. code-block:: text

   drivers without parasitics in the netlists: 2190
   typ: 18715 drivers without parasitics
   typ: 16525 not predicted, such as _18194_/Y, _18196_/Y, _18198_/Y, _18221_/Y, _18222_/Y, _18223_/Y, ...
   the parasitics of slow, typ, fast, typ-signoff do not match the netlists

Bad input
---------

``check-idle-power-bad`` keeps its first case, the workload's activity given as the idle run's, which
must read 100.0% at every corner. It now also reads the top's netlist written from its clock tree
database (``4_cts.odb``), before the router's repairs, with the final parasitics at the typical corner.
That pair is taken from the checkout's own layout, so the target still runs from a clean build. Its
session runs beside the three of the first case. On release 1.6 the clock tree netlist leaves 104 more
drivers without parasitics than it predicts, and the target requires the comparison to fail with such
names.

Not run or not checked
----------------------

- The mismatched pair was run at 133 MHz only.
- The bad target's second case depends on the router changing some drivers after the clock tree. It did
  on release 1.6. A layout in which it changed none would make the target fail, and the case would then
  need another pair.
- The partly unannotated drivers (261 on release 1.6) are still only compared between the corners. The
  prediction covers the fully unannotated ones alone.
- The check was not run through ``scripts/signoff.sh`` or CI.
