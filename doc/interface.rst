Interface
=========

This is what the block shows at its ports and registers: the top's pins, the
partition's boundary, the register map, the arithmetic of every result, the
resets and the rules where two requests meet on one resource. The testbench
and the reference model are written from this page.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Notes
   * - ``core_clk``
     - 7.518 ns (133 MHz)
     - Register port, remote stream, steering word, all core logic
   * - ``lane_clk0`` to ``lane_clk3``
     - 8.0 ns (125 MHz)
     - Recovered lane clocks, of unknown phase to each other and to ``core_clk``
   * - ``core_rst_n``
     - asynchronous, active low
     - At least 16 ``core_clk`` cycles long
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - asynchronous, active low
     - At least 8 cycles of its lane clock long

All registers and the state described below start from their reset values
when the reset of their domain is released. In scan shift, a 40 ns test clock
drives every clock pin and ``test_mode`` and ``scan_en`` are high.

What a reset clears
~~~~~~~~~~~~~~~~~~~

A core reset clears every core register of the top and of all four lanes,
the remote queue and the loop. It also holds the write side of every lane at
pointer zero until the reset has ended and been seen on the lane clock, so
the elastic buffers restart empty. Lane words that arrive during a core reset,
and in the first 4 lane cycles after the core logic leaves reset, are dropped
and are not counted as lost.

A reset of lane N alone clears lane N's capture and write pointer. The core
side of lane N sees the reset through a synchronizer within 4 core cycles,
leaves the common step (the lane goes to the state ``out``), and drains. The
other lanes keep stepping and lose no sample. Lane N rejoins only when
software writes its bit in ``ALIGN`` again. Its registers, template and
history are kept.

No port accepts a transfer while the logic behind it is in reset:
``reg_ack`` and ``rmt_ready`` stay low during a core reset, and a lane word
is not written while its lane is in reset.

Lane reset release and template contents
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``lane_rst_nN`` rises, lane N drops the words sampled at the first six
rising edges of ``lane_clkN``, whether valid or not, and none of them is
counted as lost. The first word that can be written is the one sampled at the
seventh rising edge. This assumes the core is out of reset, and a core reset
adds its own delay as described above.

A core reset keeps the template words. A template write that a core reset
cuts short before its ``reg_ack`` may or may not have been performed, and no
other template word changes.

A core reset also keeps the history records. A reset that falls while a frame
writes its record leaves that record either as it was or as the frame writes
it, never a mix of the two, and the frames after the reset record as usual.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``lane_dataN``
     - in
     - 26
     - ``lane_clkN``
     - Bits 11:0 first sample, 23:12 second sample (both signed), 24 valid, 25 frame mark on the first sample
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``core_clk``
     - Register request and direction
   * - ``reg_addr``
     - in
     - 12
     - ``core_clk``
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ``core_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - One-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``core_clk``
     - Read data, valid in the cycle of ``reg_ack``
   * - ``rmt_valid``, ``rmt_data``
     - in
     - 1, 64
     - ``core_clk``
     - Remote record: bits 63:48 frame number, 47:0 remote peak time
   * - ``rmt_ready``
     - out
     - 1
     - ``core_clk``
     - The remote queue has room
   * - ``steer_word``
     - out
     - 80
     - ``core_clk``
     - Bits 79:32 frequency word, 31:0 phase word
   * - ``steer_valid``
     - out
     - 1
     - ``core_clk``
     - High for one cycle with each new steering word
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14
     - test clock
     - Bits 3N+2 to 3N for lane N, bits 13:12 for the top

Register port
~~~~~~~~~~~~~

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds all four until it samples ``reg_ack`` high. The block
raises ``reg_ack`` for exactly one cycle per access, with ``reg_rdata`` valid
in that cycle for a read (zero for a write). In the cycle after ``reg_ack``
the master may start the next access or lower ``reg_req``. A request still
high in the ``reg_ack`` cycle is not taken a second time. Accesses are served
one at a time, in order. A top register is acknowledged within 4 cycles of
the request; a lane access within 16 cycles, or later where it waits for an
SRAM as described below. Unmapped addresses read zero and ignore
writes.

Remote stream
~~~~~~~~~~~~~

A record moves when ``rmt_valid`` and ``rmt_ready`` are both high at a rising
edge of ``core_clk``. ``rmt_ready`` is high whenever the four-entry queue has
room and the core is out of reset. The remote peak time is signed, in units
of 2^-16 sample, like the local peak time below.

Steering word
~~~~~~~~~~~~~

``steer_word`` changes only in a cycle in which ``steer_valid`` is high, and
holds its value otherwise. It is zero after a core reset.

Partition boundary
------------------

Every signal is on ``core_clk`` unless stated, and is registered on both
sides except ``adv_ready`` and ``adv_step``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``lane_clk``, ``lane_rst_n``, ``lane_data``
     - in
     - 1, 1, 26
     - The lane's pins, as at the top
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - Core clock and the top's synchronized core reset
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 9, 32
     - Forwarded register access, same handshake as the register port
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - Acknowledge and read data
   * - ``ctl_run``
     - in
     - 1
     - The top is running (not stopped)
   * - ``adv_member``
     - in
     - 1
     - The lane is in the common step (``pending`` or ``aligned``); low: the lane drains
   * - ``adv_ready``
     - out
     - 1
     - One pulse for each word that becomes available to the step (a credit)
   * - ``adv_step``
     - in
     - 1
     - The common step: a member lane reads one word
   * - ``adv_frame``
     - out
     - 1
     - The word read at a step carried a frame mark; high exactly 3 cycles after that step
   * - ``adv_reset``
     - out
     - 1
     - The lane's write side is in reset (synchronized)
   * - ``fit_valid``
     - out
     - 1
     - The frame gave a result
   * - ``fit_position``
     - out
     - 16
     - Sample position of the centre lag in the frame
   * - ``fit_sum_early``, ``fit_sum_peak``, ``fit_sum_late``
     - out
     - 28 each
     - Running sums at the centre lag and its two neighbours, signed
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 3, 3
     - Scan: chains 0 and 1 on ``core_clk``, chain 2 on ``lane_clk``

The ``fit_`` outputs change only in the cycle exactly 16 cycles after
``adv_frame`` is high, and hold their values until the next such cycle. So
every aligned lane presents its result for a frame in the same cycle, and the
result stays stable for the whole of the next frame.

``cfg_rdata`` is zero in the cycle of a write's ``cfg_ack``, for a template
word as for a lane register, whatever the access before it read.

Core reset pulses within one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's reset synchronizer keeps the partition's ``core_rst_n`` low over at
least two core clock edges. Where the partition's ports are driven directly,
a pulse can also fall and rise between two edges. Such a pulse is shorter than
the specified minimum, and the partition gives no more than this subsection
states. It still clears every core register of the partition at the fall, and
the register port accepts no access that was in progress at the fall.

The access in progress is dropped, in whichever of its cycles the pulse
falls, from the cycle in which ``cfg_req`` rises to the cycle of its
``cfg_ack``. ``cfg_ack`` is low from the fall on, so an acknowledge in the
pulse's own cycle is withdrawn before the master samples it. ``cfg_rdata``
reads zero until the next acknowledge. The top clears ``cfg_req`` with the
same reset, and the dropped access then gets no acknowledge at all. A
template write is performed at the edge that raises its ``cfg_ack``, so a
pulse in the acknowledge's cycle leaves the word written, and a pulse in an
earlier cycle leaves it as it was. A write to a lane register is lost either
way, because the register takes its reset value. A
``cfg_req`` that is still high after the pulse is taken as a new request. Its
fields are sampled again at the first core clock edge after the pulse, and it
is acknowledged once, within the 16 cycles of a lane access. A request that
rises at the first edge after a pulse takes exactly as many cycles to its
``cfg_ack`` as after a reset of full length, also when the pulse falls in one
of the four cycles after an earlier ``cfg_ack``.

The lane registers read their reset values after the pulse, and the template
and history SRAMs keep their contents. ``HIST_INDEX`` is then 0, so the next
``HIST_DATA_LO`` read returns record 0, and ``HIST_DATA_HI`` reads zero until
that read has completed. For example, a template read while the lane is
stopped raises ``cfg_ack`` at the fifth core clock edge after ``cfg_req``
rises. A pulse just before that edge leaves ``cfg_ack`` low, and a read of the
same word afterwards returns the word as written.

A pulse while the correlator runs leaves no frame update pending, also when
it falls in the cycles in which a window ends and its update follows.
``FRAME_INDEX`` and ``LANE_STATUS`` then stay at 0, and the next
``HIST_DATA_LO`` read is acknowledged within the 16 cycles of a lane access.

``adv_reset`` is high from the fall until the third core clock edge after it.
The lane's write side samples the core reset only at core clock edges, so it
does not see the pulse. Its write pointer goes on counting, modulo 512, the
words written since the last core reset of the specified length, while the
read and credit pointers restart at word zero. The elastic buffer is
therefore not emptied, and the credits after the pulse are bounded rather
than exact. With ``w`` the write pointer at the pulse, a member lane credits
as follows:

* If ``w`` is 256 or less, it credits every word written after the pulse.
  If ``w`` is above 256, it credits every word from the one written when the
  write pointer comes round to word zero, ``512 - w`` words after the pulse,
  and the words written before that one can go uncredited without being
  counted as lost. Either way the lane credits every word from at most 256
  words after the pulse on, so it recovers without another reset.
* Besides these, it may credit again the words that the buffer still holds,
  which are those written since the last full reset and not written over
  since (256 at most). It never credits a word that the buffer no longer
  holds.

Only a core reset of the specified length restarts the buffer empty.

For example, with 88 words written since the last full reset, the present
design credits those 88 words again from word zero, one per cycle, and then
each new word. With 305 written, it credits nothing for the next 207 words,
and resumes with the 513th word since the full reset, which the pointer
writes at word zero.

Elastic buffer and common step
------------------------------

Capture
~~~~~~~

Every lane word is registered on ``lane_clk``. A word with valid low is
dropped. A valid word is written one lane cycle later into the elastic buffer
at the write pointer, as bits 11:0 first sample, 23:12 second sample, 24 frame
mark, and the 9-bit write pointer then advances. The pointer crosses to the
core clock in Gray code through a two-stage synchronizer; the read pointer
crosses back the same way.

If the buffer holds 256 unread words, a new valid word is not written: it is
lost, ``LANE_OVERFLOW_COUNT`` counts it and the ``overflow`` status bit is
set. The lane input is never stalled.

Credits and the step
~~~~~~~~~~~~~~~~~~~~

A member lane keeps a credit pointer. In each core cycle in which the
synchronized write pointer is more than ``DESKEW`` words ahead of the credit
pointer, the credit pointer advances by one and the lane pulses ``adv_ready``.
So each word is credited once, ``DESKEW`` words after it has been seen. The top
counts the credits of each member lane (a counter of 0 to 511). In every cycle
in which each settled member lane (see Membership) has a credit, counting a
pulse that arrives in that cycle, the top issues ``adv_step`` to the settled
members in the next cycle and takes one credit from each of them. A member lane
reads one word at each ``adv_step``, so no read can pass the write pointer,
whatever the deskew and however the pointers' delays line up. A read that would
pass the synchronized write pointer is still detected in the lane and sets the
``underflow`` status bit. A step while the lane's write side is in reset passes
no word on and never sets ``underflow``, although the buffer is then empty. The
core side sees that reset one cycle before ``adv_reset`` rises until one cycle
before it falls, so this holds in every cycle of high ``adv_reset`` but the
last.

With no settled member the top issues no step. A lane that is not a member
drains, with the read port of its SRAM disabled. In each core cycle in which
it holds more than ``DESKEW`` words its read pointer moves forward one word,
and otherwise it stays, so it never moves back. Its credit pointer follows
the read pointer. Because words keep arriving, a lane whose ``DESKEW`` is
lowered by N words, or that leaves the step with N words queued beyond
``DESKEW``, reaches its drain position only after about
``N / (1 - T / 8 ns)`` core cycles of period ``T``. That is about 16.6 cycles
a word at 7.518 ns and 4.6 at 6.25 ns, so 186 words take about 3,100 cycles
(23 us) at 7.518 ns.

Lane latency
~~~~~~~~~~~~

The lane latency of a frame mark runs from the rising ``lane_clk`` edge that
captures, at ``lane_data``, the word that credits the mark to the
``core_clk`` edge that loads the mark's word into the correlator input
register. That load is two cycles after the ``adv_step`` that reads the word.
The crediting word is the mark's own word at a ``DESKEW`` of 0 and the word
``DESKEW`` words later otherwise, so the deskew itself is not counted. The
time is taken in the aligned lane that captures its crediting word first,
rounded up to whole core cycles, and one cycle is added for a metastable
first stage in the write pointer's synchronizer. A simulation never shows that
cycle, so this count bounds from above the latency in silicon at the same
clock phases.

For example, at 7.518 ns a word captured 3.0 ns before a core edge, whose mark
is loaded at the seventh edge after that one, took 55.6 ns (7.4 cycles). Its
lane latency is 8 + 1 = 9 cycles.

Membership
~~~~~~~~~~

The top keeps each lane in one of three states.

.. list-table::
   :header-rows: 1

   * - State
     - In the step
     - Results used
     - Left by
   * - ``out``
     - no (drains)
     - no
     - a write of 1 to its ``ALIGN`` bit while enabled
   * - ``pending``
     - yes
     - no
     - a frame mark on a frame step, or the first mark with no lane aligned: to ``aligned``
   * - ``aligned``
     - yes
     - yes
     - a mark that disagrees: to ``pending``

A lane joins the step when software writes its ``ALIGN`` bit. Its read and
credit pointers are set at its drain position, ``DESKEW`` words behind its
synchronized write pointer, at the end of its first cycle as a member (the
first cycle in which ``adv_member`` is high). When other members are already
stepping, the joining lane then sits out as many steps as they had credited and
not yet read at that edge. The top takes that count as the largest count, at
that edge, of the members that were settled or sitting out in the joining
lane's first cycle as a member, aligned or pending. A member's count is its
credits, in the top's counter and on ``adv_ready``, plus the steps it still has
to sit out, plus the amount by which its ``DESKEW`` was raised since its own
join, less the amount by which it was lowered. While any lane is aligned, a
lane whose frame mark has set ``misaligned`` since it joined or was last
aligned is not counted. A member on
which the step waits holds fewer credits than the others and does not lower the
count. When no member is counted, or the count is zero, the joining lane
settles at once. A lane that sits out gets no ``adv_step`` and does not hold up
the step. A count below zero is the number of words that the group has already
read past the joining lane's first word. The lane then settles at once and
reads those words alone, one at each of its own credits, while the other
members hold their step, and the frame marks of those words are ignored. After
that the lane is settled: it takes part in and holds up every step, and reads
the same sample index as the others. With no settled member (a bootstrap, or
every other lane out), joining lanes are settled at once.

A ``DESKEW`` written to a member moves its credit pointer and not its read
position. The lane goes on reading the group's sample index and holds the
difference as credits beyond the others' (after a cut) or as fewer (after a
raise). The group reads as far as its members' credits allow, so a raise holds
its read position back by the raise, and once every member's ``DESKEW`` is
below the one it joined at, the group reads ahead of that position by the
smallest cut. A lane that joins later is lined up with the members as at the
``DESKEW`` they had at their own joins: it sits out the steps by which the
group trails that position, or reads alone the words by which the group is
past it, so that the group then reads at that position again. For example,
with four members joined at ``DESKEW`` 40 and three of them lowered to 30, 32
and 28, the group reads 8 words ahead once the fourth leaves. When that lane
joins again at 40, it reads 8 words alone while the others hold, and all four
then read the sample index that ``DESKEW`` 40 gives. The top follows each lane's ``DESKEW``
from the writes that the lane acknowledges. After a cut of N words the member's
credits reach their new level over about ``N / (1 - T / 8 ns)`` core cycles,
and after a raise of N once N more words have come, so software waits that
long before it writes ``ALIGN``, as it waits for a drain. A join in that time
starts off by the credits still to come.

Any state goes to ``out`` when the lane's ``LANE_ENABLE`` bit is cleared, when
``adv_reset`` is high, or on the step timeout. A member lane that gives no
credit pulse on ``adv_ready`` for ``STEP_TIMEOUT`` consecutive cycles is taken
out ``STEP_TIMEOUT + 3`` cycles after the cycle of its last pulse, whatever the
other lanes do, and its ``timeout`` bit is set. Members that fall silent
together therefore leave together. The count also runs while a lane sits out
steps. A joining lane counts from its first cycle as a member, which is the
cycle of its ``ALIGN`` write's ``reg_ack``. Holding at least ``DESKEW`` words,
it gives its first credit pulse two or three cycles later, or one more where
the write pointer's synchronizer goes metastable. ``STEP_TIMEOUT`` must be
above that time, or a joining lane is taken out at once.

The frame step is a step whose words carry a frame mark in every aligned
lane. The top sees the marks on ``adv_frame``. When the aligned lanes
disagree, the lowest-numbered aligned lane decides: a lane whose mark differs
from it goes to ``pending`` and sets its ``misaligned`` bit. A pending lane
whose mark falls on a step that is not a frame step also sets
``misaligned``, and stays pending. With no aligned lane, every pending lane
that shows a mark at one step becomes aligned, and that step is a frame step.

A lane aligns at its join only if, when its pointers are set, it holds at least
``DESKEW`` words and has drained to its drain position. One that holds fewer,
in the first ``DESKEW`` words after a lane reset or the first N words after
``DESKEW`` is raised by N, starts as many words ahead of the others as it
lacks. It gives its first credit only once it holds more than ``DESKEW`` words,
and can leave on the timeout before that. One that has not finished draining
starts behind the others, so after lowering ``DESKEW`` or taking a lane out,
software waits for the drain (Credits and the step) before it writes ``ALIGN``.
A member lane that lags, because its source was held or silent while the
joining lane's words kept coming, holds fewer credits and is outweighed by a
member that keeps up. When every counted member lags the joining lane, the
count cannot show it, and the joining lane starts ahead by the smallest lag.
A pending member that came out behind the others raises the count until its
first mark sets ``misaligned``. Since a join takes the read positions at one
core clock edge, lanes whose words of one index arrive less than a lane cycle
apart can also come out one word apart, at a join as at a bootstrap. A lane that comes out ahead or behind stays
pending and sets ``misaligned`` at its marks. Software then takes it out and
writes its ``ALIGN`` bit again.

``FRAME_NUMBER`` advances by one at every frame step, also while stopped.
Member lanes keep reading their elastic buffers at every step while stopped,
so the frame marks are still seen.

Software must keep ``STEP_TIMEOUT`` below the time the other lanes' buffers
can absorb, about ``(256 - DESKEW - 5) * 8 / 7.518 - 3`` core cycles (60 at
a deskew of 192), or the lanes that keep sending overflow before the silent
ones leave the step. The limit holds for any number of lanes that fall silent
together.

Correlator, peak and history
----------------------------

Samples are numbered from the frame mark: the first sample of the word that
carries the mark is sample 0. ``h[n]`` is template coefficient ``n``, with
``n`` from 0 to ``TEMPLATE_LENGTH - 1``, stored in template word ``n / 2``,
bits 15:0 for even ``n`` and 31:16 for odd ``n``. For each lag ``j`` from 0
to ``LAGS - 1`` the lane forms

``S[j] = sum over n of x[p - LAGS/2 + j + n] * h[n]``

exactly, in 37 bits, with signed samples and signed coefficients, where ``p``
is ``PREDICT`` as it stood when the frame's window opened. ``LAGS`` is a
build setting of the partition, an even number from 4 to 8, and every rule
on this page holds for each such value (see Number of lags below). The
window is the samples from ``p - LAGS/2`` to
``p + LAGS/2 + TEMPLATE_LENGTH - 2``. A lane correlates when it is a member
and running, from its first frame mark after both became true. If the next
frame mark arrives before the window has ended, the frame gives no result
and sets the ``short_frame`` bit. A ``PREDICT`` write that moves the window's
first sample to one already read leaves the frame without a window, so it is
short too.

Each sum is scaled to 20 bits: ``s[j] = sat20(S[j] >>> SUM_SHIFT)``, with an
arithmetic shift and saturation to the range -2^19 to 2^19 - 1. The frame's
largest sum is at ``m``, the lowest ``j`` with the largest ``s[j]``.

Averaging
~~~~~~~~~

The lane keeps a centre lag ``c``, a count ``k`` of frames in the average
(0 after a restart) and three running sums ``A_e``, ``A_p`` and ``A_l`` of 28
bits. The history SRAM holds one 64-bit record per frame at the address that
``FRAME_INDEX`` (the lane's count of correlated frames, modulo 256) held
before the frame, so the first record after a reset goes to address 0. It
holds bits 19:0 ``s[c-1]``, 39:20 ``s[c]``, 59:40 ``s[c+1]``, 63:60 ``c``.

At the end of each correlated frame, in this order:

#. If ``k`` is 0: when ``m`` is an edge lag (0 or ``LAGS - 1``), ``p`` moves
   one sample toward it, the frame gives no result, and steps 2 and 3 are
   skipped (no record is written and ``FRAME_INDEX`` does not advance).
   Otherwise ``c`` becomes ``m``.
#. The record for the frame is written. The running sums add ``s[c-1]``,
   ``s[c]`` and ``s[c+1]``, or start again from them when ``k`` is 0. If ``k``
   equals ``AVERAGE_COUNT``, the record written ``AVERAGE_COUNT`` frames
   earlier is subtracted; otherwise ``k`` grows by one.
#. If ``A_e`` or ``A_l`` is larger than ``A_p``, the centre moves one lag
   toward the larger of them (toward ``A_e`` on a tie). If the new centre
   would be an edge lag, ``p`` moves one sample in that direction instead.
   Either way ``k`` becomes 0.
#. Every change of ``p`` (by tracking, by the clamp, or by a write to
   ``PREDICT``) sets ``k`` to 0, so the next frame chooses the centre again.
   ``p`` is clamped to the range from ``LAGS/2 + 32`` to
   ``2 * FRAME_WORDS - TEMPLATE_LENGTH - LAGS/2 + 1``, and the ``clamp`` bit is
   set when the clamp acts. The clamp is applied at the end of every frame
   that is not short. The first 32 samples after a mark are a guard band: the
   previous frame's update is committed within 14 cycles of its last window
   sample, so it is always in place when the next window opens.

A short frame writes no record and leaves ``p``, ``c``, ``k``, the running
sums and ``FRAME_INDEX`` as they are.

A write to ``PREDICT`` replaces ``p`` at once and sets ``k`` to 0. Writes
below ``LAGS/2 + 32`` store ``LAGS/2 + 32``, so a window never opens inside
the guard band, and writes above 65,535 store 65,535. A write of ``PREDICT``
or ``TEMPLATE_LENGTH`` that lands within 4 cycles before a window opens may
apply to that window or to the next one; software that needs a known outcome
writes them while the lane is stopped or out of the step. A write of
``SUM_SHIFT`` or ``FRAME_WORDS`` applies to the update of every frame whose
last window sample comes after it, and one that lands within 14 cycles after
a window's last sample may apply to that frame or the next. A write to
``AVERAGE_COUNT`` also sets ``k`` to 0. Register writes are clamped on the
whole 32-bit value, compared as an unsigned number.

A write of ``TEMPLATE_LENGTH`` that lands while a window is open leaves that
window alone. Its sums run over the length that stood when it opened, and the
new length applies from the next window.

A write of ``PREDICT`` or ``AVERAGE_COUNT`` that lands after a window's last
sample, before that frame's update, leaves the update's own arithmetic alone.
The frame chooses its centre, writes its record, adds to the running sums and
decides its result with ``k`` and ``AVERAGE_COUNT`` as they stood at its last
window sample. A write that lands in the same cycle as the last window sample
counts as after it. The write then wins over what the update commits: ``p`` keeps
the written value and ``k`` is 0 after the update. Such a ``PREDICT`` write
also keeps that frame's clamp from acting, so the frame does not set the
``clamp`` bit. For example, with ``k`` at 3 and ``c`` at 1, a ``PREDICT``
write just after a window whose own sums peak at lag 2 does not make lag 2
the centre. ``c`` stays 1 unless step 3 moves it, and the next frame chooses
the centre again at the written ``p``.

The frame gives a result when ``m`` is not an edge lag, ``k`` is at least 1
after step 2, and step 3 did not restart the average. The lane then presents
``fit_valid`` = 1, ``fit_position = p - LAGS/2 + c`` with ``p`` as it stood
when the window opened, and the three running sums. Otherwise it presents
``fit_valid`` = 0, and the other outputs keep their previous values. The
presentation that follows the first frame mark after the lane starts (a join or
a rise of ``ctl_run``) closes no frame and has ``fit_valid`` = 0. So does the
presentation after a frame whose window was cut by a fall of ``ctl_run`` or of
``adv_member``. A frame whose window was complete when the lane stopped or left
the step still writes its record, counts in ``FRAME_INDEX`` and updates ``p``,
but presents ``fit_valid`` = 0. A rise of ``ctl_run`` and a rise of
``adv_member`` (a join) both restart the average.

A restart also drops a result that is still waiting to be presented. When
``ctl_run`` falls after the ``adv_frame`` of a mark that ends a complete
window, that frame's result is presented 16 cycles after the ``adv_frame``,
as at any stop. If ``ctl_run`` is high again in the 13th cycle after the
``adv_frame`` or earlier, the restart drops the result, and that presentation
has ``fit_valid`` = 0 with the other ``fit_`` outputs unchanged. A later rise
leaves the result presented. The top can restart that soon, since a
``CTRL.run`` write made as soon as ``STATUS`` reads stopped raises ``ctl_run``
within these cycles, but it does not fit the stopping frame, so the dropped
result is seen only at a partition's ports.

A join drops the result in the same way while ``ctl_run`` stays high. When
``adv_member`` falls after that ``adv_frame`` and is high again in the 13th
cycle after it or earlier, the presentation has ``fit_valid`` = 0, and a
later join leaves the result presented. While ``ctl_run`` is low the lane's
core clock runs down, and a join before the presentation may drop the result
or leave it. The top can do this: a ``LANE_ENABLE`` write that clears the
lane's bit, one that sets it again and an ``ALIGN`` write, requested back to
back with the first 3 to 8 cycles after the step that read the mark. The lane
was aligned at the frame step that ended the frame, so the fit of that frame
takes its ``fit_valid`` = 0 and leaves the lane out of the local time.

Number of lags
~~~~~~~~~~~~~~

``LAGS`` is 4 in the four-lag design and 6 in the six-lag derivative, and 8
is the largest value that the peak search serves. These values follow from
it:

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - Edge lags
     - Centres ``c``
     - Lowest ``p``
     - Window
     - ``fit_position``
   * - 4
     - 0 and 3
     - 1 and 2
     - 34
     - ``p - 2`` to ``p + TEMPLATE_LENGTH``
     - ``p - 2 + c``
   * - 6
     - 0 and 5
     - 1 to 4
     - 35
     - ``p - 3`` to ``p + TEMPLATE_LENGTH + 1``
     - ``p - 3 + c``
   * - 8
     - 0 and 7
     - 1 to 6
     - 36
     - ``p - 4`` to ``p + TEMPLATE_LENGTH + 2``
     - ``p - 4 + c``

The window holds ``LAGS + TEMPLATE_LENGTH - 1`` samples, and the highest
``p`` is ``2 * FRAME_WORDS - TEMPLATE_LENGTH - LAGS/2 + 1``. The record,
``CENTRE`` and the ``fit_`` outputs keep their widths, since ``c`` fits in
four bits at every value. No timing at the ports depends on ``LAGS``. The
``adv_frame`` pulse, the presentation 16 cycles after it, the commit of the
update within 14 cycles of the window's last sample and the 13th cycle of
the restart and join rules are the same at 4, 6 and 8.

For example, take ``TEMPLATE_LENGTH`` 2 with ``h[0]`` = 0, and ``p`` at its
lowest. The window is then samples 32 to ``LAGS + 32`` at every value, and
``S[j] = x[33 + j] * h[1]``. Let word ``i`` after the mark carry ``~i`` and
``i`` as its two samples, so that samples 32 to 40 read -17, 16, -18, 17,
-19, 18, -20, 19 and -21. The sums are then ``h[1]`` times 16, -18, 17 and
-19 at four lags, followed by 18 and -20 at six and by 19 and -21 at eight.
The largest sum is at lag ``LAGS - 2``, so the first frame after a restart
takes ``c`` = 2, 4 or 6. It records -18, 17 and -19 times ``h[1]`` as
``s[c-1]``, ``s[c]`` and ``s[c+1]`` at four lags, -19, 18 and -20 at six and
-20, 19 and -21 at eight, and presents ``fit_position`` 34, 36 or 38.

Fit, weighting and loop (top)
-----------------------------

Peak time of a lane
~~~~~~~~~~~~~~~~~~~

The top uses a lane's result for a frame only if the lane was aligned and the
block running at the frame step that started the frame, and still aligned, with
an agreeing mark, at the frame step that ended it. A lane that becomes aligned
at a frame step counts as aligned at that step, and still aligned means aligned
without a break from the one frame step to the other. The top latches the
results of all lanes in the cycle they are presented. Weights are taken at that
cycle; gains and ``FREQ_BASE`` are read when the loop uses them.

For such a lane with ``fit_valid`` = 1, with ``a``, ``b``, ``c`` the early,
peak and late running sums, ``D = a - 2b + c`` and ``N = a - c``. The lane is
valid for the frame if ``D < 0`` and its weight is not zero. Its offset, in
units of 2^-16 sample, is

``q = -sign(N) * min(floor(|N| * 2^16 / (2 |D|)), 2^15)``

so ``q`` stays within half a sample. Its peak time is
``t = fit_position * 2^16 + q``.

Local peak time
~~~~~~~~~~~~~~~

With no valid lane the frame ends without an update. Otherwise, with ``r`` the
lowest-numbered valid lane, ``d[i] = t[i] - t[r]`` clamped to
``±(2^20 - 1)``, ``W`` the sum of the valid lanes' weights and ``S`` the sum of
``WEIGHT[i] * d[i]`` over them, the local peak time is

``L = t[r] + sign(S) * floor(|S| / W)``

Frames shorter than the fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In normal operation a frame is at least 512 words long, and its fit ends
before the next frame's results are presented. Shorter frames are allowed
input, and an extra frame mark in the lowest-numbered aligned lane makes one.
The top does not fit a frame whose results are presented while the fit still
holds an earlier frame, which it does until the loop takes that frame's local
time. Such a frame gets no local time and no done event, and
``FRAME_DONE_COUNT`` does not count it.

Pairing with remote records
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top keeps the local peak times of the last four frames that gave one, each
with its frame number (the value ``FRAME_NUMBER`` held while the frame was
received, before the frame step that ended it) and a used flag. A remote record
is taken from the queue when the loop is idle, also while the fit works on a
frame, and it is then judged against the frames finished before that one. If
its frame number matches an unused local entry, the loop updates with that pair
and marks the entry used. If its frame number is later than the newest frame
that the loop has finished (by the signed 16-bit difference), the record stays
at the head of the queue until that frame is finished. Any other record is
dropped and counted in ``RMT_DROPPED``. So a record for a dark frame is dropped
once the loop has finished that frame. After a reset or a restart, until the
loop has finished its first frame, every record waits at the head.

Loop update
~~~~~~~~~~~

For a pair of local time ``L`` and remote time ``R`` (sign-extended to 49
bits): time of flight ``tau = (L + R) >>> 1`` and clock offset
``delta = (L - R) >>> 1``. The states are the clock offset ``theta`` (48 bits)
and the range rate ``rho`` (32 bits), both signed, in 2^-16 sample and 2^-16
sample per update. With ``mul(x, K) = (x * K) >>> 16``, ``K`` an unsigned
16-bit gain, and ``x`` saturated to 48 bits first:

* The first update after a restart sets ``theta = delta``, ``rho = 0`` and
  keeps ``tau`` as ``tau_prev``.
* Each later update sets ``theta = theta + mul(delta - theta, GAIN_OFFSET)``,
  ``rho = rho + mul((tau - tau_prev) - rho, GAIN_RATE)`` (saturated to 32
  bits) and ``tau_prev = tau``.
* The frequency word is ``FREQ_BASE + mul(theta, GAIN_FREQ_OFFSET) +
  mul(rho, GAIN_FREQ_RATE)``, modulo 2^48, and the phase word is bits 31:0 of
  ``theta``.

Every update issues one steering word with a one-cycle ``steer_valid``.

Run and stop
------------

``CTRL.run`` starts the correlators, history, fit and loop. When it is
cleared, the block stops at the first frame step after the loop has finished
a frame (with or without a steering word), or at once when no lane is aligned
and the loop is idle. Once ``run`` is cleared, the loop takes no remote
record after its next done event, so no update is in flight at the stop.
``STATUS.stopped`` then rises and ``ctl_run`` falls, and records still in the
queue are discarded and counted in ``RMT_DISCARDED``. While stopped, the
remote queue accepts records, counts them in ``RMT_DISCARDED`` and discards
them. Setting ``run`` again before the stop has come cancels the stop.

A frame's done event comes in the cycle after the loop takes the frame's
local time, or at the end of the update that a record matching in that cycle
starts. A record at the head of the queue in that cycle is still judged, so
it is used or dropped, or it waits and is discarded at the stop.

The frame that ends at the stopping frame step still completes in every lane
(its record is written, ``FRAME_INDEX`` counts it and its result is
presented), but the top does not fit it. The frame that starts there is
abandoned without a trace. When ``CTRL.run`` is set again, the loop
restarts (its first update is a first update), the queue and the local table
are emptied, each lane starts at its next frame mark and every average
restarts. The frame that ends at the first frame step after a start is
finished by the loop without an update and counted in ``FRAME_DONE_COUNT``.

Frames may be shorter than the time the fit takes from a frame step to its
local time, about 80 core cycles with four lanes. The fit can then still be
working on the frame before the stopping one when the block stops. That
frame's local time still replaces ``LOCAL_TIME``, but the loop drops it: it is
not kept for pairing, and ``FRAME_DONE_COUNT`` does not count the frame. A
write of 1 to ``CTRL.run`` in that time takes effect once the fit and the loop
are idle, so the new run still starts with an empty table.

Register map
------------

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x7770_0001
     - Block identifier
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``run``
   * - 0x002
     - ``STATUS``
     - R
     - 1
     - Bit 0 ``stopped`` (1 after reset), bit 1 ``lane_flags`` (1 while any bit of ``LANE_FLAGS`` is set; no state of its own), bits 7:4 lanes aligned
   * - 0x003
     - ``LANE_ENABLE``
     - RW
     - 0
     - One bit per lane
   * - 0x004
     - ``ALIGN``
     - W
     - 
     - Writing 1 to bit N moves an enabled lane N in state ``out`` to ``pending`` (reads 0)
   * - 0x005
     - ``LANE_STATE``
     - R
     - 0
     - Bits 2N+1:2N for lane N: 0 ``out``, 1 ``pending``, 2 ``aligned``
   * - 0x006
     - ``LANE_FLAGS``
     - R, W1C
     - 0
     - Bits 3:0 ``timeout``, 7:4 ``misaligned``, per lane, sticky
   * - 0x007
     - ``STEP_TIMEOUT``
     - RW
     - 32
     - Cycles without a credit pulse before a member leaves the step (see Membership), 16 bits
   * - 0x008
     - ``FRAME_NUMBER``
     - RW
     - 0
     - Local frame number, 16 bits; a write wins over a frame step in the same cycle
   * - 0x010 to 0x013
     - ``WEIGHT0`` to ``WEIGHT3``
     - RW
     - 64
     - Lane weights, 8 bits
   * - 0x018
     - ``GAIN_OFFSET``
     - RW
     - 0
     - 16 bits
   * - 0x019
     - ``GAIN_RATE``
     - RW
     - 0
     - 16 bits
   * - 0x01A
     - ``GAIN_FREQ_OFFSET``
     - RW
     - 0
     - 16 bits
   * - 0x01B
     - ``GAIN_FREQ_RATE``
     - RW
     - 0
     - 16 bits
   * - 0x020, 0x021
     - ``FREQ_BASE_LO``, ``FREQ_BASE_HI``
     - RW
     - 0
     - Bits 31:0 and 47:32 of the base frequency word
   * - 0x028, 0x029
     - ``LOCAL_TIME_LO``, ``_HI``
     - R
     - 0
     - Last local peak time, bits 31:0 and 33:32 (sign-extended)
   * - 0x02A, 0x02B
     - ``THETA_LO``, ``_HI``
     - R
     - 0
     - Clock offset state, bits 31:0 and 47:32 (sign-extended)
   * - 0x02C
     - ``RHO``
     - R
     - 0
     - Range rate state
   * - 0x030
     - ``RMT_ACCEPTED``
     - R
     - 0
     - Records accepted while running, 16 bits, wrapping
   * - 0x031
     - ``RMT_USED``
     - R
     - 0
     - Records used by an update
   * - 0x032
     - ``RMT_DROPPED``
     - R
     - 0
     - Records dropped unmatched
   * - 0x033
     - ``RMT_DISCARDED``
     - R
     - 0
     - Records accepted while stopped
   * - 0x034
     - ``STEER_COUNT``
     - R
     - 0
     - Steering words issued
   * - 0x035
     - ``FRAME_DONE_COUNT``
     - R
     - 0
     - Frames finished by the loop, with or without an update

The counters from 0x030 to 0x035 are 16 bits wide and wrap.

Lane registers
~~~~~~~~~~~~~~

Lane N's window starts at 0x800 + 0x200 * N. Offsets 0x000 to 0x0FF hold the
template words; offsets 0x100 and up hold the registers.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000 to 0x0FF
     - template
     - RW
     -
     - Two coefficients per word
   * - 0x100
     - ``DESKEW``
     - RW
     - 0
     - Words, 8 bits; writes above 192 store 192
   * - 0x101
     - ``TEMPLATE_LENGTH``
     - RW
     - 2
     - Samples, 10 bits, 2 to 512 (writes outside are clamped)
   * - 0x102
     - ``PREDICT``
     - RW
     - 256
     - ``p``, 16 bits, ``LAGS/2 + 32`` to 65,535 (writes outside are clamped)
   * - 0x103
     - ``AVERAGE_COUNT``
     - RW
     - 1
     - Frames, 9 bits, 1 to 256 (clamped)
   * - 0x104
     - ``SUM_SHIFT``
     - RW
     - 0
     - 5 bits, 0 to 17 (clamped)
   * - 0x105
     - ``FRAME_WORDS``
     - RW
     - 512
     - Frame length in words, 16 bits, 512 to 32,768 (clamped), for the clamp of ``p``
   * - 0x106
     - ``LANE_STATUS``
     - R, W1C
     - 0
     - Sticky bits: 0 ``overflow``, 1 ``underflow``, 2 ``clamp``, 3 ``edge`` (set by every correlated frame whose largest sum is at an edge lag, whatever ``k``), 4 ``short_frame``, 5 ``template_rejected``, 6 ``deskew_clamped``
   * - 0x107
     - ``LANE_OVERFLOW_COUNT``
     - R
     - 0
     - Words lost, 16 bits, saturating
   * - 0x108
     - ``CENTRE``
     - R
     - 0
     - Bits 3:0 ``c``, 16:8 ``k``
   * - 0x109
     - ``HIST_INDEX``
     - RW
     - 0
     - History address for the data registers, 8 bits
   * - 0x10A
     - ``HIST_DATA_LO``
     - R
     -
     - Reads record ``HIST_INDEX`` from the SRAM and returns bits 31:0
   * - 0x10B
     - ``HIST_DATA_HI``
     - R
     -
     - Bits 63:32 of the record read by the last ``HIST_DATA_LO``
   * - 0x10C
     - ``FRAME_INDEX``
     - R
     - 0
     - Correlated frames, 16 bits

Status bits added in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``LANE_STATUS`` bit 6 ``deskew_clamped``. Sticky, cleared by writing 1 to
  it like the other bits, 0 after reset. It is set in the cycle in which a
  write to ``DESKEW`` stores 192 for a written value above 192. The whole
  32-bit value is compared, as in every clamped register write, so a value
  with only bits above bit 7 set (0x100, say) sets it too. A write of
  exactly 192, or of any value up to 192, does not set it, and does not clear
  it either. Writing 0 to bit 6 leaves it as it is.
* ``STATUS`` bit 1 ``lane_flags``. Read only: 1 while any bit of
  ``LANE_FLAGS`` is set, with no state of its own. It follows each of the
  eight flags as they are set and as they are cleared by a write of 1 to
  ``LANE_FLAGS``; a write to ``STATUS`` changes nothing.

Both bits were added by a change of the metal layers alone on release 1.2's
layouts, which the design specification describes in its section Metal-only
changes. From release 1.4 they are plain RTL in a new layout.

A register read that goes to an SRAM (a template word and ``HIST_DATA_LO``)
is acknowledged one cycle later from release 1.4 on, since the SRAM's data is
registered before it answers. It stays within the 16 cycles of a lane access,
or later where it waits for the SRAM.

Where requests meet
-------------------

* Template SRAM. The correlator reads the template at each step inside the
  window. A register read of the template is served in the first cycle in
  which the correlator does not read it. A template write while the lane is
  running is acknowledged, not performed, and sets ``template_rejected``.
  While stopped, writes are performed.
* History SRAM. The frame's own history access (the read of the oldest
  record and the write of the new one) comes first; a ``HIST_DATA_LO`` read
  that meets it waits and then reads the SRAM, so it returns the record as
  written by that frame.

  A ``HIST_DATA_LO`` read that reaches the SRAM before the frame's access
  returns the record as it stood before that frame. The access starts at most
  9 core cycles after the first ``core_clk`` edge at or after the capture, at
  the lane pins, of the word that credits the window's last word (``DESKEW``
  words after it), taken in the member lane that captures it last. The bound
  counts one metastable cycle in the pointer synchronizer. A read reaches the
  SRAM 4 cycles after its request rises at the register port, so a read
  requested 5 or more cycles after that edge returns the record that the
  frame leaves. Each step still queued at that edge (after ``DESKEW`` falls,
  or while the step catches up after a hold) delays the access by one cycle
  more. At most 256 - ``DESKEW`` steps can be queued there, with the
  ``DESKEW`` of that member lane. Every queued step reads a word that the
  lane's buffer still holds at that edge, and the buffer holds at most 256
  unread words, all captured before the crediting word. ``DESKEW`` of them
  are the window's last word and the words that follow it, which no queued
  step reads.
* Running sums and ``PREDICT``. A write to ``PREDICT`` in the cycle of the
  frame-end update wins over tracking, and restarts the average.
* Remote queue. A record that arrives while the loop takes the head of the
  queue is queued behind it. With four records queued, ``rmt_ready`` is low.
* Step. Credits that arrive in the cycle of a step are counted before the
  step takes its credit.
* Status bits. A set and a write-one-to-clear of the same bit in one cycle
  leave it set.
