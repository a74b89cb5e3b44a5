antenna-01: the stricter antenna deck on the top's merged GDS
=============================================================

The partition's abstract carries no antenna areas, so sign-off's antenna check and the kit's standard
deck judge a net that crosses a partition edge without the metal on the other side. The kit's deck also
counts any diffusion on a net as protection, even where only a higher metal joins it to the gate's lower
wiring. ``make check-antenna`` (``scripts/check_antenna.py``) writes a stricter copy of the kit's deck
into the build folder on every run, in which a diffusion protects a gate only from the metal that joins
them, runs it with KLayout on the top's merged GDS (partitions and SRAMs merged in) with 4 threads, and
fails on any gate over the deck's ratio of 200 (20 for vias). It was added to ``make signoff`` at commit
405ffeb.

.. list-table::
   :header-rows: 1

   * - Layout
     - Strict deck
     - Kit's deck
     - Time
   * - signoff-03 (commit 52e47f1), as built
     - pass, no marker
     - not run
     - 634 s
   * - signoff-03, a copy with the top's 896 diodes deleted
     - 148 gate areas in 73 cells fail, mostly on Metal4, ratios 203 to 338
     - 24 gate areas in 12 cells fail
     - 10.3 and 12.8 min
   * - signoff-04 (commit 30e1069), as built
     - pass, no marker
     - not run
     - 658 s

.. code-block:: text

   Strict antenna deck on build/top/final/ttp_top.gds (ttp_top), 4 threads, 658 s; 31 rules, metal ratio 200, via ratio 20
   PASSED: no gate in ttp_top breaks the antenna rules

In the copy without diodes, the failing cells were 54 top gates driven by partition outputs
(``cfg_rdata``, ``fit_sum_*``, ``fit_position``, ``fit_valid``, ``cfg_ack``, ``adv_reset``), 4 top gates
on nets into partition inputs (``test_mode``, ``cfg_addr[1]``, ``cfg_wdata``), 3 input buffers inside
``u_lane3`` and 12 input-port buffers of the top. Only the last 12 fail in the kit's deck. Every one of
these nets carries a diode in the built layouts, which is why they pass. The lookup of cell names was
done with a throw-away script on the old DEF and is not part of the project.

The check was seen to fail on its bad inputs (``make check-antenna-bad``, also in CI): a generated
five-gate case fails exactly the three gates over the ratio, including one whose diode joins only on
Metal3, which the kit's deck passes; a file that is not a GDS and a report with a rule section renamed
end with status 2.

Not done: diodes beside the top's own gates on nets into partition inputs and on the partition's input
buffers. The layouts pass without them, so they were not added. The check prints locations, not net
names, and checks the partition only inside the top's GDS.
