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
is given in the interface specification, and this page does not repeat it.
No synthesis or layout run has been made yet. Every size below is derived
from the SRAM abstracts, the cell library and the cell estimates, and figures
that rest on the estimates are marked as such.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
     - Estimate
   * - Lane partition
     - ``ttp_lane``
     - ``u_lane0`` to ``u_lane3``
     - Capture, elastic and deskew buffer, correlator, peak search,
       averaging and history
     - 16,000 cells, 3 SRAMs
   * - Top
     - ``ttp_top``
     -
     - Credits and step, membership, fit, weighting, pairing, loop,
       register port
     - 13,000 cells of its own

The partition is hardened once and placed four times. Its size is set mostly
by the correlator, through the parameter ``LAGS``, the number of correlator
lags per lane. ``LAGS`` is planned at 6. After the first synthesis it may be
set anywhere from 4 to 8 to come nearest 16,000 cells per partition, and the
tracking window, which is ``LAGS`` samples wide, follows it. The interface
specification is written for 6, so another value must be carried into it.

The clocks are ``core_clk`` (7.518 ns) and ``lane_clk0`` to ``lane_clk3``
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

Each lane word carries two 12-bit samples, a valid bit and a frame mark. It
is registered on ``lane_clk`` at the partition's west edge, and a word with
valid low is dropped. A valid word is written into the elastic buffer on the
next lane edge, and the 9-bit write pointer advances on that same edge. The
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
overflows. A silent member lane stops the step until the top takes it out
after ``STEP_TIMEOUT`` cycles, and the timeout and restart take about three
more cycles, so at deskew 192 ``STEP_TIMEOUT`` must stay below about 60 to
keep the other lanes from overflowing (an estimate from the pipeline counts
above). At deskew 0 the same reasoning allows about 264 cycles.

Credits and the common step
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A member lane keeps a credit pointer beside its read pointer. Whenever the
synchronized write pointer is more than ``DESKEW`` words ahead of the credit
pointer, the credit pointer advances by one and ``adv_ready`` pulses for one
cycle. Each word is therefore credited once, ``DESKEW`` words after the lane
has seen it.

The top keeps a credit counter for each lane. In a cycle in which every
member lane has a credit, counting a pulse that arrives in that cycle, the
top sets its step registers for the next cycle and takes one credit from each
member in the same cycle. The decision and the deduction happen together, so
one credit can never pay for two steps, whatever the delays on the two
boundary paths. A member lane reads one word at each ``adv_step``, and no
read can pass the write pointer. The lane still compares each read with the
synchronized write pointer and flags an underflow, as a check on the scheme.

The top has one step register per lane, all loaded from the same decision and
each gated with that lane's membership, so that every register drives its own
``adv_step`` pin with no logic after it. In the lane, ``adv_step`` drives the
read port's ``B_MEN`` and ``B_REN`` and the increment of the read pointer. The
credit register drives ``adv_ready`` directly.

Membership
~~~~~~~~~~

The top owns membership. Each lane is ``out``, ``pending`` or ``aligned``, with
the transitions given in the interface specification (Membership). A pending
or aligned lane is a member, takes part in the step and is told so on
``adv_member``.

A lane that is out drains. Its read pointer follows the synchronized write
pointer less the deskew, its credit pointer follows the read pointer, and its
SRAM read port stays disabled. It can never overflow, and it is ready to
rejoin at any time. The partition raises ``adv_reset`` while its write side is
in reset, and the top takes the lane out in the next cycle without waiting
for the step timeout. A member lane that gives no credit for more than
``STEP_TIMEOUT`` cycles is also taken out, so that one silent lane cannot stall
the other three.

``adv_member`` is registered on both sides and reaches the lane two cycles
after the top's state changes. A lane that has just joined gives its first
credit a few cycles later, and the other lanes' counters keep their credits
meanwhile. A lane that leaves is dropped from the decision and its counter is
cleared in the same cycle, and its step register stays low from then on, so
no step reaches it while ``adv_member`` is still on its way.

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
within one core cycle, which the 6.0 ns limit on the Gray buses ensures.

Boundary paths
~~~~~~~~~~~~~~

Of the core-clock signals between a partition and the top's logic,
``adv_ready`` and ``adv_step`` are the only ones not registered on both sides.
The synchronized core reset also
crosses the boundary unregistered, but it is a reset tree, timed for recovery
and removal. Each of the two paths runs about 2.7 mm for ``u_lane0`` and
``u_lane3`` (see Floorplan), so the logic between the partition's credit
register and its pin, and between the top's step registers and the pins, is
kept to wire and buffers.

Of the 7.27 ns that remain after the setup uncertainty, each path is given
4.0 ns inside the partition, where about 1.8 mm of it runs, and 3.27 ns in the
top, which covers about 0.9 mm and the step decision. The partition's
constraints carry these budgets, and the flat timing of the whole hierarchy
checks both paths end to end.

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
computed by one divider, used by the four lanes in turn, that retires two quotient bits a cycle (2 setup cycles and 10 iterations, 12
cycles a lane). A lane without a result, with ``D`` not negative or with zero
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
``steer_word`` with a one-cycle ``steer_valid``. Every frame ends with a done
event of the loop, whether a steering word came of it or not, and run and
stop key on these events.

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
the limit of 100. The end-to-end figure is 105 cycles against 120. A frame is
at least 1,024 samples (512 steps) long, so the fit always ends before the next
frame's results are presented.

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
``STATUS.stopped`` and lowers ``ctl_run``. Because every frame ends with a done
event, a block whose lanes are all dark still stops within a frame. With the
link lost, every frame is dark and no steering word ever comes, so a stop that
waited for one would never end.

While the terminal waits for link, ``run`` is low and most of the logic stands
still. The core clock of each partition and of the top splits into two
branches at the pin. The gated branch starts at one ``ttp_clock_gate`` within
50 um of the ``core_clk`` pin, one per partition and one in the top. It carries
the correlator, peak search, averaging and history control in each lane, and
the holding bank, divider, multiplier, pairing and loop in the top. The
free-running branch carries capture, both sides of the elastic buffers, the
credits and step, membership and frame counting, the remote queue and the
register port, so alignment and frame numbers are kept while stopped. Only
gates at the root can meet the idle limit, since the tree below a deeper gate
would keep toggling. The gate's delay comes out of the 3.0 ns planned inside
the partition.

Member lanes keep stepping while stopped and keep reading their SRAMs,
because the frame mark travels in the SRAM word and the top goes on counting
frames and checking alignment. Only the mark bit of the read data register is
on the free-running branch. Lanes out of the step drain with the read port
disabled. The SRAMs' own power is not part of the standard-cell ratio.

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
the workload run's (``+test=workload``). Neither has been run yet.

Resets
------

There is one asynchronous, active-low reset for each clock domain. The top
synchronizes ``core_rst_n`` once with a ``ttp_reset_sync`` and sends the result
to all four partitions, so all core logic leaves reset in the same cycle. The
core reset also holds every lane's write side at pointer zero, through a flag
that a ``ttp_sync`` carries onto each lane clock. Each partition synchronizes
its own ``lane_rst_n`` on ``lane_clk``.

A lane reset also enters the partition's core side through a
``ttp_reset_sync`` of its own, which asserts at once and releases on
``core_clk``. The core side's pointer synchronizer and credit logic are then in
reset from the moment the pin falls, and ``adv_reset`` tells the top in the
next cycle. We do it this way because a write pointer forced to zero changes
many Gray bits at once, and a synchronizer that is not held would see a mix
of old and new bits for a cycle.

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
history at the east. Capture and the lane-side pointer logic sit at the west
edge beside the lane pins. The correlator sits above the elastic buffer and
the template, and the peak, averaging and history logic above the history
SRAM, next to the east pins. Lane pins (``lane_clk``, ``lane_rst_n``,
``lane_data``) are on the west edge and every other pin is on the east edge,
with ``core_clk`` at its middle.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - SRAM area
     - 238,900 um2
     - 702.83 x 136.97 + 416.64 x 118.78 + 784.48 x 118.78, from the macro
       abstracts
   * - Cell area (estimate)
     - 330,000 um2
     - About 1,700 scan flops at 65 um2 and 14,300 other cells at about
       12 um2, plus 15% for the clock tree, hold cells and repair buffers
   * - Core area at 52%
     - 1.09 mm2
     - (238,900 + 330,000) / 0.52 = 1,094,000 um2
   * - SRAM row
     - 2,024 um
     - 1,904 um of macros, a 40 um halo at the west end and two 40 um gaps
   * - Core
     - 2,040 x 535 um
     - Width set by the row, height by the area (52.1% utilization)
   * - Logic region density (estimate)
     - 44%
     - 330,000 um2 of cells in the 753,000 um2 outside the row and its halos

The macros stand 40 um apart, so the halos of neighbours overlap into one
40 um channel, and the history SRAM ends 16 um short of the east edge.
Utilization counts the macros with the cells. The height is fixed from the
first full pass at freeze.

Top
~~~

The top stacks the four partitions along its west edge, ``u_lane0`` at the
north, with 20 um plain channels between them and 20 um margins at the die
edge. Its own logic fills a column about 300 um wide, 20 um east of the stack.
The fit and loop sit at the middle of the column, level with the channel
between ``u_lane1`` and ``u_lane2``. The credit counters and step registers sit
at the column's west side, about 50 um in, to keep the boundary paths short.
The lane ports are on the west edge beside their partition, and everything
else is on the east edge, with ``core_clk`` at its middle.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Derivation
   * - Width
     - 2,380 um
     - 20 + 2,040 + 20 + 300
   * - Height
     - 2,240 um
     - 20 + 4 x 535 + 3 x 20 + 20
   * - Die area
     - 5.33 mm2
     - 4.37 mm2 of it in the partitions
   * - Top's own cells (estimate)
     - 268,000 um2
     - 13,000 cells at the partition's 20.6 um2 a cell, 41% of the
       300 x 2,200 um column

The longest boundary paths are those of ``u_lane0`` and ``u_lane3``. They run
from the read port's control pins, 333 um from the west end of the elastic
buffer's pin edge, to the partition's east pin and on to the step logic.

.. list-table::
   :header-rows: 1

   * - Segment of ``adv_ready`` or ``adv_step``, ``u_lane0``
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

For ``u_lane1`` and ``u_lane2`` the vertical run in the top is 280 um, and the
paths are about 2.15 mm.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion limit
     - Planned
     - Skew limit
     - Planned
   * - ``core_clk``, top pin to partition pin
     -
     - 1.6 ns
     -
     -
   * - ``core_clk``, partition pin to register, root gate included
     -
     - 3.0 ns
     -
     - 0.3 ns
   * - ``core_clk``, whole
     - 5.1 ns
     - 4.6 ns
     - 0.6 ns
     - 0.5 ns
   * - ``lane_clkN``
     - 4.6 ns
     - 1.5 ns
     - 0.5 ns
     - 0.3 ns

The core tree enters each partition at the middle of its east edge and runs a
balanced trunk west, since the farthest registers are about 2 mm away. Both
branches start at the pin. The root clock gate sits within 50 um of it, and
the free-running branch is balanced to the gated one, because data passes
between them every cycle (the step into the correlator, for instance). The
top runs its tree from ``core_clk`` at the middle of its east edge and balances
its own registers and the four partition pins against the partition's
insertion as given in the partition's timing views. That leaves 0.5 ns of
insertion and 0.1 ns of skew in hand.

The lane tree is one balanced tree per partition, with no early branch for
the capture registers, since such a branch would break the skew limit. It
reaches the capture registers at the west edge, the SRAM's ``A_CLK`` and the
lane-side pointer logic, all within about 750 um of the ``lane_clk`` pin.
Because the lane inputs are timed at the pin, their 0.6 ns input hold must
cover the whole 1.5 ns tree. Each lane input bit gets a delay cell
(``sg13g2_dlygate4sd3_1``, about 0.7 ns at the slow corner) and hold repair adds
whatever is still missing. The SRAM's write-port hold is about 1.0 ns in the
slow library (0.96 to 1.20 ns on ``A_DIN`` over the characterized slews) and is
met by hold repair on the short paths from the capture and pointer registers.

Each partition has two 9-bit Gray buses, the write pointer into ``core_clk``
and the read pointer into ``lane_clk``. The launching registers of a bus and
the first stage of its synchronizer are placed as compact groups, each group
on a single clock leaf net, so the bits differ only in their wires. Each bus
is bounded by a maximum delay of 6.0 ns from launch to capture, and the
arrival spread of its bits must stay within 1.0 ns. The 6.0 ns keeps a new
pointer value within one core cycle of the first synchronizer stage, and the
1.0 ns is far below the 7.5 ns between two pointer changes, so a capture edge
sees at most one changing bit. The worst spread of all eight buses is
reported with the results.

Power grid
----------

Signals route on Metal1 to Metal5 at both levels. The partition's grid has
Metal1 rails along the rows, horizontal Metal5 straps that also cross the
SRAMs' vertical Metal4 supply bars, and vertical TopMetal1 straps, which are
the partition's supply pins. The SRAMs' array supply (``VDDARRAY!``) is joined
to ``VDD``, so the block has one supply pair. The top's grid is TopMetal1 and
TopMetal2 over its own logic, and its horizontal TopMetal2 straps run across
the partitions and drop onto their TopMetal1 pins. Wide TopMetal2 lines keep
5 um apart where they run side by side for more than 50 um (the kit's
``TM2.bR``), in the straps and at the die edge alike.

The drops of the two levels add, so the static limit of 3% per rail is split
into 1.5% inside the partition, from its TopMetal1 pins, and 1.5% in the top,
from the top's supply pins to the partition pins. At 1.08 V each share is
16 mV.

Scan
----

Every register is a scan flop. Each partition has three chains, two on
``core_clk`` and one on ``lane_clk``, and the top has two on ``core_clk``, 14 in
all. No chain crosses a clock domain, and none ends on the first stage of a
synchronizer. The flops are swapped after the floorplan and stitched by
location after the first global placement, so that chain order follows
placement. In shift, a 40 ns test clock drives every clock root, ``scan_en``
and ``test_mode`` are high, ``scan_en`` holds the root clock gates open and the
reset synchronizers pass the reset pins through. The bits of ``scan_in`` and
``scan_out`` are assigned in the interface specification (Top ports). A shift
simulation through every chain checks the stitching.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Planned
     - Checked by
   * - ``core_clk``
     - 133 MHz, 250 ps setup and 50 ps hold uncertainty, insertion 5.1 ns,
       skew 0.6 ns across all partitions and the top
     - 4.6 ns, 0.5 ns
     - Sign-off timing and clocks, insertion and skew script over all levels
   * - ``lane_clk0`` to ``lane_clk3``
     - 125 MHz, 250 and 50 ps, insertion 4.6 ns, skew 0.5 ns
     - 1.5 ns, 0.3 ns
     - As above
   * - Modes
     - Functional, and scan shift at 25 MHz with the test clock at every root
     - ``func`` and ``shift`` constraints
     - Sign-off timing, scan shift simulation
   * - Lane inputs
     - Valid at most 4.0 ns and held at least 0.6 ns after ``lane_clk`` at the
       pin
     - Delay cell on each bit
     - Sign-off timing at slow and fast
   * - Register port and remote stream
     - 3.4 ns input and 3.0 ns output delay
     - Port registers within 300 ps of the mean clock arrival
     - Sign-off sdc, slack and clocks
   * - Steering word
     - 3.0 ns output delay
     - As above
     - As above
   * - Gray pointer buses
     - 6.0 ns launch to capture, 1.0 ns arrival spread
     - Compact groups on single leaf nets
     - Sign-off timing, Gray spread script
   * - Idle power
     - Standard-cell idle power at most 15% of the workload's
     - Root clock gates
     - ``+test=idle`` against ``+test=workload``
   * - Lane throughput
     - Two samples per lane cycle without stalls
     - 6% spare read cycles
     - ``+test=workload``, ``bench_max_dropped_samples``
   * - Lane pins to correlator input
     - 10 core cycles plus the deskew
     - 9.13
     - ``+test=latency``, ``bench_max_lane_latency_cycles``
   * - Fit and loop
     - 100 core cycles per frame
     - 85
     - ``bench_max_fit_cycles``
   * - Last sample to steering word
     - 120 core cycles
     - 105
     - ``bench_max_steer_latency_cycles``
   * - Partitions
     - Rectangles at 52% utilization, lane pins west, signals on Metal1 to
       Metal5, grid on Metal5 and TopMetal1
     - 2,040 x 535 um, 52.1%
     - Floorplan check script
   * - Top
     - Partitions stacked along the west edge, ports east, signals up to
       Metal5, grid on TopMetal1 and TopMetal2, plain channels at most 40 um
     - 2,380 x 2,240 um, 20 um channels
     - Floorplan check script
   * - Static IR drop
     - 3% per rail
     - 1.5% partition and 1.5% top
     - Sign-off ir at each level

``ttp_lane`` and ``ttp_top`` each have a sign-off configuration. The top's
testbench tests the partitions where they stand. Our own scripts measure what
sign-off does not judge: flat timing across the hierarchy (which covers
``adv_ready`` and ``adv_step``), insertion and skew over all levels, the Gray
bus spread, the idle power ratio, scan shift through every chain, clock-pin
slew, TopMetal2 spacing, and the floorplan and scan targets.
