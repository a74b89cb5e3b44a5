member-04: the join count beside lagging, sitting-out and re-deskewed members
============================================================================

Release 1.10's top took the number of steps that a joining lane sits out as the largest credit count, in
the counter and on ``adv_ready`` at the pointer edge, of the aligned settled members (of every settled
member when none was aligned). A member's count is the group's debt toward the joining lane only while
that member credits each sample index when the joining lane does, and two cases broke that at both
designs, since they share the RTL.

- When the step waits on every aligned member, none of them keeps up, and a pending member that does was
  left out. With every lane clock at one phase, ``DESKEW`` 20 and ``STEP_TIMEOUT`` 111, lane 0 joined and
  settled, the sources of lanes 1 and 3, the only aligned lanes, held for 48 lane cycles, and lane 2's
  ``ALIGN`` was written 22 cycles into the hold. Lanes 1 and 3 held no credit and lane 0 about 20, so lane
  2 settled at once, ahead of the group, and stayed pending with ``misaligned`` set (``LANE_STATE``
  0x9A, ``LANE_FLAGS`` 0x40).
- A member whose ``DESKEW`` is lowered while it steps keeps reading the group's index and holds the cut
  as credits beyond the others' for as long as it stays. At ``DESKEW`` 49, with lane 2 lowered to 33, the
  largest count took lane 2's 16 extra credits, and every later rejoin of lane 3 started 16 words behind
  (0x6A). Release 1.9 had aligned such rejoins unless the lowered member was the lowest-numbered.

A lane still sitting out after its own join was not counted either.

Mend
----

Commit 025a860 counts every member that is settled or sitting out, aligned or pending, and a lane that
sits out counts its credits plus the steps it has left. The top keeps a copy of each lane's ``DESKEW``,
taken from the writes that the lane acknowledges (the register port's forwarded ``DESKEW`` write and its
``cfg_ack``, clamped to 192 as the lane clamps it), and the amount by which it moved since the lane's
join. A member counts as at the ``DESKEW`` it had when it joined. A lane whose mark has disagreed, or
strayed, since it joined or was aligned is left out; commit d1dfeef limits that to the cycles in which
some lane is aligned, since a case run before it was added to the bench showed that the lanes that
disagreed with a deciding lane that then leaves are the only ones that keep an index (lane 3 joined
beside lanes 1 and 2 settled at once and came out ahead, 0x94 at 6.25, 6.9 and 7.518 ns, where release
1.10 aligned it). The count's inputs sit on the step's event branch, whose gate now also opens on an
``ALIGN`` write, a lane's ``DESKEW`` write and a joining lane's first cycle.

The first form added the late ``adv_ready`` pulses to the largest count and clamped the sum at zero
behind them: the top's flow timing missed 6.25 ns by 0.113 ns on 17 endpoints into the lanes' ``debt``
registers. Commit 41f3de7 sums from registers the four counts that the first cycle's step and the pulses
of both cycles can leave, each with its test for zero or below, and the late signals only pick one. The
top then met 6.25 ns with +0.262 ns in the flow's final timing at the slow corner (+0.764 ns for the
six-lag top at 7.518 ns). A count of zero or below settles the lane at once; it is zero when no member
is counted, and below zero only after a ``DESKEW`` lowered just before the join.

A model of the counters in Python, run outside the project on 300,000 random cases of counts, steps still
to sit out, ``DESKEW`` moves, strayed lanes and pulses, gave the same outcome from the pipelined form as
from the count taken directly at the pointer edge in every case (settle at once, or the same number of
steps); a copy of the model without the lanes that held one less gave 1,262 mismatches.

The interface and design specifications state the count and what a ``DESKEW`` written to a member does
to later joins, once, under Membership, with the window after such a write in which a join starts off,
and the lags that no count can see.

Tests
-----

Ten cases at the end of ``lanereset``, written from the interface specification by another author than
the RTL's, each at one lane phase. The bench model decides a join by word position: a joining lane sits
out until a stepping member's next word reaches its first word, with no credits and no ``DESKEW``
correction of its own. Commit a2d00c0 first makes the model hold back a draining lane's words at one a
core cycle, as the block does; it held a few words too long, since it counted each word from when the
model passes it, some five cycles after the block's synchronized write pointer shows it, and at six lags
``registers`` then predicted a lane behind that the block had drained and aligned (LANE_STATE 0x6A
expected, 0xAA read, in the derivative's sign-off runs on e21dec8). Commit 3f20658 moves an out lane's
read position in the model by the block's rule, one word in each cycle in which the words that the block
has seen written past it are more than ``DESKEW``, and a join takes back exactly the words that the block
holds beyond ``DESKEW``: at the joins of ``registers`` and ``lanereset`` with seeds 1 to 3 at the three
periods and both lag counts, the model's count of words held equalled the block's in 3,254 of 3,258 and
was one word off in 4 (a lane that leaves while the others step, at seed 1, 6.25 and 6.9 ns). The other
eleven runs' logs are release 1.10's line for line at both lag counts.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Release 1.10's RTL
     - Damaged copy of the mend
   * - A: lane 2 joins while lanes 1 and 3, the aligned ones, hold, beside lane 0 pending (216a5c5)
     - 0x9A, ``LANE_FLAGS`` 0x40
     - passes on both copies below
   * - B: lane 2's ``DESKEW`` from 49 to 33 while it steps; lane 3 rejoins twice (216a5c5)
     - 0x6A, then ``misaligned`` set
     - passes on both copies below
   * - 3: lane 3 joins while lane 2 sits out and lanes 0 and 1 hold (3104961)
     - 0x6A, 0x80
     - sitting-out lanes left out: 0x6A, 0x80
   * - 4: lane 3 joins beside lane 1, which came out behind and showed it (3104961)
     - passes
     - lanes whose mark disagreed counted: 0x66, 0x20
   * - 5a: five joins swept across the last step that lane 3 sits out (09b1899)
     - 0x98, 0x40 at every point
     - sitting-out lanes left out: 0x98, 0x40 at -2 to 0
   * - 5b: five joins swept across the timeout of lane 0, the only aligned lane (09b1899)
     - 0x94, 0x61 and 0x68 at -2 to 0 (each point alone)
     - passes
   * - 6: lane 3 joins beside lanes 1 and 2, which disagreed with lane 0, after lane 0 left (846352d)
     - passes
     - strayed lanes left out with none aligned (427f4a6's RTL): 0x94, 0x60
   * - 7: lane 0 joins at once after lane 1's ``DESKEW`` rose from 0 to 192 (28a23ce)
     - aligns lane 0 (0xAA), where the rule makes it overflow
     - bit 8 of lane 0's count held at 0: no overflow
   * - 8: lane 3 joins while lanes 0 and 1 hold, beside lane 2 lowered from 49 to 33 (cbfe733)
     - 0x6A
     - bit 7 of lane 2's ``DESKEW`` move held at 0: 0x6A, 0x80
   * - 9: three joins swept across the cycle in which lane 2, one credit below lanes 0 and 1, pulses twice
       while they hold (71ad1f0)
     - passes
     - ``debt_source[2]`` inverted in the lanes that held one less: 0x6A, 0x80 at the middle point

The sweeps of 5a and 5b request the ``ALIGN`` write from two cycles before to two after the cycle that
the bench counts; the bench reads no internal signal, and a probe of the design's internals that was not
kept showed that offset 0 met the exact cycle in both sweeps at seed 1 and the three periods. Case 7 is
the only one whose count passes 255: it lies in the window after a member's ``DESKEW`` rose, which the
interface specification says starts off, and for it alone the model takes the count that the case works
out from the specification's rule and loses a member's words beyond the buffer's 256 (129 to 131 words
lost in the block against 135 to 138 in the model, within the case's margin of 24).

On the mend, ``lanereset`` passes with seeds 1 to 8 at 6.25, 6.9 and 7.518 ns at four lags (24 of 24),
with seeds 1 to 3 at the three periods at six lags (9 of 9), and in the other simulator at seed 1; the
whole bench passes at seed 1 in both simulators (12 of 12). Its simulated time at seed 1 and 7.518 ns
grows from 263.5 us to 400 us, against the run's limit of 600 us, and its processor time in the other
simulator from 1.03 s to 1.45 s.

Mutant draws
------------

Sign-off's mutant check on the top, with the RTL of the mend:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bench
     - All / control
     - Survivors in the new logic
   * - standard
     - cases A to 6
     - 27 of 30 / 18 of 20
     - bit 8 of lane 0's count stuck at 0: case 7 added
   * - standard
     - cases A to 8
     - 27 of 30 / 19 of 20
     - none
   * - ``--seed 1``
     - cases A to 7
     - 25 of 30 / 17 of 20 (bar 26 over all modules)
     - bit 7 of lane 2's ``DESKEW`` move stuck at 0: case 8 added
   * - ``--seed 1``
     - cases A to 8
     - 26 of 30 / 17 of 20
     - none
   * - ``--seed 2``
     - cases A to 7
     - 27 of 30 / 17 of 20
     - none
   * - ``--seed 3``
     - cases A to 7
     - 27 of 30 / 17 of 20
     - ``debt_source[2]`` inverted in the lanes that held one less: case 9 added
   * - ``--seed 3``
     - cases A to 7 and 9
     - 28 of 30 / 17 of 20
     - none

The three seeded draws on 5a9e8c4, with every case and the model of 3f20658, read 26 of 30 and 17 of 20
(``--seed 1``), 27 and 17 (``--seed 2``) and 28 and 17 (``--seed 3``), each over both bars, with no
survivor in the new logic; the standard draw of the release run is in release-1.11.

Every other survivor of the three seeded draws lies in logic that the mend did not change, or whose
reason it leaves standing, and maps to a row of the design review: ``--seed 1`` numbers 0, 9, 12, 28, 96,
98 and 109 to K2, K3, K4, H5, K6, K7 and K8; ``--seed 2`` numbers 14, 30, 34, 94, 105 and 107 to S7, S3,
S3, S3, S4 and S6 (``credit_seen`` of lane 3 now also picks the pointer edge's sum, which is read only
after a join's first cycle, well after the reset); ``--seed 3`` numbers 1, 20, 98, 101 and 104 to S6, S1,
S5, S5 and S5. This mapping was read from the RTL, the design review and the earlier records, not
simulated. The reading found that S6's reason does not cover a power-up in which the capture's accept
synchronizer starts at zero, which no run and no pin reaches; the row now says so.

Layout and sign-off
-------------------

Both designs were laid out from d1dfeef (``make layout``, ``make layout-lags6``, 8 threads, about a minute
each). Neither partition's RTL changed, and both partitions' netlists and DEFs are release 1.9's byte for
byte; the tops are new, in the same dies and pins. ``make signoff SIGNOFF_ARGS=--record`` on e21dec8
(cases A to 5) passed 21 of 22 steps; the 22nd, the release hashes, still held release 1.10's. The four
sign-off runs gave SIGNOFF PASS and wrote their figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.10
     - member-04
   * - ``ttp_top`` setup / hold at 7.518 ns
     - +1.563 / +0.101 ns
     - +1.493 / +0.109 ns
   * - ``ttp_top_160`` setup at 6.25 ns
     - +0.454 ns
     - +0.225 ns
   * - Flat setup / hold at 7.518 ns, flat setup at 6.25 ns
     - +1.387 / +0.090, +0.119 ns
     - +1.387 / +0.090, +0.119 ns
   * - Top cells, synthesized / placed
     - 21,349 / 27,191
     - 22,659 / 29,338
   * - Top cell area
     - 417,011 um2
     - 436,142 um2
   * - Core clock insertion / skew over all levels
     - 2.108 / 0.543 ns
     - 2.079 / 0.383 ns
   * - Idle ratio, slow / typical / fast, 133 MHz
     - 12.6 / 12.3 / 12.3%
     - 12.6 / 12.3 / 12.4%
   * - Idle ratio, slow / typical / fast, 160 MHz
     - 12.9 / 12.5 / 12.6%
     - 13.4 / 13.1 / 13.1%
   * - Partition figures at both grades
     - release 1.9's
     - the same

The top grew by 1,310 synthesized cells (6%) and 4.6% of cell area: the four 12-bit sums of each lane's
count, the compare tree at 12 bits, the four sums at the pointer edge, and 72 registers (each lane's
``DESKEW`` copy and move, the strayed flags). The idle ratio at 160 MHz rose by half a point, the idle
run's cells from 10.932 to 11.428 mW at the typical corner; it was not split by clock branch.

``make signoff-lags6 SIGNOFF_ARGS=--record`` on e21dec8 passed its own checks, but both sign-off runs
failed the block bench's ``registers`` run at six lags (``LANE_STATE`` 0x6A expected, 0xAA read), which the
model's drain queue of a2d00c0 mispredicted; the checks that build on that bench (coverage, mutants and
gate simulation) failed with it. After 3f20658 the two sign-off runs with ``--record`` passed on the merged
bench (SIGNOFF PASS ``ttp_lane_lags6`` and ``ttp_top_lags6``); they wrote the same figures as the failed
run. The derivative's top reads +0.652 / +0.098 ns (+0.695 / +0.099 ns in release 1.10), 22,652
synthesized cells (21,327), flat +0.658 / +0.081 ns, a skew over all levels of 0.377 ns and an idle ratio
of 10.8%, 10.5% and 10.6% (10.5%, 10.2% and 10.3%); its partition's figures are unchanged.
