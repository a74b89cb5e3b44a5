release-1.9: both designs laid out again for the mended lane membership and drain, from a clean clone
=====================================================================================================

Release 1.9 is commit 69329a2: the mend of member-01 (joins, step timeout, drain), the bench cases that
fail on release 1.8's RTL, and the changes of member-02 (the derivative partition at 161 rows, the top's
clock tree without padding in front of the fit's root gate, and the own checks' bad inputs). The commit
was cloned afresh beside the specification's locked files, with an empty ``build/``, and run on the
15-core machine with 8 threads for every sign-off run:

1. ``make layout`` and ``make layout-lags6`` side by side (100 and 109 s).
2. ``make signoff-lags6 SIGNOFF_ARGS=--release``: its two sign-off runs, then its own checks.
3. Once the derivative's two sign-off runs had ended, ``make signoff SIGNOFF_ARGS=--release``: the four
   sign-off runs one after another, then the own checks at both grades and the hashes.
4. After the four sign-off runs, ``make handoff-lags6``; after step 3, ``make handoff``.

Only one sign-off run ran at a time. Every sign-off run held the release bars, ``record`` included, against
the figures that the ``--record`` runs of member-02 wrote into ``runs/signoff.csv``; the layouts of both
designs equal those runs' byte for byte, and the four-lag netlists and DEFs equal the committed hashes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff-lags6``
     - SIGNOFF PASS for both configurations; ``signoff: 15 passed, 0 failed``
     - 31 min 1 s
   * - ``make signoff``
     - SIGNOFF PASS for all four configurations; ``signoff: 22 passed, 0 failed``
     - 45 min 49 s
   * - ``make handoff-lags6``, ``make handoff``
     - both hand-offs; every plain SDC figure within 5 ps of sign-off's SDC of its grade (0.1 ps at most)
     - 39 s, 50 s

The whole run took 62 minutes 43 seconds, from 17:48 to 18:51 by the machine's clock.

.. code-block:: text

   SIGNOFF PASS ttp_lane_lags6: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top_lags6: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  core_clk skew: 0.460 ns, from 1.531 ns at u_lane2/u_history.u_macro/A_CLK to 1.991 ns, limit 0.6 ns
   PASS  utilization: 52.0% of the core (642,055 um2 of cells and macros, fill left out) in 161 rows
   idle_ratio_pct slow 12.2   (four lags, 133 MHz; 12.4 at 160 MHz; 10.3 at six lags)

Figures against release 1.8:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.8
     - release-1.9
   * - Four lags, setup / hold, partition at 7.518 ns
     - +1.427 / +0.076 ns
     - +1.231 / +0.087 ns
   * - Four lags, setup / hold, top at 7.518 ns
     - +1.808 / +0.086 ns
     - +1.690 / +0.088 ns
   * - Four lags, flat setup / hold at 7.518 ns
     - +1.516 / +0.068 ns
     - +1.387 / +0.088 ns
   * - Four lags, setup at 6.25 ns: partition, top, flat
     - +0.248, +0.584, +0.248 ns
     - +0.123, +0.590, +0.119 ns
   * - Four lags, core clock insertion / skew over all levels
     - 1.915 / 0.464 ns
     - 1.991 / 0.460 ns
   * - Four lags, idle ratio at the slow corner, 133 / 160 MHz
     - 11.4 / 11.5%
     - 12.2 / 12.4%
   * - Four lags, synthesized cells, partition / top
     - 18,864 / 20,626
     - 18,781 / 21,044
   * - Six lags, partition outline
     - 2,040 x 619.92 um, 162 rows, 51.7%
     - 2,040 x 616.14 um, 161 rows, 52.0%
   * - Six lags, top die
     - 6,505,985 um2
     - 6,467,882 um2
   * - Six lags, setup / hold, partition / top
     - +0.757 / +0.080, +0.900 / +0.064 ns
     - +0.696 / +0.086, +0.781 / +0.096 ns
   * - Six lags, core clock insertion / skew
     - 2.348 / 0.553 ns
     - 2.169 / 0.356 ns
   * - Six lags, idle ratio at the slow corner
     - 9.8%
     - 10.3%
   * - Block bench sum in the sign-off runs
     - 36.9 to 44.7 s (release machine of 1.8)
     - 20.1 to 21.5 s (this machine)
   * - Mutants, standard draw, block bench alone
     - 28 / 19, 27 / 19; six lags 28 / 19
     - the same

The idle ratio rose by 0.8 to 0.9 points at four lags and 0.5 at six lags; it stays under the limit of
15% but over the 12% aimed at for four lags. It was not split by clock branch in this run. Not run here:
the ``--seed 2`` and ``--seed 3`` mutant draws and the damaged copies of earlier records.
