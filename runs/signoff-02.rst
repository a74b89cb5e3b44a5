signoff-02: both levels signed off at RTL freeze
================================================

The RTL is frozen at commit 8ad1f65, the last change to ``rtl/``. Both levels were built from it by
``make layout`` (the layouts of power-01), and the sign-off command was run whole on the partition and
then on the top, with the bench of commit 9738fef. The own checks of ``make signoff`` ran on the same
layouts and the same sign-off outputs.

.. image:: signoff-02-lane.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Run
     - Partition
     - Top
   * - signoff-01 (bench of 896f43f)
     - FAIL: mutants, 24 of 30 caught in the draw over all modules (26 needed)
     - FAIL: levels (the partition's verdict); every other check passed
   * - signoff-02 (bench of 9738fef)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 31 checks, ``levels`` included

signoff-01 recorded the main figures in ``runs/signoff.csv``. Its only fault was in the testbench: no
run correlated a template whose window held an odd count of words, so a window cut one word short or
running on past its end went unseen. The template run now also correlates a five-coefficient template,
which catches both mutants, and the resets run checks the first window after a core reset. signoff-02
then compared its figures with the recorded ones (the ``record`` check) and found none moved.

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   figures: bench_fit_cycles=75 bench_steer_latency_cycles=94 bench_lane_latency_cycles=9
     bench_dropped_samples=0 synth_cells=18823 die_area_um2=1.1181e+06 cell_area_um2=3.146e+05
     power_mw=20.577 period_ns=7.518 setup_slack_ns=0.86489 hold_slack_ns=0.064469
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: synth_cells=20682 die_area_um2=5.782e+06 cell_area_um2=3.8738e+05 power_mw=101.56
     setup_slack_ns=0.6938 hold_slack_ns=0.073132 exceptions=5

Sizes at freeze
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Cells (logic / placed)
     - Cell area
     - Macro area
   * - ``ttp_lane``
     - 2,040 x 548.1 um, 50.4% utilization
     - 17,993 / 21,945
     - 314,601 um2
     - 238,936 um2 (three SRAMs)
   * - ``ttp_top``
     - 2,520 x 2,294.5 um, four partitions with 20 um channels
     - 19,799 / 24,757 of its own
     - 387,380 um2
     - 4,472,496 um2 (four partitions)

With every level counted, the block has 91,771 logic cells against the requirements' estimate of
77,000, because the top's own logic came to about 20,000 cells against its estimate of 13,000. Nothing
was padded or cut.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (``check-final``)
     - pass: utilization 50.4% (553,536 of 1,097,512 um2)
   * - Flat timing, both modes, slow and fast
     - pass: setup +0.694 ns, hold +0.032 ns; every ``adv_ready`` and ``adv_step`` path met
   * - Clock insertion and skew over all levels
     - pass: ``core_clk`` 3.007 ns and 0.266 ns; lane clocks 0.776 ns and 0.160 ns
   * - Gray pointer buses (twelve)
     - pass: delay 1.04 ns at most, spread 0.615 ns at most
   * - TopMetal2 spacing
     - pass: no pair breaks the rule
   * - Scan shift
     - pass: all 17 chains (989, 990 and 66 in each partition, 1,495 and 1,495 in the top)
   * - Unknown outputs after reset
     - pass on the RTL, the synthesized and the final netlists
   * - Idle power
     - pass: ``idle_ratio_pct 14.3``

Each of these checks also refused its damaged input in the same run. The clock-slew script that the
requirements ask for where the constraints limit clock-path transition is not needed: no SDC sets
``set_max_transition``, and sign-off's clocks check holds clock-pin slew to 150 ps at the typical corner
(54 ps in the partition, 61 ps in the top).

signoff-03 repeated all of it in one go: ``make signoff`` in a fresh clone of commit 8da0f4d rebuilt
both levels, whose final DEF files were byte-identical to those above, gave SIGNOFF PASS on both levels
again and passed every own check, 11 steps in 27 minutes on 8 threads.

.. code-block:: text

   signoff: 11 passed, 0 failed

Not run or not checked: the kit's stricter antenna deck on the top's GDS, and power at the slow and
fast corners.
