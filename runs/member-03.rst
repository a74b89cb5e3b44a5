member-03: a join while the step waits on the lowest-numbered member
====================================================================

Release 1.9's top took the number of steps that a joining lane sits out from the lowest-numbered settled
member: its credits in the counter and on ``adv_ready`` when the lane's pointers were set. That is the
group's count only while that member's credits keep up with the others'. When the step waits on it, its
credit pointer lags, it holds the fewest credits, and the joining lane starts ahead of the group.

With every lane clock at one phase, ``DESKEW`` 9 and ``STEP_TIMEOUT`` 136, lane 3 out and drained, lane 0
silent, and ``ALIGN`` written for lane 3 about 40 cycles after lane 0's last word, lanes 1 and 2 held about
40 credits and lane 0 none. Lane 3 sat out no step, its first mark came 41 steps before the others', and it
stayed pending with ``misaligned`` set (``LANE_STATE`` 0x68). While it was a member every step waited for
its credits, so lanes 1 and 2 kept the stall's backlog, 119 words at ``DESKEW`` 9, and their latency from
the pins stayed that far over the limit of 10 cycles until lane 3 left. A member held for less than
``STEP_TIMEOUT`` does the same. Both designs share the RTL.

Mend
----

Commit a6b7315 takes the largest count, in the counter and on ``adv_ready``, of the aligned settled
members, or of every settled member when none is aligned. A settled lane that is still pending may read
another index than the group, so it is left out when any lane is aligned.

The top's layout of that RTL missed setup at 6.25 ns in the flow's final timing, -0.151 ns on 18
endpoints, on a path from ``settled`` through the compare tree and the late ``adv_ready`` to a lane's
``debt`` register (5.8 ns of logic). Commit e29900c finds the largest count and the lanes that hold it, or
one less, in the joining lane's first cycle and registers them (17 registers). In its second cycle, at the
pointer edge, the top takes off the first cycle's step, which lowers every settled count by one, and adds
the credit pulses of both cycles, which can raise the lanes that held the most by two, or those that held
one less by one. A model of the counters in Python, run outside the project on 200,000 random cases of
counts, pulses and lane sets, gave the count at the pointer edge in every case. Only ``adv_ready`` of the
second cycle is late, and it now picks between three sums found from registers. The lanes counted are those
aligned and settled in the first cycle; a lane that settles or is aligned at that edge is not counted, and
one that leaves at it still is. The interface and design specifications state this (Membership).

Tests
-----

Commits 424dd69 and 5299dd0 add three cases to the end of ``lanereset``, written from the interface
specification, at one lane phase, ``DESKEW`` 9 and ``STEP_TIMEOUT`` 136:

- Lane 3 leaves, drains and is enabled again, lane 0 goes silent on word 24 of a frame, and lane 3's
  ``ALIGN`` is written 40 cycles after lane 0's last word, while lanes 1 and 2 hold 33 to 41 words past
  ``DESKEW``. ``LANE_STATE`` must read 0x6A while the step waits, then 0xA8 with ``LANE_FLAGS`` 0x01 at
  lane 3's first mark and two frames later.
- The same with lane 0's source held for 80 lane cycles, less than ``STEP_TIMEOUT`` at every period: 0xAA
  with no flag.
- Lane 0 leaves and rejoins while the step waits on lane 1, held for 80 lane cycles, with the credits on
  lanes 2 and 3. This is the only join in the bench whose largest count lies in lanes 2 or 3 while lanes 0
  and 1 hold fewer, and sign-off's mutant draw on a6b7315 left ``credits_low[6]`` stuck at 1 in the compare
  of the two halves alive until it was added.

The bench model now keeps a lane that joins a stepping group out of the step until the members' next word
reaches its first word, which is the rule at one lane phase; the other eleven runs' logs are byte for byte
as before at seed 1 and 7.518 ns. After a hold the other three sources hold as long, so that the four send
the same words again.

.. code-block:: text

   release 1.9's RTL, case 1:  LANE_STATE 0x68 (lane 3 pending), LANE_FLAGS 0x81
   release 1.9's RTL, case 2:  LANE_STATE 0x6A, LANE_FLAGS 0x80
   release 1.9's RTL, case 3:  LANE_STATE 0xA9, LANE_FLAGS 0x10 (lane 0 pending and misaligned)
   compare mutant copy:        case 3 as on release 1.9, cases 1 and 2 pass

On release 1.9's RTL each case fails when run alone at 6.25, 6.9 and 7.518 ns (seed 1), the three together
fail in both simulators at the three periods, and cases 1 and 2 together at four and six lags with seeds 1
to 3. On the mend ``lanereset`` passes with seeds 1 to 8 at the three periods at four and six lags (48 of
48), in the other simulator at seed 1, and the whole bench passes at seed 1 (12 of 12). The run takes
about 1.05 s of processor time, against 0.98 to 1.03 s, and 263 us of simulated time, against 234 us,
with a limit of 600 us.

Sign-off's mutant check on the top with the bench of 5299dd0 caught 27 of 30 and 19 of 20 in control
logic, as release 1.9; the survivors are O5 (two), O6 and R1's ``deliver_template`` of the design review.

Layout and sign-off
-------------------

Both designs were laid out from e29900c (``make layout``, ``make layout-lags6``, 8 threads, under 2
minutes each). Neither partition's RTL changed, and both partitions' netlists and DEFs are release 1.9's
byte for byte; the tops are new. A whole ``make signoff`` of the four-lag design on a630792 (the bench of
424dd69 without the third case) passed every sign-off check and every own check, and failed only
``record`` at both tops, against release 1.9's recorded figures:

.. code-block:: text

   fail cell_area_um2: 4.1701e+05, recorded as 4.0736e+05 (within 8.15e+03)
   fail setup_slack_ns: 0.45371, recorded as 0.58999 (within 0.125)      (ttp_top_160)

The top's cells grew by 305 synthesized cells (21,349) and 2.4% of cell area for the compare tree, its
registers and the repair around them. The four sign-off runs with ``--record`` on 5299dd0 then passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.9
     - member-03
   * - ``ttp_top`` setup / hold at 7.518 ns
     - +1.690 / +0.088 ns
     - +1.563 / +0.101 ns
   * - ``ttp_top_160`` setup at 6.25 ns
     - +0.590 ns
     - +0.454 ns
   * - Top cells, synthesized / placed without fill
     - 21,044 / 26,327
     - 21,349 / 27,191
   * - Top mutants, all / control
     - 27 / 19
     - 27 / 19
   * - Partition figures at both grades
     - release 1.9's
     - the same

``make signoff-lags6 SIGNOFF_ARGS=--record`` on the same sources then passed 15 of 15 steps: the
derivative's top reads +0.695 / +0.099 ns (+0.781 / +0.096 ns in release 1.9), 21,327 synthesized
cells, a skew over all levels of 0.380 ns and an idle ratio of 10.5% at the slow corner (10.3%); its
partition's figures are unchanged.

The own checks of the four-lag run read a core clock skew over all levels of 0.543 ns (limit 0.6 ns; release 1.9
read 0.460 ns), insertion 2.108 ns, and an idle ratio of 12.6%, 12.3% and 12.3% at 133 MHz (12.2%,
11.9% and 11.9% in release 1.9). At the typical corner the idle run's sequential, combinational and clock
power rose by 0.10, 0.12 and 0.10 mW. A trial that fed the compare tree zeros outside a joining cycle
left the idle run's combinational power where it was (1.625 against 1.609 mW typical) and the ratio at
12.6%, so the tree does not toggle in the idle run, and the trial was dropped; the rise is not split
further.
