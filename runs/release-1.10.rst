release-1.10: both designs' tops laid out again for the mended join count, from a clean clone
=============================================================================================

Release 1.10 is commit 0d9bb6c: the mend of member-03 (the count that a joining lane sits out), its three
bench cases, the release hashes from a build of the mend and the figures that the ``--record`` runs of
member-03 wrote into ``runs/signoff.csv``. The commit was cloned afresh beside the specification's locked
files, with an empty ``build/``, and run on the 15-core machine with 8 threads for every sign-off run:

1. ``make layout`` and ``make layout-lags6`` side by side (103 and 109 s).
2. ``make signoff-lags6 SIGNOFF_ARGS=--release``: its two sign-off runs, then its own checks.
3. Once the derivative's two sign-off runs had ended, ``make signoff SIGNOFF_ARGS=--release``: the four
   sign-off runs one after another, then the own checks at both grades and the hashes.
4. After the four sign-off runs, ``make handoff-lags6``; after step 3, ``make handoff``.

Only one sign-off run ran at a time. The derivative's top ran beside the own checks of the ``--record``
run of member-03 in another build, which shows in its bench time. Every sign-off run held the release
bars, ``record`` included. The partitions' DEFs of both designs equal release 1.9's, all four DEFs equal
the build of member-03 byte for byte, and the four-lag netlists and DEFs equal the committed hashes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff-lags6``
     - SIGNOFF PASS for both configurations; ``signoff: 15 passed, 0 failed``
     - 32 min 4 s
   * - ``make signoff``
     - SIGNOFF PASS for all four configurations; ``signoff: 22 passed, 0 failed``
     - 47 min 12 s
   * - ``make handoff-lags6``, ``make handoff``
     - both hand-offs; every plain SDC figure within 5 ps of sign-off's SDC of its grade (0.1 ps at most)
     - 40 s, 50 s

The whole run took 64 minutes 22 seconds, from 22:14 to 23:19 by the machine's clock.

.. code-block:: text

   SIGNOFF PASS ttp_lane_lags6: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top_lags6: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  core_clk skew: 0.543 ns, from 1.565 ns at u_lane0/u_history.u_macro/A_CLK to 2.108 ns, limit 0.6 ns
   PASS  core_clk skew: 0.380 ns, from 1.603 ns at u_lane1/u_template.u_macro/A_CLK to 1.983 ns, limit 0.6 ns   (six lags)
   idle_ratio_pct slow 12.6   (four lags, 133 MHz; 12.9 at 160 MHz; 10.5 at six lags)

Figures against release 1.9:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.9
     - release-1.10
   * - Four lags, setup / hold, partition at 7.518 ns
     - +1.231 / +0.087 ns
     - the same
   * - Four lags, setup / hold, top at 7.518 ns
     - +1.690 / +0.088 ns
     - +1.563 / +0.101 ns
   * - Four lags, flat setup / hold at 7.518 ns
     - +1.387 / +0.088 ns
     - +1.387 / +0.090 ns
   * - Four lags, setup at 6.25 ns: partition, top, flat
     - +0.123, +0.590, +0.119 ns
     - +0.123, +0.454, +0.119 ns
   * - Four lags, core clock insertion / skew over all levels
     - 1.991 / 0.460 ns
     - 2.108 / 0.543 ns
   * - Four lags, idle ratio at the slow corner, 133 / 160 MHz
     - 12.2 / 12.4%
     - 12.6 / 12.9%
   * - Four lags, synthesized cells, partition / top
     - 18,781 / 21,044
     - 18,781 / 21,349
   * - Four lags, static IR drop in the top, 133 / 160 MHz
     - 0.040 / 0.048%
     - 0.042 / 0.051%
   * - Six lags, setup / hold, partition / top
     - +0.696 / +0.086, +0.781 / +0.096 ns
     - +0.696 / +0.086, +0.695 / +0.099 ns
   * - Six lags, flat setup / hold
     - +0.703 / +0.076 ns
     - +0.695 / +0.079 ns
   * - Six lags, core clock insertion / skew
     - 2.169 / 0.356 ns
     - 1.983 / 0.380 ns
   * - Six lags, idle ratio at the slow corner
     - 10.3%
     - 10.5%
   * - Six lags, synthesized cells in the top
     - 21,011
     - 21,327
   * - Block bench sum in the sign-off runs
     - 20.1 to 21.5 s
     - 20.4 to 25.1 s (25.1 s beside another build's own checks)
   * - Mutants, standard draw, block bench alone
     - 28 / 19, 27 / 19; six lags 28 / 19
     - the same

The idle ratio rose by 0.4 to 0.5 points at four lags and 0.2 at six lags; it stays under the limit of
15% but over the 12% aimed at for four lags, and was not split by clock branch (member-03 tried and
dropped one cause). The skew over all levels of the four-lag design is 0.057 ns under its limit. Not run
here: the ``--seed 2`` and ``--seed 3`` mutant draws, and the damaged copies of earlier records.
