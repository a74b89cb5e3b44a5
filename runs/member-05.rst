member-05: a join after every member's DESKEW was cut
=====================================================

Release 1.11 counts each member as at the ``DESKEW`` it had at its own join, and settles a joining lane at
once when the largest count is zero or below. That is right only while the group reads where the members'
join ``DESKEW`` put it. A step comes whenever every settled member holds a credit, so once every counted
member's ``DESKEW`` is below the one it joined at, the step runs on until the smallest cut is used up, and
every member then counts minus that cut. A lane that joined at the members' join ``DESKEW`` started that
many words behind the group, stayed pending with ``misaligned`` set, and every retry did the same. Both
designs share the RTL.

With every lane clock at one phase, frames of 128 words, the four lanes joined at ``DESKEW`` 40 and
``STEP_TIMEOUT`` 100, lanes 1, 2 and 3 cut to 30, 32 and 28 while they stepped, and lane 0 taken out and
joined again at 40 after its drain, release 1.11 read at the first marks:

.. code-block:: text

   MISMATCH t=424225.704 ns cycle 56428: lane 0 joined again at DESKEW 40 with the others cut to 30, 32 and 28,
     join 1, in the middle of a frame, LANE_STATE at the first marks: register 005 read 000000a9, expected 000000aa
   MISMATCH t=424248.258 ns cycle 56431: ... LANE_FLAGS at the first marks: register 006 read 00000010, expected 00000000

Mend
----

Commit e277ef4 makes a count below zero settle the lane as leading. The lane takes one ``adv_step`` at
each of its own credits while the other settled members get none, until it has read the words by which
the group was ahead, and the top drops the frame marks of those words, which come back four cycles after
their steps. The ``debt`` register is signed and counts the words still to read, so a lane that joins
during another's lead counts it as below zero, and the sitting-out count takes the group's own steps from
a register of its own, since ``adv_step`` now also carries the leading lane's steps.

The first form still read only 2 of the 8 words alone in the case above. The compare tree gave a lane left
out of the count a count of zero, so with every member below zero the largest count read zero, and only the
cycle's own step took it below. Commit f52a375 gives a lane left out the lowest count, and a register of
whether any member was counted keeps a join with none counted settling at once. The new case found this
before any layout was judged.

The interface and design specifications state under Membership what a ``DESKEW`` written to a member does
to the group's read position and to later joins. The group pauses for as many lane words as it had read
ahead, which leaves the members' buffers no fuller than at their join.

Tests
-----

The case ``joins_past_cut_members`` at the end of ``lanereset`` (commits 22517c0, 9b24993 and 25abf0e),
written from the interface specification by another author than the RTL's, joins lane 0 three times as
above, the third with the ``ALIGN`` write requested two cycles after the group's step of a mark, so that
the mark lies among the words that lane 0 reads alone. Each join must give ``LANE_STATE`` 0xAA and
``LANE_FLAGS`` 0 at the first marks, and ``FRAME_NUMBER`` one up a frame. The bench model now reads alone
exactly as many words as the block's count is below zero, worked out at the ``ALIGN`` write, and it agreed
with the block at every such join of the twelve runs (8, 8 and 8 in ``lanereset``, 128 in ``registers``;
printed from a scratch copy of the RTL, not kept).

The mend changes one earlier case: in ``registers``, lane 3 joins beside lane 0, whose ``DESKEW`` was cut
from 128 to 0, and now reads 128 words alone before lane 0's source holds. The case waits for that read
and has lane 3's source send 320 words plus lane 0's backlog, so lane 3 still loses words (72 on the mend,
200 on release 1.11, 8 modulo 16 on both) and every check stands.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - RTL
     - ``lanereset`` at 7.518 ns, four lags, seed 1
   * - release 1.11 (b3611bd)
     - fails at join 1 (the lines above); 15 messages, all from the new case
   * - e277ef4, a left-out lane counting zero
     - fails the same way
   * - the mend without the dropped marks
     - fails at join 3: ``LANE_FLAGS`` 0x10
   * - the mend with the group stepping during a lead
     - fails at join 1: 0xA9, 0x10
   * - the mend with a left-out lane counting zero again
     - fails at join 1: 0xA9, 0x10
   * - the mend (f52a375)
     - passes

On the mend, every run of the block bench passes at 7.518 ns in Verilator, and ``lanereset`` and
``registers`` pass at 6.25 ns, in the other simulator at 7.518 ns and at six lags. On release 1.11's RTL
``registers`` passes with the new bench. ``lanereset``'s simulated time at 7.518 ns grows from 416 to 433
us and its instructions by 3.1%.

A copy of the mend without the test for a counted member passes ``lanereset`` and ``registers``. By
reading, a join with a settled member always has one counted, since an aligned lane is never one whose
mark strayed, and with none aligned every settled member is counted, so no case reaches that guard.

Layout
------

Both designs' tops were laid out again from f52a375 (``make layout``, ``make layout-lags6``). Both
partitions' netlists and DEFs are release 1.9's byte for byte, and the layouts are the same at 4 and 8
threads. The four-lag top met the flow's timing with +0.113 ns of setup at 6.25 ns at the slow corner
(+0.269 ns for the first form), on the join count's compare tree into ``below_most_seen``.

The derivative's top came out with a core clock skew of 0.725 ns in the flow's final timing. Sign-off
failed its port skew, 0.569 ns against 0.5 (``u_remote.accepted_count[4]`` at 2.63 ns, mean 2.061), and
the own check read 0.670 ns over all levels against 0.6. The tree builder had padded four clock gates
with 12 buffers, and with each chain moved behind its gate the queue gate's 308 registers came at
2.60 ns against about 2.0 for the rest, the access gate's at 2.41. Removing the queue gate's chain
outright left its registers 0.35 ns early and the skew at 0.670 ns. Commit 329dad4 trims the chain behind
each gate named in ``TRIMMED_CLOCK_GATES`` (the derivative top's four), one buffer at a time from the gate,
while that brings the gate's registers nearer the clock's mean, and puts back a step that does not:

.. code-block:: text

   [INFO FLW-0922] u_access_gate.u_cell: registers at 2.467 ns, now 2.381 ns after 1 buffers trimmed, all at 2.227 ns
   [INFO FLW-0922] u_settings_gate.u_cell: registers at 2.216 ns, now 2.216 ns after 0 buffers trimmed, all at 2.227 ns
   [INFO FLW-0922] u_queue_gate.u_cell: registers at 2.781 ns, now 2.164 ns after 1 buffers trimmed, all at 2.227 ns
   [INFO FLW-0922] u_step_gate.u_cell: registers at 2.183 ns, now 2.183 ns after 0 buffers trimmed, all at 2.227 ns

The derivative top's skew then reads 0.310 ns in the flow and 0.476 ns over all levels
(``make check-clock-tree-lags6``), with +0.657 ns of setup at the slow corner. The four-lag top and both
partitions name no such gate and build byte for byte as before the stage was added.

Mutant draws
------------

Sign-off's mutant check on the four-lag top, with ``--only lock,design,bench,mutants`` on four threads:

.. list-table::
   :header-rows: 1

   * - Draw
     - RTL and bench
     - All / control
     - Survivors in the new logic
   * - standard
     - e277ef4, release 1.11's bench
     - 26 of 30 / 19 of 20
     - ``leading == 4'd0`` stuck at 1 in ``step_next`` (the group steps during a lead): the new case kills it
   * - standard
     - f52a375, the new bench
     - 27 of 30 / 19 of 20
     - none
   * - ``--seed 1``
     - f52a375, the new bench
     - 26 of 30 / 17 of 20
     - none
   * - ``--seed 2``
     - f52a375, the new bench
     - 28 of 30 / 17 of 20
     - none
   * - ``--seed 3``
     - f52a375, the new bench
     - 28 of 30 / 17 of 20
     - none

The standard draw's survivors are release 1.11's (numbers 4, 15, 17 and 106), and at six lags it leaves
4, 15 and 106 (28 of 30, 19 of 20), read from the log of a whole sign-off run that was stopped during its
DRC. The seeded draws' survivors are release 1.11's, numbered one higher where a mutant of the new logic
was drawn ahead of them: ``--seed 1`` 0, 9, 12, 29, 96, 98 and 109 (K2 to K8, H5), ``--seed 2`` 14, 31,
94, 105 and 107 (S7, S3, S3, S4, S6), ``--seed 3`` 1, 20, 99, 102 and 105 (S6, S1, S5, S5, S5). The mapping was
read from the mutants' lines and the design review, not simulated. The seeded draws were not run on the
partitions or at six lags.

Recorded figures
----------------

Commit 8e6e5e8 renews the three tops' figures in ``runs/signoff.csv`` from sign-off runs with ``--record``
and ``--only`` of every group but power, IR drop, gate simulation, coverage, mutants, DRC, LVS and levels.
The top's power figure counts each partition's power from the partition's own sign-off run of the same
GDS, and a run without those (the partitions' GDS carry their build's date) counts none and reads 18 to
23 mW in place of 94 to 105. The power figures therefore stay release 1.11's, and the release run's
``record`` check compares the new tops' power with them.
