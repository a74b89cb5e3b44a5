Design specification
====================

dromedary-ttp is the two-way time-transfer processor of a free-space
optical-comb timing terminal, built in IHP SG13G2. It receives four
photodetector lanes from the digitizer's receivers, each on its own recovered
125 MHz clock, and aligns them on the 133 MHz core clock. Every frame, each
lane is correlated against a stored pulse template, the peak region is
averaged over up to 256 frames and the peak time of each lane is fitted. A
two-state loop then combines the local peak time with the remote terminal's
peak time for the same frame and drives the 80-bit steering word of the
timebase synthesizer.

What is seen at the ports and registers, with the arithmetic of every result,
is given in the interface specification, and this page does not repeat it. Both
levels have been taken to GDS and through the sign-off command at the specified
outline at two core clock grades in runs signoff-10 and signoff-11 (layouts of
commit 08f4137, RTL of commit 2dcaccb), the layouts of release 1.4. Figures below name the run
that made them, and those of earlier runs (lane-04, top-05, checks-01 on the
RTL of commit d6cfc45, signoff-05 of release 1.0, signoff-07 of release 1.1,
signoff-08 of release 1.2 and signoff-09 of release 1.3) are kept where they
explain a decision; a section that describes an earlier release's layout says
so. The plan's figures are kept beside
them where the comparison matters, and those that rested on cell estimates are
marked as estimates.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Estimate
     - After synthesis
   * - Lane partition
     - ``ttp_lane``
     - ``u_lane0`` to ``u_lane3``
     - Capture, elastic and deskew buffer, correlator, peak search,
       averaging and history
     - 16,000 cells, 3 SRAMs
     - 18,924 cells (signoff-08)
   * - Top
     - ``ttp_top``
     -
     - Credits and step, membership, fit, weighting, pairing, loop,
       register port
     - 13,000 cells of its own
     - 20,663 cells of its own (signoff-08)

The partition is hardened once and placed four times. Its size is set mostly
by the correlator, through the parameter ``LAGS``, the number of correlator
lags per lane, and the tracking window is ``LAGS`` samples wide. The plan
allowed any even value from 4 to 8 and left the choice to synthesis, aiming
at 16,000 cells per partition. ``LAGS`` is 4. The first synthesis (lane-s01)
and its trial syntheses at the other values gave these counts without
buffers:

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Cells without buffers
     - 17,918
     - 21,033
     - 24,165
     - 27,129
     - 30,041

Each lag adds about 3,000 cells, and 4 comes nearest 16,000, still 12% over
it. The interface specification gives the arithmetic for ``LAGS`` = 4.

The top's own logic came out at about 20,500 cells after synthesis against
the estimate of 13,000. The estimate was low. Nothing was padded or cut, and
the top's column was widened to hold the logic (see Floorplan).

The clocks are ``core_clk`` (7.518 ns, or 6.25 ns in the 160 MHz grade; see
Core clock grades) and ``lane_clk0`` to ``lane_clk3``
(8.0 ns) at the top, and ``core_clk`` and ``lane_clk`` in the partition. The
lane clocks have equal frequency and unknown phase, and are asynchronous to
``core_clk``. The modes are ``func`` and ``shift``. In ``shift`` a 25 MHz
test clock (40 ns) drives every clock root, so the whole design is one clock
domain while the chains shift. Timing is closed at the slow corner (1.08 V,
125 C) with 5% OCV and at the fast corner, with 250 ps of setup and 50 ps of
hold uncertainty.

Data flow
---------

Capture
~~~~~~~

Each lane word carries two 12-bit samples, a valid bit and a frame mark. It is
registered on ``lane_clk`` beside the elastic buffer's write port, and a word
with valid low is dropped. A valid word is written into the elastic buffer on
the next lane edge, and the 9-bit write pointer advances on that same edge. The
capture register drives the SRAM's write port directly, because one more
register stage would use up most of the latency margin.

Elastic and deskew buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a two-port 256x32 SRAM. Port A writes on ``lane_clk`` and port B
reads on ``core_clk``. Each side passes its pointer to the other in Gray code
through a two-stage synchronizer. The deskew is programmed in lane words of
8 ns, from 0 to 192, and lines the four lanes up on one sample index. Because
133 MHz is above 125 MHz the reader catches up with the writer, and in steady
state about 6% of core cycles (1 - 7.518/8) carry no step. The lane input
cannot be stalled, so an overflow is counted and flagged, never pushed back.

In steady state a lane holds its deskew plus about five words, which are the
words still in the pointer synchronizer and in the credit and step registers.
At the largest deskew of 192 that is about 197 of the 256 words. The common
step may then stop for about 59 words (63 core cycles) before that lane
overflows. Members that fall silent stop the step until the top takes them
out, ``STEP_TIMEOUT + 3`` cycles after each one's last credit pulse (see
Membership). So at deskew 192 ``STEP_TIMEOUT`` must stay below about 60 to
keep the other lanes from overflowing, for any number of lanes that fall
silent together (an estimate from the pipeline counts above). At deskew 0 the
same reasoning allows about 264 cycles.

Credits and the common step
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A member lane keeps a credit pointer beside its read pointer. Whenever the
synchronized write pointer is more than ``DESKEW`` words ahead of the credit
pointer, the credit pointer advances by one and ``adv_ready`` pulses for one
cycle. Each word is therefore credited once, ``DESKEW`` words after the lane
has seen it.

The top keeps a credit counter for each lane. In a cycle in which every settled
member lane has a credit, counting a pulse that arrives in that cycle, the top
sets the settled members' step registers for the next cycle and takes one
credit from each of them in the same cycle. The decision and the deduction
happen together, so one credit can never pay for two steps, whatever the delays
on the two boundary paths. A member lane reads one word at each ``adv_step``,
and no read can pass the write pointer. The lane still compares each read with
the synchronized write pointer and flags an underflow, as a check on the
scheme.

The top has one step register for each lane, which drives that partition's
``adv_step`` with no logic after it, because a lane that joins a group already
stepping must sit out some of the others' steps (see Membership). Each lane
gates the step with its registered copy of ``adv_member``. That copy lags the
top's membership by one cycle, just as ``adv_step`` lags the decision, so a
lane takes the steps decided while it was a member and no others. In the lane,
the gated step drives the read port's ``B_MEN`` and ``B_REN`` and the increment
of the read pointer. The credit register drives ``adv_ready`` directly.

Membership
~~~~~~~~~~

The top owns membership. Each lane is ``out``, ``pending`` or ``aligned``, with
the transitions given in the interface specification (Membership). A pending or
aligned lane is a member, takes part in the step once it has settled (see
below) and is told so on ``adv_member``.

A lane that is out drains, with its SRAM read port disabled. Its read pointer
moves forward one word a core cycle while the lane holds more than the deskew,
never moves back, and its credit pointer follows it. The read pointer's Gray
code therefore changes by at most one bit a cycle, apart from its clear to zero
in a reset (see Resets). The lane reads faster than words arrive and can never
overflow, but it takes long to reach its new drain position after the deskew
is lowered (interface specification, Credits and the step). A member that
leaves with words queued drains the same way.

The partition raises ``adv_reset`` while its write side is in reset, and the
top takes the lane out in the next cycle without waiting for the step timeout.
A member lane that gives no credit pulse on ``adv_ready`` for ``STEP_TIMEOUT``
consecutive cycles is taken out ``STEP_TIMEOUT + 3`` cycles after the cycle of
its last pulse, whatever the other lanes do, so members that fall silent
together leave together. A credit held in the top's counter does not stop the
count. A joining lane counts from its join, so ``STEP_TIMEOUT`` must be above
the time to its first credit pulse (interface specification, Membership).

``adv_member`` is registered on both sides and reaches the lane two cycles
after the top's state changes. A joining lane's read and credit pointers are
set at its drain position at the end of its first cycle as a member. At that
edge the other members' read pointers trail their credit pointers by the
credits in the top's counter and on ``adv_ready``, and the joining lane must
sit out as many steps as a member whose credits keep pace with its own. A
member on which the step waits holds fewer than the others, so the top takes
the largest count. Every member that is settled or sitting out is counted,
aligned or pending, and a lane that sits out counts the steps it has left. A
``DESKEW`` written to a member moves its credit pointer and not its read
position, so the top keeps a copy of each lane's ``DESKEW``, taken from the
writes that the lane acknowledges, and counts the member as at the ``DESKEW``
it had when it joined. While any lane is aligned, a lane whose mark has set
``misaligned`` since it joined or was aligned reads another index and is left
out. The top finds the
largest count in the joining lane's first cycle and registers it with the lanes
that hold it or one less. In the second cycle it sums from registers the four
counts that the first cycle's step and the credit pulses of both cycles can
leave, and the late ``adv_ready`` and step decision only pick one, so that
neither the compare tree nor an adder lies behind them. A count of zero
settles the lane at once. Above zero it sits out that many steps, with no
``adv_step`` and without holding up the step, and then settles. Below zero the
group has read that many words past the lane's first word, which happens once
every counted member's ``DESKEW`` is below the one it joined at, since the step
then runs ahead by the smallest cut. The lane then settles and takes one
``adv_step`` at each of its own credits while the other settled members get
none, until it has read those words. The marks of these words come back four
cycles after their steps and the top drops them. The group's pause is as many
lane words as it had read ahead, so the members' buffers hold no more than at
their join. Either way the lane then takes part in and holds up every step, and
reads the same sample index as the others. With
no settled member, in a bootstrap or with every other lane out, joining lanes
settle at once, since all of them start from an empty pipeline. A lane that
leaves is dropped from the decision and its counter is cleared in the same
cycle. Its copy of ``adv_member`` falls in time to block the first step decided
without it.

The word read at each step takes its frame mark into the read data register,
and the lane shows it on ``adv_frame`` three cycles after the step. A frame
step is a step on which every aligned lane shows a mark. The top counts
frames there (``FRAME_NUMBER``) and checks the lanes' alignment there.

Latency from the lane pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound is 10 core cycles plus the deskew, counted in lane words of 8 ns.
A credit is given ``DESKEW`` words after the word is seen, so the deskew adds
its own number of lane cycles and the rest is counted here for the worst
phase of the lane clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Clock
     - Cycles
   * - Capture register, then SRAM write and pointer update on the next lane
       edge
     - lane
     - 1
   * - Pointer synchronizer, worst phase with one metastable cycle
     - core
     - 3
   * - Credit register in the partition (``adv_ready``)
     - core
     - 1
   * - Step register in the top (``adv_step``)
     - core
     - 1
   * - SRAM read, then the read data register at the correlator input
     - core
     - 2
   * - Wait for a lane whose word arrives up to one word later at the same
       deskew
     - lane
     - 1
   * - Total
     -
     - 7 core and 2 lane cycles, 68.6 ns, 9.13 core cycles

This leaves 0.87 core cycles (6.5 ns) of margin. The three synchronizer
cycles assume that a new pointer value reaches the first synchronizer stage
within one core cycle, which the 6.0 ns limit on the Gray buses ensures. The
built buses take at most 0.84 ns (signoff-08).

The testbench counts each frame as the interface specification defines the
lane latency (Elastic buffer and common step, Lane latency): from the capture
at the pins, rounded up to whole core cycles, with the metastable cycle
added. Rounded up in the same way, the count above gives 10 at 7.518, 6.9 and
6.25 ns (9.13, 9.32 and 9.56 cycles), so the design reads 10 at its worst
phase and never more.
``+test=latency`` holds one lane clock back until the lanes capture each word
7.9 ns apart, then sweeps all four against ``core_clk`` in 0.1 ns steps at
deskews of 0, 1, 64 and 192. Its simulated time plus the metastable cycle
reaches the count to within 0.02 cycles (latency-02).

.. list-table::
   :header-rows: 1

   * - Lane pins to correlator input
     - Core cycles beyond the deskew
   * - Limit
     - 10
   * - Planned count
     - 9.13
   * - Bench, worst over all runs (the top's sign-off bench check)
     - 10, from ``latency`` at every seed and period; ``workload`` reads 9
       or 10 (latency-02)

Boundary paths
~~~~~~~~~~~~~~

Of the core-clock signals between a partition and the top's logic,
``adv_ready`` and ``adv_step`` are the only ones not registered on both sides.
The synchronized core reset also crosses the boundary unregistered, but it is
a reset tree, timed for recovery and removal. Each of the two paths was
estimated at about 2.7 mm for ``u_lane0`` and ``u_lane3`` (see Floorplan), so
the logic between the partition's credit register and its pin, and between
the top's step registers and the pins, is kept to wire and buffers.

Of the 7.27 ns that remain after the setup uncertainty, each path is given
4.0 ns inside the partition, where about 1.8 mm of it runs, and 3.27 ns in the
top, which covers about 0.9 mm and the step decision. The partition's
constraints carry these budgets, and the flat timing of the whole hierarchy
checks both paths end to end. Timed flat on the layouts of signoff-08, with
sign-off's parasitics, both paths meet at every partition:

.. list-table::
   :header-rows: 1

   * - Path, worst partition
     - Setup slack, slow
     - Hold slack, fast
   * - ``adv_ready`` into the step register
     - +3.691 ns
     - +0.844 ns
   * - ``adv_ready`` into any register of the top
     - +1.431 ns
     - +0.604 ns
   * - ``adv_step`` into the SRAM read port
     - +3.567 ns
     - +0.399 ns
   * - ``adv_step`` into the read pointer logic
     - +3.101 ns
     - +0.589 ns

``u_lane0`` and ``u_lane1``, the farther from the step register, have 0.6 to
1.1 ns less setup slack on ``adv_step`` than ``u_lane2`` and ``u_lane3``.

At 6.25 ns, 6.0 ns remain after the uncertainty. The partition keeps 3.3 ns of
them for the step and the reset and gives the top 2.7 ns, the split that the
160 MHz configuration sets (``STEP_BUDGET_NS``). Timed flat at 6.25 ns on
release 1.4's layouts (signoff-11), the worst partition of each path:

.. list-table::
   :header-rows: 1

   * - Path, worst partition
     - Setup slack, slow
     - Hold slack, fast
   * - ``adv_ready`` into the step register
     - +2.885 ns
     - +0.812 ns
   * - ``adv_ready`` into any register of the top
     - +0.567 ns
     - +0.616 ns
   * - ``adv_step`` into the SRAM read port
     - +1.827 ns
     - +0.535 ns
   * - ``adv_step`` into the read pointer logic
     - +1.249 ns
     - +0.646 ns

Correlator
~~~~~~~~~~

The template SRAM holds up to 512 signed 16-bit coefficients, two a word, and
the template is 2 to 512 samples long. The correlator keeps the last
``LAGS + 2`` samples in a short delay line and reads one template word per
step, so each step forms 2 x ``LAGS`` products with 2 x ``LAGS`` multipliers of
12 by 16 bits. They feed ``LAGS`` accumulators of 37 bits, wide enough for a
28-bit product summed over 512 samples. The correlator advances only on a
step and is pipelined for the core clock. A register read of the template is
served in a cycle in which the correlator does not read it.

Peak, averaging and history
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the end of the window the accumulators drain, each sum is scaled and
saturated to 20 bits, and the largest is found. The average then follows the
four ordered steps in the interface specification (Averaging). The centre lag
is chosen when an average starts and held for its whole span, so every
record in one average holds sums at the same three lags. Every change of
``p``, whether by tracking, by the clamp or by a register write, restarts the
average, and the next frame chooses the centre again. ``p`` is clamped so that
the window lies inside the frame.

Each frame's three sums and its centre lag form one 64-bit record, written to
the history SRAM at ``FRAME_INDEX``. The running sums are 28 bits, 20 bits plus
8 for up to 256 frames. The record that leaves the average is read earlier in
the same frame, while the window is open. This matters at ``AVERAGE_COUNT``
256, where that record sits at the very address that the frame end writes.
Accumulator drain, peak search, history update and average take 12 cycles
after the window's last sample.

Frame result and holding bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's window can end anywhere in its frame, so lanes with different ``p``
finish at different times. To give the top one consistent set, each lane
presents its result 16 cycles after the ``adv_frame`` of the mark that ends the
frame, and holds it for the whole next frame. Every aligned lane sees that
mark on the same frame step, so all of them present in the same cycle, and the
top loads all four lanes' ``fit_`` inputs into its holding bank in one cycle.

The 12 cycles of frame-end work fit inside this wait even when the window ends
on the frame's last sample. That sample reaches the correlator input at least
two cycles before ``adv_frame``, so the result is ready at most 10 cycles after
``adv_frame``, 6 cycles before it is presented.

Fit
~~~

For each aligned lane with a result, the top forms ``N = a - c`` and
``D = a - 2b + c`` from the three running sums in the holding bank. The
sub-sample offset is the quotient of ``N`` and ``2D``, with the rounding and
sign given in the interface specification (Peak time of a lane). It is
computed by one divider, used by the four lanes in turn, that retires two
quotient bits a cycle (2 setup cycles and 10 iterations, 12 cycles a lane). A lane without a result, with ``D`` not negative or with zero
weight is skipped without waiting, and the quotient saturates at half a
sample, so a dark lane or an edge frame never reaches the loop. The lane's
peak time is ``fit_position`` plus the offset, in units of 2^-16 sample.

Weighting
~~~~~~~~~

The valid lanes' peak times are combined into the local peak time with the
programmed weights, renormalized over the valid lanes. The differences from
the first valid lane are weighted on the top's single multiplier, and the
weighted sum is divided by the sum of the weights in the same divider, as a
fifth 12-cycle slot (the quotient has at most 20 bits). With no valid lane the
frame has no local peak time.

Pairing
~~~~~~~

Remote records arrive on the 64-bit valid/ready stream into a four-entry queue
on the free-running branch. The top keeps the local peak times of the last
four frames that gave one, each with its frame number and a used flag. The
loop updates only from a remote record whose frame number matches an unused
local entry, so local and remote times always come from the same frame. A
record ahead of the newest local entry waits at the head of the queue, and a
record that matches nothing is dropped and counted. The exact rules are in
the interface specification (Pairing with remote records).

Pairing by frame number matters even for small motion. With both ends moving
0.2 sample per frame, the local time of frame 100 against the remote record
of frame 99 would put 0.1 sample (0.4 ns) of false clock offset into the loop.

Loop
~~~~

The loop forms the time of flight and the clock offset from each pair and
updates its two states, clock offset (48 bits) and range rate (32 bits), with
the programmed gains on the same multiplier. Each update writes a new
steering word (a 48-bit frequency word and a 32-bit phase word) to
``steer_word`` with a one-cycle ``steer_valid``. Every frame that the top fits
ends with a done event of the loop, whether a steering word came of it or
not, and run and stop key on these events.

Frame budget
~~~~~~~~~~~~

The fit and loop must take at most 100 core cycles per frame, and a frame's
last sample at the correlator input must reach the steering word within 120
core cycles. The count starts in the cycle in which that sample is in the read
data register.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Next frame mark read and ``adv_frame`` raised, with at most one core
       cycle without a step
     - 3
   * - Presentation, 16 cycles after ``adv_frame`` (12 cycles of frame-end work
       inside)
     - 16
   * - Partition output register to the top's holding bank
     - 1
   * - Four lanes through the divider, 12 cycles each
     - 48
   * - Division by the sum of the weights
     - 12
   * - Weighting and loop update on one multiplier
     - 24
   * - Steering word register
     - 1
   * - Total
     - 105

The fit and loop take 84 cycles, 85 with the steering word register, against
the limit of 100. The end-to-end figure is 105 cycles against 120. In normal
operation a frame is at least 1,024 samples (512 steps) long, so the fit ends
before the next frame's results are presented. A shorter frame whose results
come while the fit still holds the frame before is not fitted (interface
specification, Frames shorter than the fit).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Planned count
     - Bench (the sign-off bench check at both levels)
   * - Fit and loop, core cycles per frame
     - 100
     - 85
     - 75
   * - Last sample to steering word, core cycles
     - 120
     - 105
     - 94
   * - Samples dropped in the workload
     - 0
     -
     - 0

Both measured figures are below the counts. Which steps came out shorter has
not been traced.

The count assumes that lane words arrive without gaps, as they do in normal
operation, because the result waits for the next frame mark. It also assumes
that the matching remote record is already in the queue. When the record is
accepted after the local peak time exists, the latency is counted from the
record instead. The record then reaches the loop in 2 cycles, and the
steering word follows within the 24-cycle loop step and its register, at most
28 cycles after the record. The testbench measures the latency from the later
of the two events.

Run, stop and idle
------------------

``CTRL.run`` starts the correlators, history, fit and loop. When it is cleared,
the top stops at the first frame step after a done event of the loop, or at
once when no lane is aligned and the loop is idle. It then raises
``STATUS.stopped`` and lowers ``ctl_run``. Because every fitted frame ends with
a done event, a block whose lanes are all dark still stops within a frame. With
the link lost, every frame is dark and no steering word ever comes, so a stop
that waited for one would never end.

While the terminal waits for link, ``run`` is low and most of the logic stands
still. The core clock of each partition and of the top splits into two
branches at the pin. The gated branch starts at one ``ttp_clock_gate`` within
50 um of the ``core_clk`` pin, one per partition and one in the top. It carries
the correlator, peak search, averaging and history control in each lane, and
the holding bank, divider, multiplier, pairing and loop in the top. The
free-running branch carries capture, both sides of the elastic buffers, the
credits and step, membership and frame counting, the remote queue and the
register port, so alignment and frame numbers are kept while stopped. The
gate's delay comes out of the 3.0 ns planned inside the partition.

The free-running branch is itself split further, because a register that is
clocked in every cycle costs about 6 uW plus its share of the tree whether it
changes or not. The register block of each level sits on two branches, split
by what loads its registers, and each of their gates opens only in the cycles
that can load one of its registers. The remote queue's entries open their
gate only for a record at the port or one queued while running, and the
step's timeout counters, flags, frame number and the join count's registers
open theirs on a missing credit, a frame mark, a joining lane's first cycle or
a write (of the flags, the frame number, ``ALIGN`` or a lane's ``DESKEW``). The pointers crossing between the clocks are
kept in Gray code only, and decoded where they are used. The root gate
stands 24.1 um from the ``core_clk`` pin in both levels (signoff-08).

Every other gate stands at the root of its own branch. The tree builder
balances each gate with the rest of the tree, and a gate whose branch is
short gets a chain of buffers in front of it for the delay. After the tree,
each such chain moves behind its gate, so that it switches only while the
gate is open (``flow/scripts/post_cts.tcl``). Gates in front of an SRAM's
clock pin keep their place, which sets the macro's lead. The word gate and
the fit delay line behind it stand in the crossing region with the
elastic buffer's registers, where the free-running tree goes anyway
(power-05).

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Gate opens for
   * - Partition, ``u_regs.u_control_gate``
     - Request sequence, run and membership state (13)
     - A request that is up or under way, a change of ``ctl_run`` or of
       membership until both copies follow it
   * - Partition, ``u_access_gate``
     - Request fields and read data (74)
     - The start of a request, a register access or a refused template
       write as it is taken, a template write until its SRAM cycle,
       template and history read data
   * - Partition, ``u_template_word_gate``
     - The template SRAM's read word, which the correlator and the
       register port share (32)
     - A word that the correlator or the port reads
   * - Partition, ``u_record_gate``
     - The low half of a history record, which the update and the
       register port share (32)
     - The update's read of the oldest record, or a port read
   * - Partition, ``u_regs.u_history_fetch_gate``
     - The upper half of the last history record that the port read (32)
     - A port read
   * - Partition, ``u_settings_gate``
     - Settings, ``HIST_INDEX``, ``p``, centre, count, ``FRAME_INDEX``,
       status bits, the lost-word count and its pointer registers (137)
     - A write to a lane register, a refused template write, a restart of
       the average, a frame-end commit, an underflow, a short frame, a
       change of the lost-word pointer
   * - Top, ``u_access_gate``
     - Holding register and read data (77)
     - A request being taken, a top register served, a lane's acknowledge
   * - Top, ``u_settings_gate``
     - Control registers from ``CTRL`` to ``FREQ_BASE`` (165)
     - A write to a top register

Up to release 1.0 each level had a single register branch, opened by every
access for several cycles, so that a template load or a status read clocked
all of its 243 registers in a partition and 242 in the top. With the register
traffic of the idle run, those branches took 0.84 mW against 0.15 mW in the
workload (power-02). Now an access clocks only the access branch, and the
settings branch stays shut through reads and template loads. In the idle run
on the layouts of signoff-07, the register branches with their trees take
0.15 mW in the four partitions and 0.11 mW in the top, against 0.48 and
0.37 mW with one branch a level in release 1.0 (power-04). Both gates also
open while the core reset is low, so that the registers with a reset value
other than zero take it at a clock edge.

Every enable term is a register or a short decode of registers, except the
start of a request, which comes from ``cfg_req`` in the partition and from
``reg_req`` in the top, as it did before the split. The register block's
control gate (``u_regs.u_control_gate``) adds two more exceptions: a change
of ``ctl_run``, which comes across the boundary from the top's run register,
and the core reset ``core_rst_n``, which also opens the access and settings
gates. In sign-off's timing of the layouts of signoff-07, the enables of the
four split gates meet setup with at least 1.09 ns to spare at the slow
corner and hold with at least 0.46 ns at the fast corner. The least setup
slack, 1.09 ns, is on the reset term from ``core_rst_n`` into the
partition's settings gate. In the top it is 1.20 ns, from a lane's
acknowledge into the access gate. The least hold slack is on the start of a
request, from ``cfg_req`` and ``reg_req``. With one register branch a level,
the enables had met setup with at least 1.20 ns to spare (power-01).

Those layouts came before the control gate. In sign-off's timing of release
1.6 (run release-1.6, functional mode), the control gate's enable pin has this
slack, with the start point of the worst path:

.. list-table::
   :header-rows: 1

   * - Grade
     - Setup, slow corner
     - Hold, fast corner
   * - 133 MHz
     - 1.994 ns, from ``core_rst_n``
     - 0.348 ns, from ``cfg_req``
   * - 160 MHz
     - 1.073 ns, from ``ctl_run``
     - 0.348 ns, from ``cfg_req``

The run term takes over at 160 MHz because the reset's input delay drops from
3.268 to 2.7 ns with the period, while that of ``ctl_run`` stays at 2.5 ns.
The hold slack is less than the 0.46 ns of the split gates on signoff-07.

Member lanes keep stepping while stopped and keep reading their SRAMs,
because the frame mark travels in the SRAM word and the top goes on counting
frames and checking alignment. Only the mark bit of the read data register is
on the free-running branch; the sample bits sit behind a gate of their own
and are held at zero while it is closed. Lanes out of the step drain with the
read port disabled. The SRAMs' own power is not part of the standard-cell ratio.

A lane closes its gate once ``ctl_run`` is low and the work of a frame that
has already ended is finished. The top closes its gate once the loop is idle.
No history write or loop update is left half done.

The template and history SRAMs have a clock gate each on the free-running
branch, enabled while the correlator runs or a register access to that SRAM is
pending. A template can be loaded and the history read while stopped. While
stopped, the remote queue accepts, counts and discards records. When ``run`` is
set again, the loop, the queue and the local table restart empty, each lane
starts at its next frame mark, and every average restarts.

The standard-cell power of the idle run (``+test=idle``) must be at most 15% of
the workload run's (``+test=workload``) at every corner. Release 1.1 aimed at
12% at every corner. That aim is the team's own, and the specification's limit
stays at 15%. The ratio is read at the slow, typical and fast corners from the
same two activity files on the final netlists. The typical corner takes the
flow's final extraction, as the earlier runs did, and the slow and fast
corners take sign-off's extraction of their corner. Since release 1.2 the
flow's extraction follows sign-off's rules and method (see Flow timing against
sign-off), and on these layouts the typical corner reads the same with
sign-off's extraction. On the layouts of signoff-08:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``+test=idle``
     - ``+test=workload``
     - Ratio
   * - Slow
     - 7.172 mW
     - 60.813 mW
     - 11.8%
   * - Typical
     - 8.573 mW
     - 74.545 mW
     - 11.5%
   * - Fast
     - 10.288 mW
     - 89.173 mW
     - 11.5%

Release 1.0 had 14.1%, 13.9% and 14.0% (power-03), with 11.336 mW against
81.524 mW at the typical corner. Before that, the root gates alone gave 28.7%
(checks-02), and the register branches, the queue and step gates and the
Gray-only pointers brought it to 14.3% (power-01). Release 1.1 takes 3.22 mW
off the idle run at the typical corner (power-04). Of that, 2.45 mW is in the
free-running clock trees, which the crossing region and the tree settings made
smaller (see Clock trees), and 0.58 mW is in the split register branches.
Release 1.1 read 11.3%, 11.0% and 11.0% (power-04). Against its typical corner
read with sign-off's extraction (8.071 of 73.519 mW), release 1.2's idle run
is 0.50 mW higher, 0.45 mW of it in the clock trees. The spare cells draw
0.2 uW (spares-01).

Release 1.5 read 12.2%, 11.9% and 12.0%: the read registers' own gates,
new in release 1.4, hung on the free-running tree by branches and delay
chains of their own. On release 1.6's layouts, with the gates at the root
of their branches and the register block's request and run state behind a
gate, the ratio reads 11.4%, 11.0% and 11.0% at 133 MHz, 7.915 of
71.675 mW at the typical corner, and 11.4%, 11.1% and 11.1% at 160 MHz
(power-05, release-1.6).

What remained in release 1.1 is what the function needs while stopped (power-04):
the 612 free-running registers (3.81 mW at the typical corner), their clock trees and gate cells
(2.31 mW), and the partitions' logic buffers and delay cells, which switch with
the lane data (0.81 mW in the four). Two placements that differed by one
constraint gave trees 0.6 mW apart (power-04), so the ratio is read on every
layout.

Resets
------

There is one asynchronous, active-low reset for each clock domain. The top
synchronizes ``core_rst_n`` once with a ``ttp_reset_sync`` and sends the result
to all four partitions, so all core logic leaves reset in the same cycle. The
core reset also holds every lane's write side at pointer zero, through a flag
that a ``ttp_sync`` carries onto each lane clock. Each partition synchronizes
its own ``lane_rst_n`` on ``lane_clk``.

A lane reset reaches the partition's core side only through the write side's
live flag, which the reset clears at once and a ``ttp_sync`` (``u_live_sync``)
carries onto ``core_clk``, so ``adv_reset`` rises at the third core clock edge
after the pin falls. The write side clears its Gray pointers at the third lane
clock edge after the pin falls, once its accept flag has fallen through a
synchronizer of its own (``u_accept_sync``, ``pointer_clear``). The core side
thus sees the lane down before the pointers jump, and still sees it down when
the jump arrives, which relies on the lane reset's minimum of 8 lane clock
cycles. While the lane is down the core side ignores the write pointer and
clears its read and credit pointers to zero. That clear comes while the lane
reset, with the same minimum, holds the lane side's synchronizer of the read
pointer in reset. A core reset clears the read pointer too, and empties the
lane side's buffer with it. We do it this way because a pointer forced to zero
changes many Gray bits at once, and a synchronized copy taken during the jump
can mix old and new bits.

What each reset clears and each reset's minimum length are given in the
interface specification (Clocks and resets). In ``test_mode`` the reset
synchronizers pass the reset pin straight through, so the scan chains see no
internal reset.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Size
     - Use, per lane
   * - ``ttp_sram_2p256x32``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97 um
     - Elastic and deskew buffer
   * - ``ttp_sram_1p256x32``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78 um
     - Template
   * - ``ttp_sram_1p256x64``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78 um
     - History

Every SRAM reads in one cycle. Address and enable are sampled at the rising
edge and the data is valid after it, in the next cycle. The wrappers tie the
BIST inputs low and ``A_DLY`` and ``B_DLY`` high. Clock gates are behind
``ttp_clock_gate`` (``sg13g2_slgcp_1``, test enable from ``scan_en``),
synchronizers behind ``ttp_sync`` (two flops, one bit) and reset synchronizers
behind ``ttp_reset_sync``.

Floorplan
---------

Partition
~~~~~~~~~

The partition follows its data from west to east. Its three SRAMs stand in
one row along the south edge, mirrored so that their pins face north into the
logic, with the elastic buffer at the west, the template in the middle and the
history at the east. Capture and the elastic buffer's logic, with both Gray
pointers and their synchronizers, sit in the crossing region, a placement
region of 300 by 100 um just above the buffer SRAM's clock and address pins,
from 250 um east of the SRAM's west end. Their clock trees then stay short
(see Clock trees). The correlator sits above the elastic buffer and the
template, and the peak, averaging and history logic above the history
SRAM, next to the east pins. Lane pins (``lane_clk``, ``lane_rst_n``,
``lane_data``) are on the west edge and every other pin is on the east edge,
with ``core_clk`` at its middle.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built (signoff-08)
     - Derivation
   * - SRAM area
     - 238,900 um2
     - 238,900 um2
     - 702.83 x 136.97 + 416.64 x 118.78 + 784.48 x 118.78, from the macro
       abstracts
   * - Cell area for sizing
     - 330,000 um2 (estimate)
     - 315,466 um2
     - Plan: about 1,700 scan flops at 65 um2 and 14,300 other cells at
       about 12 um2, plus 15%. Built: the netlist's 288,399 um2 after the
       scan swap, plus 7.8% for the clock tree, hold cells, repair buffers
       and diodes (the growth from netlist to routed layout in signoff-06,
       288,399 to 310,966 um2), plus 4,572 um2 for the most spare islands
       that placement may add (28 of 163.3 um2)
   * - SRAM row
     - 2,024 um
     - 2,024 um
     - 1,904 um of macros, a 40 um halo at the west end and two 40 um gaps
   * - Outline
     - 2,040 x 535 um
     - 2,040 x 532.98 um
     - Width set by the row. Core height (315,466 + 238,936) / 0.52 =
       1,066,158 um2 over the 2,030.4 um core is 138.9 rows of 3.78 um, so
       139 rows, plus a row of margin at each edge
   * - Placed cells without fill
     -
     - 22,504 cells, 319,431 um2
     - After the spares, the tree, repair and antenna diodes
   * - Utilization
     - 52.1%
     - 52.3%
     - Placed cells and SRAMs over the core, held within one row of 52% by
       the floorplan check

The macros stand 40 um apart, so the halos of neighbours overlap into one 40 um
channel, and the history SRAM ends 11 um short of the east edge. The flow sizes
the height again from each new netlist. With a flat 15% for growth, the outline
came to 548.1 um and 50.4% (signoff-03), because the routed layout grew less
than that. The growth of signoff-02 (9.2%) then sized the core until the
layouts of release 1.1 grew by only 7.8% and filled 51.5% of 139 rows, more
than a row short of 52% (signoff-06). The core is now sized from that 7.8%,
which gave 138 rows in release 1.1 (2,040 x 529.20 um, signoff-07). Release 1.2
also counts the spare islands, at the most that placement may add, and is back
at 139 rows (see Spare cells). The
east pins stand 2.5 um apart along the edge, so that the top's wires from them
reach its column spread out rather than in two bunches (lane-03).

Top
~~~

The top stacks the four partitions along its west edge, ``u_lane0`` at the
north, with 20 um channels between them and 20 um margins at the die edge.
Its own logic fills a column east of the stack, behind a plain 20 um channel.
The lane ports are on the west edge beside their partition, and everything
else is on the east edge, with ``core_clk`` at its middle.

The plan's column was 300 um wide, sized for 13,000 cells. With the top's
logic at about 20,500 cells, the first global routes overflowed by up to
2,379 tracks, nearly all vertical, in the column (top-03). The column was
then sized from the netlist at the plan's 41%, and is now held at the 440 um
that this gave, since the outline's die area and the chip's pin places assume
it. With the per-lane step registers and join counters the top's cells after
the scan swap are 358,814 um2, which fill about 41% of it (member-01). The
channel east of the stack holds no rows, because cells placed there sat right
where the partitions' east pins enter. Placement chose where the top's logic
goes inside the column. It put the ``adv_step`` register at the column's west
side, as planned, but level with ``u_lane3`` rather than at the middle of the
die, and the boundary paths still meet (see Boundary paths).

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Built (signoff-08)
     - Derivation of the built figure
   * - Column
     - 300 um
     - 440 um
     - 352,303 um2 of the top's cells after the scan swap, plus 10.3% (the
       growth measured in signoff-02), plus 5,225 um2 for the most spare
       islands that placement may add (32), at 41% of the column's rows,
       rounded up to 10 um; held at 440 um since member-01
   * - Width
     - 2,380 um
     - 2,520 um
     - 20 + 2,040 + 20 + 440
   * - Height
     - 2,240 um
     - 2,233.98 um
     - 20 + 4 x 532.98 + 3 x 20 + 20 = 2,231.92, in whole rows of 3.78 um
   * - Die area
     - 5.33 mm2
     - 5.63 mm2
     - 4.35 mm2 of it in the partitions
   * - Top's own cells
     - 268,000 um2 (estimate)
     - 25,656 cells, 398,894 um2
     - Placed, without fill, about 41% of the column's rows

The plan estimated the longest boundary paths, those of ``u_lane0`` and
``u_lane3``, on the planned outline. They run from the read port's control
pins, 333 um from the west end of the elastic buffer's pin edge, to the
partition's east pin and on to the step logic.

.. list-table::
   :header-rows: 1

   * - Segment of ``adv_ready`` or ``adv_step``, ``u_lane0`` (estimate)
     - Length
   * - Read-port control pins east to the partition's east edge
     - 1,670 um
   * - SRAM pin edge north to the pin at mid-height
     - 130 um
   * - Channel and the first 50 um of the column
     - 70 um
   * - Mid-height of ``u_lane0`` south to the middle of the die
     - 830 um
   * - Total
     - 2.7 mm

For ``u_lane1`` and ``u_lane2`` the estimate of the vertical run in the top is
280 um, and the paths are about 2.15 mm.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion limit
     - Planned
     - Built, slow
     - Skew limit
     - Planned
     - Built
   * - ``core_clk``, top pin to partition pin
     -
     - 1.6 ns
     - 0.60 to 0.72 ns
     -
     -
     -
   * - ``core_clk``, partition pin to register, root gate included
     -
     - 3.0 ns
     - 1.39 ns, 0.56 ns fast
     -
     - 0.3 ns
     - 0.17 ns
   * - ``core_clk``, top pin to the top's registers
     -
     -
     - 1.92 to 2.03 ns
     -
     -
     - 0.11 ns
   * - ``core_clk``, whole
     - 5.1 ns
     - 4.6 ns
     - 2.03 ns, 0.86 ns fast
     - 0.6 ns
     - 0.5 ns
     - 0.23 ns
   * - ``lane_clkN``
     - 4.6 ns
     - 1.5 ns
     - 0.52 ns, 0.22 ns fast
     - 0.5 ns
     - 0.3 ns
     - 0.14 ns

The built figures are those of the layouts of signoff-08, timed with 5% OCV.
The partition's and the top's own rows come from each level's sign-off
timing, over its registers, and the arrival at the partition pins from the
hand-off SDC of the same layouts, early to late over the four partitions. The
whole-tree and lane rows come from our clock tree check over all levels, which
takes each sink midway between its early and late arrival, over the top's
2,990 registers and the 1,979 registers and 3 SRAM clock pins of each
partition on ``core_clk``, and the 66 registers and the SRAM's ``A_CLK`` on
each lane clock. The spare registers are left out.

Both levels build their trees with the same settings. A leaf drives at most
8 sinks, the libraries' fanout limit. The trees are built from buffers and
inverters of up to 8x drive, because the free-running branches are most of
the idle power. With the 16x cells allowed, the tree builder put them at
leaves of six to eight registers and on branches to a single gate, where each
cost about 19 uW at the typical corner whatever it drove. No fixed distance is
set between the tree's cells, so a tree crosses the partition on fewer of
them. The tree builder's own bounds are 0.25 ns of skew, which leaves room for
routing within the 0.3 ns planned inside the partition, and a clock slew of
0.15 ns at the slow corner, which keeps the typical corner well under
sign-off's 150 ps. After the tree, a leaf of a free-running branch whose loads
are all register clock pins within 120 um takes the 4x buffer in place of an
8x or 16x one. It still meets the slew aim and costs about half as much. In
the layouts of signoff-08 that resized 6 leaves in each partition and 4 in the
top (18 and one in signoff-07).

The core tree enters each partition at the middle of its east edge and runs a
balanced trunk west, since the farthest registers are about 2 mm away. Both
branches start at the pin. The root clock gate sits 22 um from it, and the
free-running branch is balanced to the gated one, because data passes between
them every cycle (the step into the correlator, for instance). The top runs
its tree from ``core_clk`` at the middle of its east edge and balances its own
registers and the four partition pins against the partition's insertion as
given in the partition's timing views. The plan left 0.5 ns of insertion and
0.1 ns of skew in hand. The built tree leaves 3.1 ns and 0.37 ns. Release
1.0's tree had 3.17 ns of insertion and 0.28 ns of skew (signoff-05), and
release 1.1's 1.86 ns and 0.31 ns (signoff-07). The whole tree's skew is set
by the template SRAM's clock (``A_CLK``) in ``u_lane0``, which is reached
0.23 ns before the latest register of the top.

The lane tree is one balanced tree per partition, with no early branch for
the capture registers, since such a branch would break the skew limit. It
reaches the lane clock's 66 registers and the SRAM's ``A_CLK``, all of them in
the crossing region. The partition's sign-off timing reaches the registers
within 0.05 ns of each other, and the SRAM's ``A_CLK`` is reached 0.14 ns
before the latest register. Because the lane
inputs are timed at the pin, their 0.6 ns input hold must cover the whole
tree. Each lane input bit gets a delay cell (``sg13g2_dlygate4sd3_1``, about
0.7 ns at the slow corner) and hold repair adds whatever is still missing.
The SRAM's write-port hold is about 1.0 ns in the slow library (0.96 to
1.20 ns on ``A_DIN`` over the characterized slews) and is met by hold repair on
the short paths from the capture and pointer registers. At the partition's
sign-off, hold is met from ``lane_data`` by +0.96 ns slow and +0.72 ns fast,
and at the SRAM's write pins by +0.20 ns slow and +0.08 ns fast.

Each partition has three Gray buses, the 9-bit write pointer and the 4-bit
count of dropped words into ``core_clk``, and the 9-bit read pointer into
``lane_clk``. Each bus is bounded by a maximum delay of 6.0 ns from launch to
capture, and the arrival spread of its bits must stay within 1.0 ns. The
6.0 ns keeps a new pointer value within one core cycle of the first
synchronizer stage, and the 1.0 ns is far below the 7.5 ns between two pointer
changes, so a capture edge sees at most one changing bit.

The plan placed each bus's launching registers and first synchronizer stage
as compact groups on single leaf nets. Up to release 1.0 nothing in the flow
held them together, and the write pointers' spread went from 0.66 to 0.84 ns
between two layouts with no change near them (signoff-04, signoff-05). The
buses are now held by construction. Every register of ``u_capture`` and
``u_buffer``, among them each bus's launching registers and synchronizers,
is placed in the crossing region (see Floorplan). The flow also bounds every
path between the lane and core clocks at 1.5 ns from the launching register's
clock pin, without the clock trees, so that placement and repair keep each
bit's wire short. Sign-off and our Gray bus check still hold the buses to the
specification's 6.0 ns and 1.0 ns. On the layouts of signoff-08:

.. list-table::
   :header-rows: 1

   * - Bus, worst of the four partitions
     - Delay, slow / fast
     - Spread, slow / fast
   * - Write pointer
     - 0.838 / 0.337 ns
     - 0.534 / 0.208 ns
   * - Count of dropped words
     - 0.696 / 0.279 ns
     - 0.300 / 0.138 ns
   * - Read pointer
     - 0.735 / 0.290 ns
     - 0.352 / 0.146 ns

The spread is a bound that includes the derates on both clock trees. In
release 1.1 the late arrivals alone differed by at most 0.08 ns between the
bits of a bus (signoff-07). The write pointer's spread has grown from
0.357 ns in release 1.1 to 0.534 ns, between bit 4 and bit 3 in every
partition. It is still about half the limit, and our Gray bus check reads it
on every layout.

Power grid
----------

Signals are routed on Metal2 to Metal5 at both levels. The partition's grid
has Metal1 rails along the rows and vertical TopMetal1 straps, 4 um wide at a
pitch of 75.6 um, which are the partition's supply pins. The rails join the
TopMetal1 straps by via stacks where they cross, so a rail carries its cells'
current at most about 38 um. Metal5 straps, 1.8 um wide at a pitch of 25.2 um,
run only over the SRAMs, across their vertical Metal4 supply pins, and join
TopMetal1 above. The SRAMs' array supply (``VDDARRAY!``) is joined to ``VDD``, so
the block has one supply pair.

The plan also had Metal5 straps over the logic, each joined to the Metal1
rail beneath it along its length. Every such strap became a row of via stacks
from Metal1 to Metal5, a wall every 26 um that no vertical wire on Metal2 or
Metal4 could cross, and the first global route of the partition overflowed by
17,085 tracks (lane-02). Without them the same route overflowed by 1 track,
and the routed partitions since have none.

The top's grid is Metal1 rails, TopMetal1 straps and horizontal TopMetal2
straps, both 4 um wide at a pitch of 75.6 um, with a pair of TopMetal1 straps
of its own down the west margin (top-02). The TopMetal2 straps are the block's
supply pins, and where they cross a partition they join its TopMetal1 pins.
No TopMetal2 line is wider than 5 um, so the kit's ``TM2.bR`` (5 um between
lines run side by side for more than 50 um where one is wider than 5 um) does
not bind inside the block (checks-01).

The drops of the two levels add, so the static limit of 3% per rail is split
into 1.5% inside the partition, from its TopMetal1 pins, and 1.5% in the top,
from the top's supply pins to the partition pins. At 1.08 V each share is
16 mV. Sign-off found at most 0.077% (0.93 mV, on ``VDD``) in the partition
and 0.045% (0.54 mV, on ``VSS``) in the top, static, with the supplies ideal at
the pins (signoff-08).

Scan
----

Every register of the design is a scan flop, and only the spare registers
(see Spare cells) stay out of the chains. Each partition has three chains, two on
``core_clk`` and one on ``lane_clk``, and the top has two on ``core_clk``, 14 in
all. No chain crosses a clock domain, and none ends on the first stage of a
synchronizer. The flops are swapped after the floorplan and stitched by
location after the first global placement, so that chain order follows
placement. In shift, a 40 ns test clock drives every clock root, ``scan_en``
and ``test_mode`` are high, ``scan_en`` holds the root clock gates open and the
reset synchronizers pass the reset pins through. The bits of ``scan_in`` and
``scan_out`` are assigned in the interface specification (Top ports).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (signoff-08)
   * - Partition, chains 0 and 1
     - ``core_clk``
     - 989 and 990
   * - Partition, chain 2
     - ``lane_clk``
     - 66
   * - Top, chains 12 and 13
     - ``core_clk``
     - 1,495 each

A shift simulation of the final netlists (signoff-08) passed through all
chains, those of the partition alone and all 14 of the top, each giving its
patterns back after its stitched length.

Spare cells
-----------

Each level carries islands of spare cells, so that a late fix can be made by
a change of the metal layers alone. An island is two rows of 21.6 um. It holds
one reset flop of the design's own kind (``sg13g2_dfrbpq_1``), one 2-input mux,
one XOR, two inverters, two 2-input NANDs, one 2-input NOR, one AND-OR-invert,
one OR-AND-invert and one 2x buffer, 14 cells in all, and every input is on
one of three tie-low cells.

The mix follows what a late fix to this block usually needs. Decode and enable
terms take the NANDs, the NOR, the AOI, the OAI and the inverters, which also
give either polarity. A select or a load enable takes the mux in front of the
flop. A flag or an extra pipeline bit takes the flop, which sits at 0 because
its reset is held asserted. A compare or parity bit takes the XOR, and the
buffer drives a longer new wire. The NANDs and inverters are doubled because
decode changes use them most.

The islands lie on a staggered lattice of three lines along the rows, 320 um
apart along each line in the partition and 290 um in the top, with each line
shifted by half that from the last. One more island stands beside each unit
that a change is most likely to touch, at the centre of its cells after the
first global placement. In the partition these are the register block, the
correlator, the peak search, the history update and the crossing region, and
in the top the register block, the loop, the remote queue and the registers
that drive ``steer_word``. Where a row location is still more than 180 um
(x plus y) from an island's centre, the flow adds an island beside it. The
sizing counts 28 islands at most in the partition and 32 in the top, and
placement stops with an error if the reach needs more. In the top only the
column holds islands, since the margin beside the partitions holds only the
buffers, delay cells and diodes of the lane pins. The check leaves those cells
out and lists them, 116 on the layouts of signoff-08:

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Area
     - Share of the standard-cell area
     - Farthest register or gate from a complete island (x plus y)
   * - ``ttp_lane``
     - 26
     - 364
     - 4,246 um2
     - 1.33% of 319,431 um2
     - 169.2 um
   * - ``ttp_top``
     - 30
     - 420
     - 4,899 um2
     - 1.23% of 398,894 um2
     - 176.9 um

Every spare cell's name begins with ``spare_``, then its island, its kind and
an index, for example ``spare_regs_nand2_1`` in the island beside the register
block or ``spare_grid05_dfrbpq_0`` on the lattice. The tie nets are named
``spare_ISLAND_tie_N``. A tie drives at most 8 inputs, the libraries' fanout
limit. A spare register has its data, clock and reset pins on ties, so its
reset is held asserted and its output sits at 0. Every spare output is left
open.

The islands are placed right after the scan chains are stitched, so the
stitcher never sees them, and the spare registers are plain reset flops that
stay out of the chains. They are placed as firm cells and stay where they were
put through the clock tree, repair, routing and fill. The gates and ties are
also marked dont_touch, so repair neither resizes them nor uses them. The
spare registers are left without that mark, because a dont_touch flop stops
the clock tree build. The tree builder passes them by anyway, since their
clock pins are on a tie. The floorplan check and the clock tree check leave the
spare registers out of their counts of scan flops and clocked sinks. Sign-off
reports nothing for the spares, so its configurations hold no ``[[allow]]``
entry for them. It refuses an entry that names no finding (signoff-08).

``make check-spares``, a step of ``make signoff``, reads the final DEF of each
level and fails unless every island holds exactly the mix above, every spare
input is on a spare tie of at most 8 pins, no spare net reaches another cell,
a port or a scan chain, no spare output is connected, and every spare cell
has the master, place and orientation that it had after placement and is
fixed. It also holds every register and gate to 200 um (x plus y) from the
nearest complete island, and finds each spare net without a toggle in the
idle and workload runs of the final netlists.

A metal-only change is written as a patch for each level
(``flow/eco/ttp_lane.patch`` and ``flow/eco/ttp_top.patch``). Each row names
an instance, one of its pins and the net that the pin moves to, which is
either a net of the final layout or a new net whose name begins with ``eco_``.
Where a level has a patch, the check reads the ECO stage's DEF
(``build/lane/eco/ttp_lane.def`` for the partition) and compares it with the
final one. The make variables ``SPARE_PATCH_lane`` and ``SPARE_DEF_lane``, and
the same for ``top``, can name other files. Every pin that the patch names
must be on exactly its net, and every other pin of a used spare must keep the
net it had before, so an unused input of a used AOI stays on its tie. A used
spare also keeps its master, place and orientation. The rules above still hold
for every spare pin that the patch leaves alone, tie nets that lost pins to
the patch included. The nets that the patch names are exempt from the
isolation and activity checks, because the new logic is meant to connect and
toggle them, and the check lists them. An island with a used cell no longer
counts as complete. Registers and gates that only such an island kept within
200 um are listed with their distances, for the release notes, and do not fail
the check. A cell that was already farther away before the change still fails
it. Given the patch, the check's spare list marks each used cell in a last
column, ``used``, with its new connections (``A=_09282_;B=_09284_;Y=eco_case_nand``).

``make check-spares-bad`` gives the check a copy of the partition with one
island moved 400 um east, a copy with one spare input taken off its tie, and a
missing activity file, and each must be refused. It then patches the
partition's final DEF with a small test change, a spare NAND of grid09 fed by
two design nets and driving the data inputs of two registers. The patched
layout must pass, with the cells that only grid09 reached listed. The check
must refuse the same layout with one NAND input on another net than the patch
gives, a patch that names a pin the NAND lacks, a patch row without a net, and
the patched copy of the moved island, whose cells were out of reach before the
change.

To use a spare register, its clock pin is moved from the tie to the nearest
``core_clk`` leaf with fewer than eight sinks, its reset pin to the nearest
core reset net, and D and Q to the patched logic. The new clock wire delays
the leaf that it joins, and the farther the spare, the more. On the layout of
spares-01 we took the spare register farthest from any leaf buffer in the
partition onto a leaf 370 um away (slow corner, parasitics estimated from
placement):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Arrival at the leaf's registers
     - 1.190 ns
     - 1.330 to 1.365 ns
   * - ``core_clk`` skew over the partition
     - 0.165 ns
     - 0.340 ns
   * - Worst recovery slack on the reset net taken
     - +0.862 ns
     - +0.528 ns

The wire alone makes that leaf 0.14 ns later, and the partition's skew goes
over the 0.3 ns planned inside it. A change should therefore use the island
nearest the logic that it patches.

Flow timing against sign-off
----------------------------

Repair decides on the flow's own timing, so that timing must read the layout
as sign-off does, or a margin must cover the difference. Up to release 1.1 the
flow's parasitics differed from sign-off's. Its final extraction took the
platform's via resistance of 2 ohms a cut, where the technology LEF has 20,
and was read at nominal at both corners. The estimates that repair decides on
priced Metal5 at 0.086 fF/um, where sign-off's extraction of the routes
averages 0.11 to 0.13 fF/um. On release 1.1's partition the global-route
estimate read the SRAM read path into ``u_regs.history_high[28]`` 316 ps kinder
than sign-off did, and the 0.5 ns setup margin in the partition covered that
without a known cause (corr-01).

The flow now times the routed layout with sign-off's rules and method. The
final DEF is extracted with the kit's extraction rules at nominal, and each
corner takes a copy with 12% more capacitance at the slow corner and 12% less
at the fast one, as sign-off's extraction does. The stage reports, the views
of both levels and our own checks read these copies. The estimates that
repair decides on use layer values fitted to sign-off's extraction of release
1.1's routes:

.. list-table::
   :header-rows: 1

   * - Value
     - Release 1.1
     - Release 1.2
   * - Via resistance, Via1 to Via4
     - 2 ohms a cut
     - 20 ohms a cut, as in the technology LEF
   * - Wire resistance, Metal2 to Metal5
     - 2.5 ohm/um
     - 0.44 ohm/um, the extraction rules' value for a minimum-width wire
   * - Capacitance, Metal2 / Metal3 / Metal4 / Metal5
     - The platform's, 0.086 fF/um on Metal5
     - 0.130 / 0.146 / 0.137 / 0.112 fF/um
   * - Placement estimates
     - The platform's
     - The fitted values with 16% more capacitance, because placement's
       estimate of a net is shorter than its route
   * - Corners
     - Nominal
     - Scaled as sign-off scales each corner

The top's flow constraints also hold every slew to 1.0 ns. In release 1.1 the
partitions' outputs drove up to 490 fF of the top's wire with 1.4 to 1.9 ns of
slew, and the estimate put the wire delay from ``u_lane0/adv_ready`` at
0.17 ns where sign-off read 0.54 ns. The limit is the flow's alone, and the
constraints that sign-off reads are unchanged.

Even so, the global-route estimate, where repair last decides, still reads
some paths kinder than sign-off's final figures, and more so on paths with
more slack. The margins are therefore set from the endpoints that it puts
near the edge, under 1 ns of setup slack and under 0.2 ns of hold slack at the
fast corner (corr-01):

.. list-table::
   :header-rows: 1

   * - Repair margin
     - Release 1.1
     - Release 1.2
     - Estimate kinder than sign-off by at most
     - Guard
   * - Setup, partition
     - 0.5 ns
     - 0.3 ns
     - 242 ps, release 1.1's SRAM read path
     - 58 ps
   * - Setup, top
     - none
     - 0.15 ns
     - 69 ps
     - 81 ps
   * - Hold, partition
     - 0.1 ns
     - 0.1 ns
     - 38 ps
     - 62 ps
   * - Hold, top
     - 0.1 ns
     - 0.1 ns
     - 61 ps
     - 39 ps

At the slow corner the hold estimate reads up to 106 ps kinder, but hold
slack there has been 0.18 ns or more on every layout (0.203 ns in signoff-08). The smaller setup margin in the partition gave
back no area that we could measure. The new estimates and the slew limit cost
1.0% of cell area in the partition and 1.5% in the top, because repair at global
routing now sees the long wires that the old estimates priced low (corr-01).

``make corr``, a step of ``make signoff``, times both levels' final layouts at
the slow and fast corners in the functional mode with the flow's extraction,
pairs the worst 200 setup and 200 hold endpoints with sign-off's own slacks,
and fails where a worst slack differs from sign-off's by more than 50 ps. It
traces the largest differences stage by stage with the flow's timer on
sign-off's parasitics and constraints. ``make corr-bad`` must see it refuse a
limit of 1 ps and a file cut short. On the layouts of signoff-08, the flow's
worst slack less sign-off's:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup
     - Hold
     - Largest difference at one endpoint
   * - Partition, slow
     - 0.758 against 0.761 ns (-3.3 ps)
     - 0.203 against 0.203 ns (+0.1 ps)
     - -60.7 ps, hold at the output ``fit_sum_late[17]``
   * - Partition, fast
     - 2.837 against 2.837 ns (-0.3 ps)
     - 0.072 against 0.072 ns (-0.1 ps)
     - -27.1 ps, hold at the output ``fit_sum_peak[5]``
   * - Top, slow
     - 0.874 against 0.874 ns (0.0 ps)
     - 0.308 against 0.315 ns (-6.7 ps)
     - -58.9 ps, hold at the output ``steer_word[58]``
   * - Top, fast
     - 2.744 against 2.744 ns (-0.1 ps)
     - 0.086 against 0.086 ns (-0.3 ps)
     - -47.4 ps, hold at the output ``reg_ack``

Two differences of the timers remain, and both lie on the safe side (corr-01).
For hold at an output, whose delay counts from a register's clock pin, the
flow takes that pin's late clock arrival where sign-off takes the early one.
Those outputs are the largest differences in the table, and sign-off gives
them at least 0.16 ns of hold slack at the fast corner and 0.47 ns at the slow
one. The flow also reads the SRAMs' data outputs with a slower edge, which
costs about 15 ps on the partition's read paths.

Core clock grades
-----------------

From release 1.4 the block has two speed grades on one layout: ``core_clk``
at 133 MHz (7.518 ns) and at 160 MHz (6.25 ns). The lane clocks stay at 8.0 ns,
the port budgets stay in nanoseconds, since the logic outside the block does
not speed up, and shift mode stays at 40 ns. The flow builds and repairs the
layout at 6.25 ns, and each grade has its own sign-off configurations
(``ttp_lane`` and ``ttp_top``, ``ttp_lane_160`` and ``ttp_top_160``) on the
same GDS, netlists and views. The functional constraints take the core period
from ``CORE_PERIOD_NS``, 7.518 ns unless a run sets it.

What sets the speed
~~~~~~~~~~~~~~~~~~~

The SRAMs' clock to data out at the slow corner is 5.15 to 5.57 ns for the
buffer's read port and 5.02 to 5.46 ns for the single-port macros, so 5.3 to
5.9 ns with the 5% late derate. At 6.25 ns, 6.0 ns remain after the setup
uncertainty, and a scan flop's setup takes another 0.31 to 0.33 ns. A read
therefore leaves room for the wire alone. In release 1.3's RTL every read
passed a load enable, and some a select or a mask, before its register, and
at 6.25 ns all five read classes of the partition missed, by up to 0.238 ns,
while nothing else came within 0.3 ns (grade-01). The top has no SRAM and
met 6.25 ns on the first layout. Three measures close the reads:

- Every SRAM output goes straight to the D pins of its read registers. A
  register that loads only on some cycles has a clock gate of its own, which
  opens for the load. The correlator's coefficient selection, the buffer's
  sample mask and the register port's read multiplexer come after these
  registers. Template and history reads through the register port answer one
  cycle later than before. The template word and the low half of a history
  record land in one register each, which the correlator or the update and
  the register port share, since the port's access to either SRAM waits for
  theirs.
- Before legalisation, each read register is put in the first rows above its
  macro's halo, right over its pin (``flow/scripts/capture_regs.tcl``).
- After the tree, each SRAM's clock pin, or the clock gate in front of it, is
  moved up the tree, a buffer or two inverters at a time, until it comes
  0.3 ns before the mean clock of its read registers
  (``flow/scripts/post_cts.tcl``, ``SRAM_CLOCK_LEAD_NS`` in the partition's
  settings). The SRAMs are the earliest ``core_clk`` sinks, and the lead stays
  within the skew over all levels.

Synthesis maps the partition at 6.25 ns and the top at 7.518 ns
(``SYNTH_CORE_PERIOD_NS_lane`` and ``_top``), and repair keeps 0.15 ns of
setup in hand. The selected coefficients in front of the correlator's
multipliers carry a keep attribute, since synthesis otherwise builds the
selection into each of the eight multipliers that read one. The partition
keeps the specification's 139 rows at 52.1% of its core, as release 1.3 did
at 52.3%, where release 1.5 held 54.4% (area-01, area-02).

Cycle budgets
~~~~~~~~~~~~~

The budgets count core cycles, and the lane side does not speed up, so a
faster core clock tightens those that hold lane cycles. The lane latency is
7 core and 2 lane cycles, 9.56 core cycles at 6.25 ns against the limit of
10, so no core-domain stage can be added between the lane pins and the
correlator. The fit and loop take 75 cycles at either grade, since the shared
divider still retires two quotient bits a cycle. The bench measures a lane
latency of 7 cycles at both grades with seed 1, and 7 or 8 with seeds 1 to 8
at 6.25, 6.9 and 7.518 ns. Its figure bounds each frame step from the block's
ports and was never below a probe at the correlator input, nor more than a
cycle above it (latency-01). Lost samples under sustained traffic are judged at 7.518 ns,
where the core's read rate has the least margin over the lanes'.

The testbench times every event of the lane side by the lane clock or by an
event at the block's ports, so it judges any core period from 6.25 to
7.518 ns (bench-02). Release 1.4's bench counted two such delays in core
cycles set for 7.518 ns and misjudged them at 6.25 ns (bench-160-01).

Metal-only changes
------------------

Release 1.3 added two status bits, ``LANE_STATUS.deskew_clamped`` in the
partition and ``STATUS.lane_flags`` in the top (interface specification,
Status bits added in release 1.3), by a change of the metal layers alone on
release 1.2's routed layouts. No cell was added, removed, resized or moved,
and only the masks from Via1 to Metal4 changed. This section describes that
change as it was made (commit d991c4e). Release 1.4 is a new layout, in which
the two bits are plain RTL, so the release 1.3 patches are gone, and the stage
waits for the next change.

In release 1.3 the base of each level was release 1.2 itself, rebuilt from
release 1.2's RTL, so the new RTL reached the layout only through the change.
``make eco`` took each level's routed base and applied its patch, and the new
RTL was synthesized on its own as well, as the reference of sign-off's
equivalence check. On release 1.4 the base is ``make layout``'s own result
from ``rtl/``, and a change needs a patch file per level, new RTL whose
synthesis the configurations take as ``synth``, and ``[frozen]`` sections
against the base DEFs, as release 1.3's configurations had. Without a patch
file ``make eco`` does nothing. The stage reports its timing at 6.25 ns, so
that a change is judged at the faster grade.

The patch
~~~~~~~~~

Each level's change is a file of rows, each naming an instance, a pin and the
net that the pin moves to (``flow/eco/ttp_lane.patch`` and
``flow/eco/ttp_top.patch``). A spare input leaves its tie, a spare output
joins its net, and a design cell's input may move to a new net, whose name
begins with ``eco_``. The stage applies any such file.

We wrote both patches from the new RTL by hand. The changed logic was put on
nets that the base netlist already has, found by simulating the candidate
nets of the register block against the RTL's decodes, and mapped onto the
island nearest to them. In the partition, ``_16210_`` is low for a ``DESKEW``
write, ``_16211_`` is then low for a value above 192, ``_00730_`` is low for a
``LANE_STATUS`` write, ``_07323_`` is the inverted write data bit 6,
``_00729_`` decodes address 0x06 and ``_16079_`` is bit 6 of the other
registers' read data:

.. list-table::
   :header-rows: 1

   * - Spare cell (island ``regs``)
     - Function
     - Inputs
     - Output
   * - ``spare_regs_dfrbpq_0``
     - The ``deskew_clamped`` register
     - D, clock leaf ``clknet_leaf_5__00170_``, reset ``net3784``
     - ``eco_deskew_clamped``
   * - ``spare_regs_o21ai_0``
     - Hold unless cleared
     - ``_00730_``, ``_07323_``, the flag
     - ``eco_deskew_clamped_hold_n``
   * - ``spare_regs_mux2_0``
     - OR: no clamping write
     - ``_16210_`` (select and 1 input), ``_16211_``
     - ``eco_deskew_clamped_set_n``
   * - ``spare_regs_nand2_0``
     - Next state
     - set and hold terms
     - ``eco_deskew_clamped_d``
   * - ``spare_regs_a21oi_0``, ``spare_regs_inv_0``
     - Read data bit 6
     - ``_00729_`` and the flag, ``_16079_``
     - ``eco_read_6`` into ``_32950_`` (A1)

In the top, a NOR, an AOI used as a NOR and a NAND on each of two islands
gather the eight flags (``regs`` takes flags 0, 1, 3 and 4, ``grid06`` flags
2, 5, 6 and 7). The OAI of ``regs`` combines them with ``_01056_``, which
decodes offset 0x002, an inverter and a NAND add the read strobe ``net1869``,
and a second inverter and the mux, used as an OR, put the result into the D
pin of ``u_regs.reg_rdata[1]`` beside the other sources of bit 1 (``_01222_``).

The register is a spare register of the partition's ``regs`` island. Its
clock pin joins ``clknet_leaf_5__00170_``, a leaf of the settings branch in
which the RTL puts the status bits, with 7 sinks and so room for an eighth,
driven from 65 um away. Its reset pin joins ``net3784``, a core reset net of
the register block with 7 loads. The top's change needs no register.

The stage
~~~~~~~~~

#. The patch's rows are applied to the connectivity of the base DEF, and the
   changed nets lose their wiring. A net that the patch names but does not
   hold in the base must be new (``eco_``), and every row is read back from
   the router's database before routing.
#. In a session of the router on that DEF, every other net becomes special
   wiring made of its own shapes, so the router can neither move nor rip it
   up. A spare output was left open in the base, so other nets may cover it.
   Nets with Via1 or Metal2 within 0.2 um of such a pin are let go and
   routed again, and listed (one in the partition, four in the top).
#. The changed nets are routed on Metal2 to Metal4 only, the pins reached by
   Via1. The stage stops on any routing violation or antenna violation of
   the router's checks.
#. The new routes are spliced into the base DEF, whose every other line
   stays as it was, and the database read back from it goes through the
   final report and GDS stages of the eco variant, then extraction, the
   stage reports and the views, as the base does. The partition's new
   abstract must equal the base's block by block, and the base's file stays
   the one that the top and the hand-off take.

Sign-off's ``frozen`` check compares each level with its base DEF. It keeps
the ports, the placement, the base layers, the pins, their order, the outline
and the clock tree, and lets only the partition's spare register join the
tree. The check holds the layers that its ``layers`` list names unchanged, so
the configurations list Via4 and every layer above it. A first run that listed
Via1 to Metal4 there failed each of them with the patch's changes. Our own
``make check-gds-compare`` compares the top's merged GDS with release 1.2's
on every layer of the kit's layer table. It fails on any difference in Metal1
or below, and on Via4 and above, and lists the area of change on each other
layer. ``make check-gds-compare-bad`` gives it a copy with one inverter moved
0.48 um, which it must refuse on Metal1 and the device layers, and a missing
file.

The results on release 1.3's layouts (eco-01, signoff-09):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ttp_lane``
     - ``ttp_top``
   * - Spare cells used
     - 6 of 364, one island
     - 11 of 420, two islands
   * - Cells added, removed, resized, moved
     - 0
     - 0
   * - Nets routed again, new ones included
     - 18 (1 let go over a spare output)
     - 32 (4 let go)
   * - Layers changed in the merged top GDS
     - Via1, Metal2, Via2, Metal3, Via3, Metal4
     - As the partition
   * - Worst setup / hold slack through the patch's nets
     - +2.139 / +0.152 ns
     - +0.835 / +0.493 ns
   * - Farthest register or gate from a complete island
     - 169.2 um, as before
     - 316.7 um (176.9 um before), 648 cells beyond 200 um

The four spare registers reach the clock at 1.955 to 2.003 ns at the slow
corner, inside the spread of the other sinks, so the ``core_clk`` skew over
all levels stays 0.234 ns. Their leaf buffer stands 65 um from the island,
where the spares-01 case above took a leaf 370 um away.

Six-lag derivative
------------------

The derivative builds the same RTL with ``LAGS`` = 6, for a terminal that wants the wider tracking
window. Only its lane package differs (``rtl/lags6/ttp_lane_pkg.sv``). No four-lag file list reads that
folder, so the four-lag release builds byte for byte beside it, which ``make signoff`` checks against
release 1.7's hashes. The derivative has its own flow settings (``flow/lags6``), builds under
``build/lags6`` (``make layout-lags6``, ``make signoff-lags6``, ``make handoff-lags6``) and is signed
off at the 133 MHz grade alone, as ``ttp_lane_lags6`` and ``ttp_top_lags6``. Both benches judge it
with the same files and no parameter override. Modules, instances, clocks, modes, ports and the
partition's port budgets are the four-lag design's.

The two added lags widen the correlator's multiply-accumulate and its sums, and the peak, averaging
and history logic carry two more lags' sums. Mapped at 7.518 ns, the partition has 25,250 cells
and 2,469 flops, against 18,781 at four lags (member-01). The flow builds and repairs the derivative
at 7.518 ns, so synthesis maps it there too.

Partition outline
~~~~~~~~~~~~~~~~~

The width stays 2,040 um, set by the SRAM row. The rows came from the netlist by the flow's core
sizing, and are now held at the 161 that the routed partition fills to 52% (member-02):

.. list-table::
   :header-rows: 1

   * - Item
     - Derivative
     - Derivation
   * - Cells after the scan swap
     - 370,225 um2
     - The netlist's cells with every plain flop counted as its scan twin
   * - Growth to the routed layout
     - 28,878 um2
     - 7.8%, the four-lag partition's growth from netlist to routed layout (signoff-06)
   * - Spare islands
     - 6,532 um2
     - 40 islands of 163.3 um2 at most; placement made 33
   * - SRAMs
     - 238,936 um2
     - As at four lags
   * - Rows
     - 161
     - 644,571 / 0.52 over the 2,030.4 um core is 161.5 rows of 3.78 um, which rounded up gave 162; the
       routed partition of the mended step logic filled 162 rows to 51.5% only, so 161 are given
   * - Outline
     - 2,040 x 616.14 um (1,256,926 um2)
     - 161 rows and a row of margin at each edge, within the specification's 165 rows
       (1,288,000 um2)
   * - Utilization, routed
     - 52.0%
     - 642,055 um2 of cells and SRAMs over the core (member-02), which 52% fits in 160.9 rows

The floorplan keeps the four-lag arrangement. The SRAM row lies along the south edge at the same
places (the elastic buffer's at x = 44.8 um, the template's at 787.6 um, the history's at 1,244.3 um,
each mirrored with its pins facing north and a 40 um halo), and the crossing region stands in the
same place above the buffer SRAM's clock and address pins. The added correlator area sits above the
buffer and template SRAMs, and the band of logic over the SRAMs is 87 um taller than at four lags,
so the spare lattice has four lines in place of three. The lane pins are on the west edge and every
other pin on the east edge, 2.5 um apart at least, with ``core_clk`` at the middle of the east edge
(y = 310.0 um). Their places are those that the flow's pin placement gave the first layout of 161 rows,
kept in ``flow/lags6/lane/pin_places.tcl``.

Top outline
~~~~~~~~~~~

The top stacks the four derivative partitions on its west edge, ``u_lane0`` at the north, with
20 um channels between them and 20 um margins, beside the four-lag top's 440 um column. The column is
348 um taller than at four lags, so its cells would fit in about 390 um at 41%, but every vertical net
between partitions is longer by as much, and the four-lag column already needed placement's
routability target at its middle. The column is filled to 36%. The die is 2,520 x 2,566.62 um
(6,467,882 um2, within the specification's 6,621,000 um2). The register port, remote stream and
steering word are on the east edge and each lane's ports beside its partition on the west edge, at
the places of the first layout of the 161-row partition (``flow/lags6/top/pin_places.tcl``).

Clock trees
~~~~~~~~~~~

At 7.518 ns an SRAM read's 5.3 to 5.9 ns leave over a nanosecond, so the derivative's SRAM clock pins
do not lead their read registers (``SRAM_CLOCK_LEAD_NS`` = 0). The tree reaches all three earlier than
their read registers' mean anyway, the template SRAM by 0.14 ns. Over both levels the ``core_clk``
insertion is 2.348 ns and the skew 0.553 ns at the slow corner (lags6-01), against 1.915 and 0.464 ns
at four lags with the lead of 0.3 ns. The skew runs from the template SRAM's clock pin to the top's own
registers, whose tree reaches further to the taller stack.

Targets
-------

Figures in the last column come from runs signoff-10 (partition) and
signoff-11 (top and the own checks) on release 1.4's layouts (commit
08f4137), unless another run is named. Release 1.5 keeps those layouts, and
its release run (release-1.5) gave SIGNOFF PASS for both levels at both
grades with the same figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Planned
     - Built or measured
     - Checked by
   * - ``core_clk``
     - 133 MHz and 160 MHz, 250 ps setup and 50 ps hold uncertainty,
       insertion 5.1 ns, skew 0.6 ns across all partitions and the top
     - 4.6 ns, 0.5 ns
     - At 133 MHz, setup +1.427 ns in the partition and +1.808 ns in the
       top, hold +0.076 and +0.086 ns, flat +1.516 and +0.068 ns. At
       160 MHz, setup +0.248 and +0.584 ns, flat +0.248 ns, hold as at
       133 MHz (release-1.6). Insertion 1.915 ns, skew 0.464 ns with the
       SRAM clock pins, which lead their read registers
     - Sign-off timing and clocks, flat timing and the insertion and skew
       script over all levels
   * - ``lane_clk0`` to ``lane_clk3``
     - 125 MHz, 250 and 50 ps, insertion 4.6 ns, skew 0.5 ns
     - 1.5 ns, 0.3 ns
     - Insertion 0.457 ns, skew 0.134 ns
     - As above
   * - Modes
     - Functional, and scan shift at 25 MHz with the test clock at every root
     - ``func`` and ``shift`` constraints
     - Both modes met at the slow and fast corners. Shift passed through
       all 17 chains
     - Sign-off timing, scan shift simulation
   * - Lane inputs
     - Valid at most 4.0 ns and held at least 0.6 ns after ``lane_clk`` at the
       pin
     - Delay cell on each bit
     - Met at both corners
     - Sign-off timing at slow and fast
   * - Register port, remote stream and steering word
     - 3.4 ns input and 3.0 ns output delay
     - Port registers within 300 ps of the mean clock arrival
     - Met
     - Sign-off sdc, slack and clocks
   * - Gray pointer buses
     - 6.0 ns launch to capture, 1.0 ns arrival spread
     - Compact groups on single leaf nets
     - Crossing region and a 1.5 ns bound in the flow. 1.036 ns, 0.579 ns
       (worst of the twelve buses)
     - Gray bus script
   * - Idle power
     - Standard-cell idle power at most 15% of the workload's
     - Root clock gates
     - 11.3%, 11.0% and 11.0% at the slow, typical and fast corners at
       133 MHz (7.915 of 72.039 mW typical), 11.4%, 11.1% and 11.1% at
       160 MHz, within the 12% aimed at since release 1.1 (release-1.7)
     - ``+test=idle`` against ``+test=workload`` on the final netlists
   * - Lane throughput
     - Two samples per lane cycle without stalls
     - 6% spare read cycles
     - No sample dropped
     - ``+test=workload``, ``bench_max_dropped_samples``
   * - Lane pins to correlator input
     - 10 core cycles plus the deskew
     - 9.13 at 133 MHz, 9.56 at 160 MHz
     - 7 and 7 (release-1.7); 7 or 8 over seeds 1 to 8
     - ``+test=latency``, ``bench_max_lane_latency_cycles``
   * - Fit and loop
     - 100 core cycles per frame
     - 85
     - 75
     - ``bench_max_fit_cycles``
   * - Last sample to steering word
     - 120 core cycles
     - 105
     - 94
     - ``bench_max_steer_latency_cycles``
   * - Partitions
     - Rectangles at 52% utilization, lane pins west, signals on Metal2 to
       Metal5, grid on Metal1 and TopMetal1 with Metal5 over the SRAMs
     - 2,040 x 535 um, 52.1%; 52% within one row
     - 2,040 x 532.98 um, 52.1% (area-02)
     - Floorplan check, sign-off goal on die area (at most 1,088,000 um2)
   * - Top
     - Partitions stacked along the west edge, ports east, signals up to
       Metal5, grid on TopMetal1 and TopMetal2, plain channels at most 40 um
     - 2,380 x 2,240 um, 20 um channels
     - 2,520 x 2,233.98 um, 20 um channels
     - Floorplan check, sign-off goal on die area (at most 5,650,000 um2)
   * - Static IR drop
     - 3% per rail
     - 1.5% partition and 1.5% top
     - 0.074% and 0.061% at 160 MHz
     - Sign-off ir at each level
   * - Spare cells
     - Every register and gate within 200 um (x plus y) of a complete
       island, spares fixed, tied and apart from the design
     - Not planned
     - 26 islands in the partition and 30 in the top's column. Farthest
       register or gate 169.0 and 176.9 um
     - Spare cell check
   * - Flow timing against sign-off
     - Worst setup and hold slack of each level within 50 ps of sign-off's
       at the slow and fast corners
     - Not planned
     - Worst slack within 5.7 ps of sign-off's at both grades
     - Timing agreement check (``make corr``)
   * - Metal-only change of release 1.3
     - No cell added, removed, resized or moved, masks from Via1 to Metal4
       at most, base layers, placement, pins and outline unchanged
     - Not planned
     - 0 cells changed at both levels. Via1, Metal2, Via2, Metal3, Via3 and
       Metal4 changed in the merged GDS (signoff-09)
     - Sign-off's frozen and equiv, GDS comparison (``make
       check-gds-compare``)

``ttp_lane`` and ``ttp_top`` each have a sign-off configuration. The top's
testbench tests the partitions where they stand. Our own scripts measure what
sign-off does not judge: flat timing across the hierarchy (which covers
``adv_ready`` and ``adv_step``), insertion and skew over all levels, the Gray
bus spread, the idle power ratio, scan shift through every chain, unknown
outputs after reset, TopMetal2 spacing, antennas in the top's merged GDS, the
floorplan and scan targets, the spare islands, the agreement of the flow's
timing with sign-off's and the layers that the metal-only change touched. No constraint sets a clock-pin slew, so sign-off's
clocks check holds it to 150 ps at the typical corner, and we wrote no script
for it. It measured 88 ps in the partition and 91 ps in the top.

The flat hold figure is read against the mean clock arrival over every
register of the hierarchy. Its worst endpoint is the top's request register
(``u_regs.request_wdata[25]``) at the fast corner, on the path from the input
``reg_wdata[25]``, which the top's own sign-off reads at +0.109 ns against the
mean arrival over the top's registers alone. In release 1.1 it was inside a
partition, the history SRAM's write data (signoff-07), and in release 1.0 the
output ``steer_word[78]``, with 10 ps to spare (signoff-05).
