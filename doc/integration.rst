Integration notes
=================

dromedary-ttp goes to chip integration as one hard block, ``ttp_top``. It is a
rectangle of 2,520 by 2,294.5 um that holds four placed copies of the lane
partition ``ttp_lane``, 12 SRAMs and the top's own logic. It runs on the core
clock and four recovered lane clocks, and has one supply pair. The figures
here come from the layouts lane-04 and top-05 and from the sign-off runs of
both levels, all on the RTL of commit d6cfc45.

Layout
------

The four partitions, 2,040 by 548.1 um each, are stacked along the west edge
with ``u_lane0`` at the north, 20 um apart and 20 um from the die edge. The
top's own logic fills a column about 440 um wide along the east edge, behind a
plain 20 um channel east of the stack.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left corner
   * - ``u_lane0``
     - 20.0, 1,726.36 um
   * - ``u_lane1``
     - 20.0, 1,158.26 um
   * - ``u_lane2``
     - 20.0, 590.16 um
   * - ``u_lane3``
     - 20.0, 22.06 um

Hand-off views
--------------

``make layout`` builds the views below from a clean checkout, and none of them
is kept in the repository. The run records in ``runs/`` go with them. Paths
are relative to the project's root.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - File
     - Notes
   * - GDS
     - ``ttp_top``
     - ``build/top/final/ttp_top.gds``
     - Partitions and SRAMs merged in
   * - DEF
     - ``ttp_top``
     - ``build/top/final/ttp_top.def``
     - Routed and filled
   * - Netlist (Verilog)
     - ``ttp_top``
     - ``build/top/results/ihp-sg13g2/ttp_top/base/6_final.v``
     - Scan stitched, with the partitions as instances. Synthesis's netlist
       is ``build/top/synth/ttp_top.v``
   * - SPEF
     - ``ttp_top``
     - ``build/top/results/ihp-sg13g2/ttp_top/base/6_final.spef``
     - The flow's extraction. Sign-off extracts each corner again
   * - SDC
     - ``ttp_top``
     - ``constraints/ttp_top.func.sdc``, ``constraints/ttp_top.shift.sdc``
     - Clocks and port budgets as below
   * - LEF abstract and Liberty timing model
     - ``ttp_top``
     - ``build/top/views/ttp_top.lef``, ``ttp_top_slow.lib``,
       ``ttp_top_typ.lib``, ``ttp_top_fast.lib``
     - Written by ``make views-top`` as the partition's are. ``make handoff``
       collects every view of both levels, with sign-off's SPEF of each
       corner, in ``build/handoff``
   * - GDS and DEF
     - ``ttp_lane``
     - ``build/lane/final/ttp_lane.gds``, ``build/lane/final/ttp_lane.def``
     - SRAMs merged in
   * - LEF abstract
     - ``ttp_lane``
     - ``build/lane/views/ttp_lane.lef``
     - Read by the top's layout and sign-off
   * - Liberty timing model
     - ``ttp_lane``
     - ``build/lane/views/ttp_lane_slow.lib``, ``ttp_lane_typ.lib``,
       ``ttp_lane_fast.lib``
     - One corner per file, from the final database with its parasitics and
       the constraints of ``build/lane/views/ttp_lane.sdc``
   * - Netlist and SPEF
     - ``ttp_lane``
     - ``6_final.v`` and ``6_final.spef`` in
       ``build/lane/results/ihp-sg13g2/ttp_lane/base/``
     - The SPEF is read once for each instance path

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West, beside partition N
     - ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN[25:0]``
     - 28 per lane, 112
   * - East
     - ``core_clk`` (at the middle, 1,147.4 um up), ``core_rst_n``, register
       port, remote stream, steering word, ``scan_en``, ``test_mode``,
       ``scan_in[13:0]``, ``scan_out[13:0]``
     - 258
   * - Supply
     - ``VDD`` and ``VSS`` on the horizontal TopMetal2 straps, 4 um wide at a
       pitch of 75.6 um
     - 30 and 31

Every signal pin is on Metal3. A lane's pins lie within its partition's height,
10 um in from either end. The block routes its signals on Metal2 to Metal5 and
its grid on TopMetal1 and TopMetal2, so the chip should route nothing across
it. What each port carries is given in the interface specification (Top
ports).

Clocks
------

``core_clk`` is the 133 MHz clock from the terminal's synthesizer. Inside the
block it reaches every register of the top and of the four partitions. The
limits are 5.1 ns of insertion and 0.6 ns of skew. At the slow corner the
built tree reaches the partitions' clock pins at 1.35 to 1.37 ns and the
top's registers at 3.04 to 3.20 ns (top-05), and over both levels it comes to
3.30 ns with 0.23 ns of skew (checks-01). The top balances its own registers
and the four partition clock pins against the partition's insertion from the
partition's timing views, so the chip sees a single clock pin.

The chip's tree must reach ``core_clk`` early by the block's insertion, so that
the block's port registers are clocked together with the chip's registers
that talk to them. Until the block's Liberty model carries it, the figure to
use is the mean arrival at the port registers from the top's sign-off:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the port registers
     - Farthest port register from the mean
   * - slow (1.08 V, 125 C)
     - 3.22 ns
     - 0.10 ns
   * - typical (1.20 V, 25 C)
     - 2.01 ns
     - 0.08 ns
   * - fast (1.32 V, -40 C)
     - 1.34 ns
     - 0.08 ns

``lane_clk0`` to ``lane_clk3`` are the 125 MHz recovered clocks of the four
receivers. Their phase is unknown and they are asynchronous to ``core_clk`` and
to each other. Each goes to one balanced tree inside its partition, of 0.47 ns
at the slow corner and 0.20 ns at the fast one with 0.005 ns of skew over the
registers (limit 4.6 ns, skew within 0.5 ns). The lane inputs are timed at the
pin against their own clock, so each lane's clock and data must be routed
from the receiver as one group.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Counted from
   * - ``lane_dataN``
     - ``lane_clkN``
     - valid at most 4.0 ns, held at least 0.6 ns
     -
     - The clock edge at the pin
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``core_clk``
     - 3.4 ns
     -
     - Mean clock arrival at the port registers
   * - ``reg_ack``, ``reg_rdata``
     - ``core_clk``
     -
     - 3.0 ns
     - As above
   * - ``rmt_valid``, ``rmt_data``
     - ``core_clk``
     - 3.4 ns
     -
     - As above
   * - ``rmt_ready``
     - ``core_clk``
     -
     - 3.0 ns
     - As above
   * - ``steer_word``, ``steer_valid``
     - ``core_clk``
     -
     - 3.0 ns
     - As above
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - test clock, in ``shift``
     - 10 ns
     - 10 ns
     - As above

The budgets assume an ``sg13g2_buf_4`` driving every input and a 20 fF load on
every output. The setup uncertainty is 250 ps and the hold uncertainty 50 ps
on every clock. Every port of the register port, remote stream and steering
word goes straight to or from a register, and no path runs combinationally
from an input to an output. The top's sign-off met all of them at three
corners in both modes. The worst setup path is an input, ``reg_req`` into the
register port's holding register, with +0.591 ns at the slow corner.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Minimum length
   * - ``core_rst_n``
     - Asynchronous, active low
     - 16 cycles of ``core_clk``
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - Asynchronous, active low
     - 8 cycles of its lane clock

Both may be asserted and released at any time, because the block synchronizes
the release in every domain. The clocks must run during the reset for at least
the minimum length. A core reset clears each lane's write side through that
lane's clock, so a lane whose clock is stopped must get its own reset too.
Each ``lane_rst_nN`` should be held low while its recovered clock is missing
or unlocked, and released only after the clock has run for the minimum
length. A reset of one lane alone leaves the other lanes running without a
lost sample. What each reset clears is given in the interface specification
(What a reset clears).

Register port
-------------

The register port is a request and acknowledge interface on ``core_clk`` with
a 12-bit word address and 32-bit data, one access at a time. The master holds
the request, address and data until it samples ``reg_ack``. A top register
answers within 4 cycles and a lane register within 16. A read of a lane's
template or history can wait longer while that lane's correlator or frame end
uses the SRAM, so the master must not give up on an access. The map and the
handshake are in the interface specification (Register port, Register map).

Remote stream
-------------

Remote records come in on a valid/ready stream on ``core_clk``. Each record is
64 bits, a 16-bit frame number and a 48-bit remote peak time. A record moves
when ``rmt_valid`` and ``rmt_ready`` are high at the same rising edge, and
``rmt_ready`` comes from a register. The block holds four records. The loop
pairs a record with the local peak time of the same frame, so the remote frame
numbers must count in step with the local ``FRAME_NUMBER``, which software can
set through the register port.

Steering word
-------------

``steer_word`` carries the 48-bit frequency word (bits 79:32) and the 32-bit
phase word (bits 31:0) to the timebase synthesizer. It changes only in a cycle
in which ``steer_valid`` is high and holds its value otherwise, so the
synthesizer may either take it on ``steer_valid`` or sample it at any time. It
is zero after a core reset. A new word follows a frame's last sample within
120 core cycles once the matching remote record is in, and the testbench
measured at most 94 (the sign-off bench check). Several words can come in one
frame when late records for earlier frames are paired.

Scan
----

The block has 14 scan chains. Bits 3N+2 to 3N of ``scan_in`` and ``scan_out``
belong to lane N, whose chains 0 and 1 run on ``core_clk`` and chain 2 on
``lane_clkN``, and bits 13 and 12 belong to the top's two chains on
``core_clk``. In shift, the chip drives a 40 ns (25 MHz) test clock onto
``core_clk`` and all four lane clocks and holds ``scan_en`` and ``test_mode``
high. ``scan_en`` holds the root clock gates open, and ``test_mode`` connects
the reset pins straight to the registers, so the reset pins must stay high
while shifting. Only shift is constrained. The SRAMs have no test access, and
their BIST ports are tied off.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (checks-02)
   * - 3N and 3N+1, lane N
     - ``core_clk``
     - 994 each
   * - 3N+2, lane N
     - ``lane_clkN``
     - 79
   * - 12 and 13, the top
     - ``core_clk``
     - 1,495 each

The lengths follow placement, since the chains are stitched after the first
global placement, and they change with every new layout. The longest chain
takes 1,495 shift cycles, 59.8 us at 40 ns. A shift simulation of the final
netlists passed through all 14 chains (checks-02).

Supply and grid
---------------

The block has one supply pair, ``VDD`` and ``VSS``, and joins the SRAMs' array
supply to ``VDD`` inside. Its supply pins are the top's horizontal TopMetal2
straps. Inside, the top's grid is TopMetal1 and TopMetal2, and each
partition's is Metal1 rails and TopMetal1 straps, with Metal5 straps over its
SRAMs alone. The static drop limit of 3% per rail is used up by the block
itself, 1.5% in each partition and 1.5% in the top, counted from the top's
supply pins. Sign-off found 0.048% in the partition and 0.051% in the top,
with the supplies ideal at the pins. The chip's own drop up to those pins must
come out of the chip's budget.

The block's TopMetal2 straps are 4 um wide. Where chip TopMetal2 wider than
5 um runs beside them for more than 50 um, the two must keep 5 um apart (the
kit's ``TM2.bR``).

What the chip provides
----------------------

* A ``core_clk`` tap of the chip's tree that arrives early by the block's
  insertion (3.22 ns slow, 1.34 ns fast), at 133 MHz.
* Four recovered lane clocks, with each lane's data meeting the valid and hold
  times at the pin at both corners.
* The resets, for at least their minimum lengths with the clocks running, and
  each lane's reset held while its clock is missing.
* Input drivers at least as strong as ``sg13g2_buf_4`` and output loads within
  20 fF, with the budgets of the port timing table met outside the block.
* A register port master that waits for every acknowledge, a remote stream
  whose frame numbers match the local count, and a synthesizer input that
  takes ``steer_word``.
* In shift, the test clock on every clock pin, ``scan_en`` and ``test_mode``
  high and the reset pins high.
* The supply on the TopMetal2 pins, with its own drop outside the block's 3%.
