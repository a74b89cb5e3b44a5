bench-06: joins after a DESKEW write to another lane and after other lane accesses
================================================================================

The top keeps a copy of each lane's ``DESKEW`` to count the steps that a joining lane sits out. The
interface specification (Membership) has the top follow a lane's ``DESKEW`` from the writes that the lane
acknowledges, so only an acknowledged write to that lane's own ``DESKEW`` register may move the lane's
count. The testbench of release 1.11 could not tell that rule from a looser one. A copy of the register
port whose ``deskew_write`` ORs the lane's acknowledge with the decode of a ``DESKEW`` write, where the RTL
ANDs them, passed ``lanereset`` and every other CI test. With that copy every lane's ``DESKEW`` copy is
loaded for as long as the port's holding register holds a ``DESKEW`` write to any lane, and a lane's copy
is loaded with the write data of every access that the lane acknowledges (0 for a read).

Case
----

Commit 8f3f1b7 adds one case to the end of ``lanereset``, written from the interface specification by
another author than the RTL's, at one lane phase, ``DESKEW`` 9 and ``STEP_TIMEOUT`` 136. Lanes 0 to 2
step with lane 3 out and drained, and lane 2 leaves, drains and joins again three times:

1. after lane 3's ``DESKEW`` is raised to 49 (lane 3 stays out),
2. after a write of 120 to lane 1's ``HIST_INDEX``,
3. after a read of lane 1's ``DESKEW`` while the sources of lanes 0 and 3 hold for 64 lane cycles, so that
   lane 1 holds about 30 credits that lane 2 must sit out.

None of these accesses may move a member's count, so lane 2 must be aligned at each first mark
(``LANE_STATE`` 0x2A, ``LANE_FLAGS`` 0). Lane 3's source holds with lane 0's because a lane that drains
past a mark before the members reach it would end the bench's wait for the first marks early. The case
then sets ``HIST_INDEX`` back, evens the sources and joins the four again at ``DESKEW`` 9. The bench's
notes at seed 1 and 7.518 ns:

.. code-block:: text

   lane 2 joined again after lane 3's DESKEW rose from 9 to 49: lane 0 holds 8 words past DESKEW and lane 1 8
   lane 2 joined again after a write of 120 to lane 1's HIST_INDEX: lane 0 holds 8 words past DESKEW and lane 1 8
   lane 2 joined again after a read of lane 1's DESKEW while lane 0 held the step: lane 2 joined 30 cycles
     after lane 0's last word, with lane 1 holding 31 words past DESKEW

Runs
----

Every run below is Verilator as sign-off builds it, at seed 1, unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Result
   * - RTL of 8f3f1b7, four lags
     - ``lanereset`` at 7.518 and 6.25 ns; seeds 2 to 4 at both periods
     - BENCH PASS
   * - RTL of 8f3f1b7, six lags
     - ``lanereset`` at 7.518 and 6.25 ns
     - BENCH PASS
   * - RTL of 8f3f1b7, four lags
     - ``lanereset`` in the other simulator at 7.518 ns
     - BENCH PASS
   * - RTL of 8f3f1b7, four lags
     - the other eleven runs at 7.518 ns
     - BENCH PASS
   * - The copy with the OR, bench of 8081556
     - ``lanereset`` at 7.518 ns, four lags
     - BENCH PASS (the fault escapes)
   * - The copy with the OR, bench of 8f3f1b7
     - ``lanereset`` at 7.518 and 6.25 ns, four and six lags
     - BENCH FAIL, 10 mismatches each, at all three joins
   * - Copies with one half of the fault, bench of 8f3f1b7
     - ``lanereset`` at 7.518 ns, four lags
     - BENCH FAIL: loads from a held ``DESKEW`` write at all three joins, loads at every acknowledged
       access at the second and third, loads at lane reads alone at the third

The first mismatch on the copy with the OR, at 7.518 ns (the same line at six lags, and at cycle 63590
at 6.25 ns):

.. code-block:: text

   MISMATCH t=405686.316 ns cycle 53962: lane 2 joined again after lane 3's DESKEW rose from 9 to 49,
     LANE_STATE at the first marks: register 005 read 0000001a, expected 0000002a (mask ffffffff)

``lanereset`` grows from 400 to 416 us of simulated time at 7.518 ns and from 6.89 to 7.08 billion
instructions (+2.9%, counted with callgrind, since processor times moved by more than that between
repeats).

Sign-off
--------

Commit 8f3f1b7 was cloned afresh beside the specification's locked files, with an empty ``build/``, and
run with 8 threads: ``make signoff-lags6 SIGNOFF_ARGS=--release`` (with ``make layout`` beside its first
sign-off run), then ``make signoff SIGNOFF_ARGS=--release``. One sign-off run ran at a time.

.. code-block:: text

   SIGNOFF PASS ttp_lane_lags6: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top_lags6: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 15 passed, 0 failed                                   (53 min 7 s)
   SIGNOFF PASS ttp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_lane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ttp_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS ttp_top_160: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: 22 passed, 0 failed                                   (80 min 56 s)

Every slack, cell count, area, skew and coverage figure equals release-1.11's, the four-lag netlists and
DEFs equal the committed hashes, and the standard mutant draws read as before (28 / 19 in both
partitions and the six-lag top, 27 / 19 in the four-lag top). The whole run took 134 minutes, against
release-1.11's 70 (the antenna check alone took 1,141 s in ``make signoff``).

Sign-off's sum of the block bench's processor time read 32.1 to 40.4 s in these runs, and sign-off noted
a sum over 40 s for ``ttp_lane_160`` (40.4 s) and ``ttp_top_160`` (40.2 s), passing its check. The same
machine, quiet, ran ``--only design,bench`` on ``ttp_top`` twice on each commit, one after another:

.. list-table::
   :header-rows: 1

   * - Commit
     - Bench sum, first and second run
   * - 8081556 (release 1.11's bench)
     - 24.6 s, 21.7 s
   * - 8f3f1b7
     - 22.3 s, 21.6 s

So the new case's share is lost in the spread between repeats, and the rise in the whole runs comes from
the load of the run's other steps on this machine (design review D3).

Not run: the hand-offs (nothing that they hold changed), the copies with one half of the fault at other periods, lag counts and seeds, and the seeded
mutant draws on the new bench.
