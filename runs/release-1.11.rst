release-1.11: both designs' tops laid out again for the second mend of the join count, from a clean clone
=========================================================================================================

Release 1.11 is commit 5a9e8c4: the mend of member-04 (the count that a joining lane sits out, over every
member that is settled or sitting out, with each member's ``DESKEW`` moves taken off), its ten bench cases
and the model's drain to the word, the release hashes from a build of the mend and the figures that the
``--record`` runs of member-04 wrote into ``runs/signoff.csv``. The commit was cloned afresh beside the
specification's locked files, with an empty ``build/``, and run on the 15-core machine with 8 threads for
every sign-off run:

1. ``make layout`` and ``make layout-lags6`` side by side (103 and 107 s).
2. ``make signoff-lags6 SIGNOFF_ARGS=--release``: its two sign-off runs, then its own checks.
3. Once the derivative's two sign-off runs had ended, ``make signoff SIGNOFF_ARGS=--release``: the four
   sign-off runs one after another, then the own checks at both grades and the hashes.
4. After the four sign-off runs, ``make handoff-lags6``; after step 3, ``make handoff``.

Only one sign-off run ran at a time. The derivative's two sign-off runs and the four-lag partition's
first ran beside the three seeded mutant draws of member-04 (four threads, another checkout), which
shows in their bench time. Every sign-off run held the release bars, ``record`` included. Both
partitions' DEFs equal the builds before the mend, all four DEFs equal the ``--record`` builds of
member-04 byte for byte, and the four-lag netlists and DEFs equal the committed hashes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff-lags6``
     - SIGNOFF PASS for both configurations; ``signoff: 15 passed, 0 failed``
     - 35 min 42 s
   * - ``make signoff``
     - SIGNOFF PASS for all four configurations; ``signoff: 22 passed, 0 failed``
     - 52 min 0 s
   * - ``make handoff-lags6``, ``make handoff``
     - both hand-offs; every plain SDC figure within 5 ps of sign-off's SDC of its grade (0.1 ps at most)
     - 43 s, 55 s

The whole run took 70 minutes 12 seconds, from 02:58 to 04:09 by the machine's clock.

.. code-block:: text

   SIGNOFF PASS ttp_lane_lags6: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top_lags6: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  core_clk skew: 0.383 ns, from 1.696 ns at u_lane3/u_history.u_macro/A_CLK to 2.079 ns, limit 0.6 ns
   PASS  core_clk skew: 0.377 ns, from 1.628 ns at u_lane3/u_template.u_macro/A_CLK to 2.005 ns, limit 0.6 ns   (six lags)
   idle_ratio_pct slow 12.6   (four lags, 133 MHz; 13.4 at 160 MHz; 10.8 at six lags)

Figures against release 1.10:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.10
     - release-1.11
   * - Four lags, setup / hold, partition at 7.518 ns
     - +1.231 / +0.087 ns
     - the same
   * - Four lags, setup / hold, top at 7.518 ns
     - +1.563 / +0.101 ns
     - +1.493 / +0.109 ns
   * - Four lags, flat setup / hold at 7.518 ns
     - +1.387 / +0.090 ns
     - the same
   * - Four lags, setup at 6.25 ns: partition, top, flat
     - +0.123, +0.454, +0.119 ns
     - +0.123, +0.225, +0.119 ns
   * - Four lags, core clock insertion / skew over all levels
     - 2.108 / 0.543 ns
     - 2.079 / 0.383 ns
   * - Four lags, Gray buses, worst delay / spread
     - 1.048 / 0.564 ns
     - 1.048 / 0.579 ns
   * - Four lags, idle ratio at the slow corner, 133 / 160 MHz
     - 12.6 / 12.9%
     - 12.6 / 13.4%
   * - Four lags, synthesized cells, partition / top
     - 18,781 / 21,349
     - 18,781 / 22,659
   * - Four lags, static IR drop in the top, 133 / 160 MHz
     - 0.042 / 0.051%
     - the same
   * - Four lags, flow against sign-off, worst slack
     - within 0.4 ps (133 MHz), 3.9 ps (160 MHz)
     - within 5.8 ps (the top's hold at the slow corner)
   * - Six lags, setup / hold, partition / top
     - +0.696 / +0.086, +0.695 / +0.099 ns
     - +0.696 / +0.086, +0.652 / +0.098 ns
   * - Six lags, flat setup / hold
     - +0.695 / +0.079 ns
     - +0.658 / +0.081 ns
   * - Six lags, core clock insertion / skew
     - 1.983 / 0.380 ns
     - 2.005 / 0.377 ns
   * - Six lags, idle ratio at the slow corner
     - 10.5%
     - 10.8%
   * - Six lags, synthesized cells in the top
     - 21,327
     - 22,652
   * - Block bench sum in the sign-off runs
     - 20.4 to 25.1 s
     - 20.9 to 25.2 s
   * - Coverage with the block bench alone, lines / branches, top (four lags, six lags)
     - 100 / 99.0%, 100 / 99.1%
     - 100 / 99.0%, 100 / 99.2%
   * - Mutants, standard draw, block bench alone
     - 28 / 19, 27 / 19; six lags 28 / 19
     - the same

The idle ratio at 160 MHz rose by half a point and at six lags by 0.3; it stays under the limit of 15%
but over the 12% aimed at for four lags, and was not split by clock branch. The top's skew over all
levels fell to 0.383 ns, 0.217 ns under its limit. Not run here: the seeded mutant draws of the
partitions and of the six-lag top, and the damaged copies of earlier records.
