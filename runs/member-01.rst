member-01: a lane joining a stepping group, members silent together, and the drain's Gray code
==============================================================================================

Tests at the top's ports and a reading of the pointer crossings found three faults of release 1.8's lane
membership and elastic buffer, shared by the four-lag design and the six-lag derivative:

- A lane that joined a group already stepping started at its drain position, the synchronized write
  pointer less ``DESKEW``, while the members' read pointers trailed their credit pointers by the credits
  in the top's counter, in flight on ``adv_ready`` and in the step register. It read about two words
  ahead of the group and set ``misaligned`` at every mark (``LANE_STATE`` 0x6A for lane 3). The block
  bench's own rejoins passed only because it paused every lane for 24 lane cycles before each ``ALIGN``
  write, which empties that pipeline.
- A member's idle count ran only while it held no credit, so a second silent member kept the unspent
  credit of its last word and began to count only after the first had left. At ``DESKEW`` 149 and
  ``STEP_TIMEOUT`` 92 the step stopped for about two timeouts and lanes 0 and 2 lost 75 and 76 words.
- A draining lane's read pointer went to its drain position in one cycle, from 69 to 255 when ``DESKEW``
  fell from 186 to 0, six bits of its Gray code at once, while the lane side compares its synchronized
  copy for ``full``.

Tests
-----

Commit da1a2cd adds the cases, written from the interface specification. ``lanereset`` ends with every
lane clock at one phase and frames of 128 words: lanes 3 and 0 leave and rejoin at ``DESKEW`` 35, lane 3
is reset and rejoins, and each must be aligned at its first mark with no flag set; lanes 1 and 3 fall
silent on one word and one word apart at ``DESKEW`` 149, and four words apart at ``DESKEW`` 2, and each
must read ``out`` within ``STEP_TIMEOUT`` + 16 cycles of its own last word with no word lost in lanes 0
and 2. The partition bench asserts that ``read_gray`` changes at most one bit a core cycle while the lane
is up and out of core reset, and its ``buffer`` run drains from ``DESKEW`` 186 to 0 and from a member that
leaves with about 50 words queued.

On release 1.8's RTL, at 6.25 and 7.518 ns, four and six lags and seeds 1 to 5:

.. code-block:: text

   MISMATCH lane 3 back after leaving at DESKEW 35, LANE_STATE at its first mark: register 005 read 0000006a, expected 000000aa
   lane 3 in the step at a LANE_STATE read requested 109 cycles after the core edge that follows its last word's capture, the bound being 108
   read pointer Gray code went from 071 to 197 in one core cycle

Lane 0 rejoined reads 0xA9, the one-word-apart case loses 75 and 76 words and takes lane 3 out after
about 190 cycles, and the four-words-apart case after 244 against a bound of 135. The partition bench's
``template``, ``history`` and ``window`` runs also trip the assertion at some periods. Lanes silent on
the same word leave together within the bound on release 1.8 too, so that case does not fail before the
mend; it stays as the specification's main statement.

Mend
----

Commits 1d2fc42 and c396bf5:

- The top drives one ``adv_step`` per lane. A joining lane's pointers are set at the end of its first
  cycle as a member; in its second cycle the top takes the lowest settled member's credits in the
  counter and on ``adv_ready`` as the number of steps that the lane sits out, and counts them down. The
  lane then settles and holds up the step. With no settled member, joining lanes settle at once, as in a
  bootstrap.
- The idle count runs on credit pulses alone (``credit_seen <= adv_ready``).
- The drain moves the read pointer one word a cycle while the lane holds more than ``DESKEW`` words. Its
  clear to zero in a lane reset comes while the lane side's synchronizer is held in reset, so the
  crossing waiver's reason now states that.

A first version compared each cycle the joining lane's credits in the counter, on ``adv_ready`` and in
its step register with the reference's, and let the lane take part once they matched. The existing
``lanereset`` and ``registers`` runs failed on it (lane 0 back after 100 words read 0xA9): after the
bench's pause, a lane whose first credit came a cycle after the reference's saw the group step without
it. The count taken once, when the pointers are set, matches a bootstrap at any phase, and the existing
rejoins pass again.

On the mend every run of both benches passes at four and six lags, 6.25 and 7.518 ns, in both simulators,
``lanereset`` with seeds 1 to 5; the silent lanes read ``out`` 3 to 9 cycles past ``STEP_TIMEOUT`` after
their last capture. ``signoff run --only design,bench`` passes for ``ttp_top``, ``ttp_top_160`` and
``ttp_top_lags6``.

Layout
------

Both designs were laid out from the mend (``make layout``, ``make layout-lags6``, 8 threads each, 3
minutes), and ``signoff run --only slack,electrical`` passed on all six configurations. The whole
sign-off run of ``ttp_top`` then failed on one goal:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 5.652e+06 (at most 5.65e+06)

The per-lane step registers and join counters took the top's cells after the scan swap to 358,814 um2,
and the column that 41% fill gives, rounded up to 10 um, from 440 to 450 um (a die of 2,530 x
2,233.98 um). Commit 7b3e67c holds the column at 440 um, as the derivative does, so the die and the pin
places are release 1.8's; the cells fill 41% of it. The top was laid out again, and the whole sign-off
runs of all six configurations passed with ``--record``, one at a time, 8 threads, on the bench of the
mend's branch (before da1a2cd):

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.8
     - member-01
   * - ``ttp_lane`` setup / hold at 7.518 ns
     - +1.427 / +0.076 ns
     - +1.231 / +0.087 ns
   * - ``ttp_lane_160`` setup at 6.25 ns
     - +0.248 ns
     - +0.123 ns
   * - ``ttp_top`` setup / hold at 7.518 ns
     - +1.808 / +0.086 ns
     - +1.664 / +0.093 ns
   * - ``ttp_top_160`` setup at 6.25 ns
     - +0.584 ns
     - +0.396 ns
   * - ``ttp_lane_lags6`` setup / hold
     - +0.757 / +0.080 ns
     - +0.641 / +0.056 ns
   * - ``ttp_top_lags6`` setup / hold
     - +0.900 / +0.064 ns
     - +0.833 / +0.097 ns
   * - Synthesized cells, partition / top (four lags)
     - 18,864 / 20,626
     - 18,781 / 21,044
   * - Synthesized cells, partition / top (six lags)
     - 25,330 / 20,549
     - 25,250 / 21,046

The record runs' mutant checks met the bars (partition 28 / 19 at both designs). The top's survivors
include ``u_step.g_lane[0].joining`` stuck at 1 (control logic), which the old bench cannot see, since
its rejoins follow a pause that empties the step pipeline; the release run judges it with the cases of
da1a2cd.

Not run here: the ``--seed 2`` and ``--seed 3`` mutant draws, and the damaged copies of earlier records
against the new bench.
