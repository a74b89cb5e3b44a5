Integration notes
=================

dromedary-ttp goes to chip integration as one hard block, ``ttp_top``. It is a
rectangle of about 2,380 by 2,240 um that holds four placed copies of the lane
partition ``ttp_lane``, 12 SRAMs and the top's own logic. It runs on the core
clock and four recovered lane clocks, and has one supply pair. The sizes here
are the planned ones from the design specification. No view has been built
yet, and the die size is fixed at freeze.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Corners or modes
     - Notes
   * - GDS
     - ``ttp_top``
     -
     - Partitions and SRAMs merged in
   * - LEF abstract
     - ``ttp_top``
     -
     - Signal and supply pins, obstruction over the whole die on Metal1 to
       TopMetal2
   * - Liberty timing model
     - ``ttp_top``
     - slow (1.08 V, 125 C), typical, fast
     - One corner per file, written from the routed top with its parasitics
   * - Netlist (Verilog)
     - ``ttp_top`` and ``ttp_lane``
     -
     - Scan stitched, with the SRAM and cell instances
   * - SPEF
     - ``ttp_top`` and ``ttp_lane``
     - slow with maximum RC, fast with minimum RC
     - The partition's file is read once for each instance path
   * - SDC
     - ``ttp_top``
     - ``func`` and ``shift``
     - Clocks and port budgets as below

The Makefile builds every view from a clean checkout, and none of them is kept
in the repository. The run records in ``runs/`` go with them.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
   * - West, beside partition N (``u_lane0`` at the north)
     - ``lane_clkN``, ``lane_rst_nN``, ``lane_dataN[25:0]``
     - 28 per lane
   * - East
     - ``core_clk`` (at the middle), ``core_rst_n``, register port, remote
       stream, steering word, ``scan_en``, ``test_mode``, ``scan_in[13:0]``,
       ``scan_out[13:0]``
     - 258

Signal pins are on the signal layers, Metal1 to Metal5. The block uses those
layers for its own routing and TopMetal1 and TopMetal2 for its grid, so the
chip routes nothing across it. What each port carries is given in the
interface specification (Top ports).

Clocks
------

``core_clk`` is the 133 MHz clock from the terminal's synthesizer. Inside the
block it reaches every register of the top and of the four partitions with an
insertion planned at 4.6 ns (limit 5.1 ns) and a skew within 0.6 ns. The top
balances its own registers and the four partition clock pins against the
partition's insertion from the partition's timing views, so the chip sees a
single clock pin. The chip's tree must reach ``core_clk`` early by the block's
insertion, which the Liberty models carry at each corner, so that the block's
port registers are clocked together with the chip's registers that talk to
them. The port budgets below count from the mean clock arrival at those port
registers, which lie within 300 ps of it.

``lane_clk0`` to ``lane_clk3`` are the 125 MHz recovered clocks of the four
receivers. Their phase is unknown and they are asynchronous to ``core_clk`` and
to each other. Each goes to one balanced tree inside its partition (planned at
1.5 ns, limit 4.6 ns, skew within 0.5 ns). The lane inputs are timed at the
pin against their own clock, so each lane's clock and data must be routed from
the receiver as one group.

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
from an input to an output.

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
120 core cycles (105 planned) once the matching remote record is in, and
several words can come in one frame when late records for earlier frames are
paired.

Scan
----

The block has 14 scan chains. Bits 3N+2 to 3N of ``scan_in`` and ``scan_out``
belong to lane N, whose chains 0 and 1 run on ``core_clk`` and chain 2 on
``lane_clkN``, and bits 13 and 12 belong to the top's two chains on
``core_clk``. In shift, the chip drives a 40 ns (25 MHz) test clock onto
``core_clk`` and all four lane clocks and holds ``scan_en`` and ``test_mode``
high. ``scan_en`` holds the root clock gates open, and ``test_mode`` connects
the reset pins straight to the registers, so the reset pins must stay high
while shifting. Chain lengths are fixed when the chains are stitched after the
first global placement. Only shift is constrained. The SRAMs have no test
access, and their BIST ports are tied off.

Supply and grid
---------------

The block has one supply pair, ``VDD`` and ``VSS``, and joins the SRAMs' array
supply to ``VDD`` inside. Its supply pins are the top's horizontal TopMetal2
straps. Inside, the top's grid is TopMetal1 and TopMetal2 and each
partition's is Metal1, Metal5 and TopMetal1. The static drop limit of 3% per
rail is used up by the block itself, 1.5% in each partition and 1.5% in the
top, counted from the top's supply pins. The chip's own drop up to those pins
must come out of the chip's budget. Where chip TopMetal2 wider than 5 um runs
beside the block's straps for more than 50 um, the two must keep 5 um apart
(the kit's ``TM2.bR``).

What the chip provides
----------------------

* A ``core_clk`` tap of the chip's tree that arrives early by the block's
  insertion, at 133 MHz.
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
