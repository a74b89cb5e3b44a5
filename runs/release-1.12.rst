release-1.12: both designs' tops laid out again for the join beside cut members, from a clean clone
==================================================================================================

Release 1.12 is commit 8af0c60: the mend of member-05 (a joining lane that the group has read past reads
those words alone while the others hold), its bench case, the derivative top's trimmed clock gate padding,
the specifications' Membership, the release hashes from a build of 329dad4 and the tops' figures that the
``--record`` runs of member-05 wrote into ``runs/signoff.csv``. The commit was cloned afresh beside the
specification's locked files, with an empty ``build/``, and run on the 15-core machine with 8 threads for
every sign-off run:

1. ``make signoff-lags6 SIGNOFF_ARGS=--release``: its layout, its two sign-off runs, then its own checks.
2. ``make signoff SIGNOFF_ARGS=--release``: the layout, the four sign-off runs one after another, then the
   own checks at both grades and the hashes.
3. ``make handoff-lags6``, then ``make handoff``.

Only one sign-off run ran at a time. The CI gate of ci-18 (three chains of four threads) ran beside the
first ten minutes of step 1, and the three seeded mutant draws of member-05 (four threads, another
checkout) beside the rest of step 1, which shows in its times. Every sign-off run held the release bars,
``record`` included. Both partitions' netlists and DEFs equal the builds before the mend, and the four-lag
netlists and DEFs equal the committed hashes.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff-lags6``
     - SIGNOFF PASS for both configurations; ``signoff: 15 passed, 0 failed``
     - 59 min 21 s
   * - ``make signoff``
     - SIGNOFF PASS for all four configurations; ``signoff: 22 passed, 0 failed``
     - 77 min 11 s
   * - ``make handoff-lags6``, ``make handoff``
     - both hand-offs; every plain SDC figure within 5 ps of sign-off's SDC of its grade
     - 56 s, 60 s

.. code-block:: text

   SIGNOFF PASS ttp_lane_lags6: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top_lags6: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  core_clk skew: 0.356 ns, from 1.637 ns at u_lane2/u_history.u_macro/A_CLK to 1.993 ns, limit 0.6 ns
   PASS  core_clk skew: 0.476 ns, from 1.764 ns at u_lane2/u_template.u_macro/A_CLK to 2.240 ns, limit 0.6 ns   (six lags)
   idle_ratio_pct slow 12.9   (four lags, 133 MHz; 13.6 at 160 MHz; 11.0 at six lags)

Figures against release 1.11:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.11
     - release-1.12
   * - Four lags, setup / hold, partition at 7.518 ns
     - +1.231 / +0.087 ns
     - the same
   * - Four lags, setup / hold, top at 7.518 ns
     - +1.493 / +0.109 ns
     - +1.382 / +0.094 ns
   * - Four lags, flat setup / hold at 7.518 ns
     - +1.387 / +0.090 ns
     - +1.381 / +0.090 ns
   * - Four lags, setup at 6.25 ns: partition, top, flat
     - +0.123, +0.225, +0.119 ns
     - +0.123, +0.114, +0.113 ns
   * - Four lags, core clock insertion / skew over all levels
     - 2.079 / 0.383 ns
     - 1.993 / 0.356 ns
   * - Four lags, Gray buses, worst delay / spread
     - 1.048 / 0.579 ns
     - 1.048 / 0.571 ns
   * - Four lags, idle ratio at the slow corner, 133 / 160 MHz
     - 12.6 / 13.4%
     - 12.9 / 13.6%
   * - Four lags, synthesized / placed cells in the top
     - 22,659 / 29,338
     - 22,907 / 29,188
   * - Four lags, top power in sign-off's workload run, 133 / 160 MHz
     - 93.689 / 105.477 mW
     - 93.997 / 105.826 mW
   * - Four lags, static IR drop in the top, 133 / 160 MHz
     - 0.042 / 0.051%
     - 0.045 / 0.054%
   * - Four lags, flow against sign-off, worst slack
     - within 5.8 ps
     - within 3.9 ps (the partition's setup at 6.25 ns)
   * - Six lags, setup / hold, partition / top
     - +0.696 / +0.086, +0.652 / +0.098 ns
     - +0.696 / +0.086, +0.653 / +0.092 ns
   * - Six lags, flat setup / hold
     - +0.658 / +0.081 ns
     - +0.657 / +0.069 ns
   * - Six lags, core clock insertion / skew
     - 2.005 / 0.377 ns
     - 2.240 / 0.476 ns
   * - Six lags, idle ratio at the slow corner
     - 10.8%
     - 11.0%
   * - Six lags, synthesized / placed cells in the top
     - 22,652 / 27,830
     - 22,903 / 28,281
   * - Six lags, top power in sign-off's workload run
     - 104.458 mW
     - 104.837 mW
   * - Six lags, flow against sign-off, worst slack
     - within 7.3 ps
     - within 10.7 ps (the top's hold at the slow corner)
   * - Block bench sum in the sign-off runs
     - 20.9 to 25.2 s
     - 26.7 to 32.1 s
   * - Coverage with the block bench alone, lines / branches, top (four lags, six lags)
     - 100 / 99.0%, 100 / 99.2%
     - the same
   * - Mutants, standard draw, block bench alone
     - 28 / 19, 27 / 19; six lags 28 / 19
     - the same

The tops grew by about 250 synthesized cells (1.1%): each lane's leading flag, its signed 11-bit step
count and the four dropped-mark stages, and the register of the group's own step. Every top power figure
lies within 0.4% of release 1.11's, which the ``record`` check compared, since the ``--record`` runs of
member-05 left power out. The derivative top's skew over all levels rose from 0.377 to 0.476 ns with
the padding that its tree builder now puts in front of four clock gates, of which the flow trims what
brings their registers nearer the mean (member-05); it stays 0.124 ns under its limit. The four-lag
idle ratio rose by 0.3 point at 133 MHz and 0.2 at 160 MHz, the idle run's cells by 0.23 and 0.26 mW at
the typical corner; it stays under the limit of 15% and over the 12% aimed at, and was not split by
clock branch. The four-lag top's worst setup path at 6.25 ns is the join count's compare tree into
``below_most_seen``, +0.114 ns against +0.225 ns in release 1.11.

The whole run took 138 minutes 28 seconds, from 18:15 to 20:34 by the machine's clock. Not run here: the
seeded mutant draws of the partitions and of the six-lag top, and the damaged copies of earlier records.
