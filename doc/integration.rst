Integration notes
=================

dromedary-ttp goes to chip integration as one hard block, ``ttp_top``. It
holds four placed copies of the lane partition ``ttp_lane``, each with three
SRAMs, and the top's own logic. It runs on the core clock and four recovered
lane clocks, and has one supply pair.

Release 1.7 hands off release 1.6's layouts with a stricter testbench and
a fuller interface specification (see Release 1.7 below). Release 1.6
(commit 65b8af9) is a new layout of both levels in the same
outlines and with the same pins, for less area in the partition and less
idle power (see Release 1.6 below). Release 1.4 (commit 08f4137) was a new
layout of both levels for two speed grades of the core clock, 133 MHz and
160 MHz (see Core clock grades).
Its layouts were signed off in runs signoff-10 (partition) and signoff-11
(top), and were rebuilt and handed off from a clean clone in run
release-1.4, whose manifests list the files as delivered. The figures below are release 1.4's unless a section says
otherwise. The outline, the pins and their places are those of release 1.3,
so the chip's floorplan stands. Release 1.3 (commit d991c4e) was release 1.2
changed in the metal layers alone (see Release 1.3 below), release 1.2
(commit 4af01b8) added spare cells for metal-only changes, release 1.1
(commit 028970c) lowered the idle power, and release 1.0 (commit fdf4c49) was
the first hand-off.

Release 1.12
------------

Release 1.12 (commit 8af0c60, run release-1.12) is a new layout of both designs' tops for a third mend of the join. Both partitions, their
views and their pins are release 1.9's byte for byte, and the tops keep their dies and pin places, so
the chip's floorplan stands; the tops' GDS, netlists, views and parasitics are new. Software sees the
change that the interface specification states under Membership. Once every member's ``DESKEW`` is
below the one it joined at, the group reads ahead of the members' join position by the smallest cut. A
lane that then joins at the members' join ``DESKEW`` reads those words alone while the others hold, and
reads the same sample index as they do from then on. The group pauses for as many lane words as the
cut, which leaves the members' buffers no fuller than at their join.

Release 1.11
------------

Release 1.11 (commit 5a9e8c4, run release-1.11) is a new layout of both designs' tops for a second
mend of the join. Both partitions, their views and their pins are release 1.9's byte for byte, and the
tops keep their dies and pin places, so the chip's floorplan stands; the tops' GDS, netlists, views and
parasitics are new. Software sees the change that the interface specification states under Membership.
A lane that joins reads the same sample index as the others when the step waits on every aligned member
while a pending one keeps up, beside a lane that is still sitting out, and after a member's ``DESKEW``
was written while it stepped. A ``DESKEW`` written to a member moves only its credits, and software waits
about N / (1 - T / 8 ns) core cycles after a cut of N words, or N words after a raise, before it writes
an ``ALIGN`` bit, as it waits for a drain.

Release 1.10
------------

Release 1.10 (commit 0d9bb6c, run release-1.10) is a new layout of both designs' tops for a mend of
the join. Both partitions, their views and their pins are release 1.9's byte for byte, and the tops keep
their dies and pin places, so the chip's floorplan stands; the tops' GDS, netlists, views and parasitics
are new. Software sees one change, which the interface specification states under Membership: a lane
that joins while the step waits on a member, silent or held, now reads the same sample index as the
others. Release 1.9 started it ahead of the group in that case, and the lane stayed pending with
``misaligned`` set.

Release 1.9
-----------

Release 1.9 (commit 69329a2, run release-1.9) is a new layout of both levels of both designs for a
mend of the lane membership and the elastic buffer's drain. The four-lag design keeps its outlines,
its top die and every pin place, so the chip's floorplan stands; its GDS, netlists, views and
parasitics are new. The derivative's partition is one row lower (2,040 x 616.14 um) and its
partition and top pins are placed anew (table below). Software sees three changes, which the
interface specification states under Membership and Credits and the step:

- A lane that joins a group already stepping reads the same sample index as the others, if it holds
  at least ``DESKEW`` words and has drained. After ``DESKEW`` is lowered by N words, or a lane is taken
  out with words queued, the drain needs about N / (1 - T / 8 ns) core cycles of period T before
  ``ALIGN`` is written (about 16.6 cycles a word at 133 MHz and 4.6 at 160 MHz).
- A member lane leaves the step ``STEP_TIMEOUT + 3`` cycles after its last credit pulse, whatever the
  other lanes do, so members that fall silent together leave together. ``STEP_TIMEOUT`` must stay above
  a joining lane's two or three cycles to its first credit.
- The read pointer's Gray code changes one bit at a time, which the crossing's sign-off waiver states.

Release 1.8 and the six-lag derivative
--------------------------------------

Release 1.8 hands off two designs. The four-lag design is release 1.7's, byte for byte in its
netlists and DEFs, signed off again with the testbench that release 1.8 changed. The six-lag
derivative is the same RTL built with ``LAGS`` = 6, for a terminal that wants the wider tracking
window, signed off at the 133 MHz grade alone. Its modules, instances, clocks, modes, port names and
port budgets are the four-lag design's, and the notes below hold for it unless this section says
otherwise. Its hand-off is written by ``make handoff-lags6`` under ``build/lags6/handoff``, with the
same kinds of files (GDS, abstract, Liberty for the slow, typical and fast corners, netlist, sign-off's
parasitics of each corner, plain SDC of each mode and corner, and the spare list) and one set of SDC
for the 133 MHz grade (``ttp_top_lags6.MODE.CORNER.sdc``).

The derivative's outlines and pins differ from the four-lag design's:

.. list-table::
   :header-rows: 1

   * - Item
     - Four-lag design
     - Six-lag derivative
   * - Partition outline
     - 2,040 x 532.98 um, 139 rows
     - 2,040 x 616.14 um, 161 rows
   * - Top die
     - 2,520 x 2,233.98 um
     - 2,520 x 2,566.62 um
   * - Partitions in the top
     - x = 20 um, 20 um channels
     - x = 20 um, 20 um channels, tops at y = 2,546.6, 1,910.5, 1,274.3 and 638.2 um
   * - Top pins
     - release 1.3's places (``flow/top/pin_places.tcl``)
     - the derivative's own (``flow/lags6/top/pin_places.tcl``), on the same edges: each lane's
       ports beside its partition on the west edge, everything else on the east edge, ``core_clk``
       at its middle (y = 1,283.5 um)
   * - Core clock grades
     - 133 and 160 MHz
     - 133 MHz only

The lane latency, steering latency and fit figures of the bench are at the same limits, and the
interface specification's arithmetic of the window is given for any even ``LAGS`` from 4 to 8
(Number of lags). The history records, ``CENTRE`` and the ``fit_`` outputs keep their widths at six
lags; the chosen centre ranges over 1 to 4 in place of 1 and 2, and the lowest ``PREDICT`` is 35.

In run release-1.12 the derivative's partition met 7.518 ns with +0.696 / +0.086 ns of setup and hold
slack and its top with +0.653 / +0.092 ns; its standard cells drew 86.239 mW in the workload run and
9.291 mW idle at the typical corner (the four-lag design's, in the same run, 72.494 and 9.138 mW); the
static IR drop is 0.079% in the partition and 0.051% in the top.

Release 1.7
-----------

Release 1.7 hands off release 1.6's layouts unchanged. Its RTL adds only
assertions, which synthesis leaves out, reworded comments and a package
that sets ``LAGS``, so the synthesized netlists of both levels are
byte-identical to release 1.6's, and so are the DEFs that the release run
built from a clean clone. The testbench was opened again and made exact
where it had been loose, and the interface specification now states five
behaviours that the RTL already had and that the top or software meets only
outside normal operation:

- at most 256 - ``DESKEW`` steps are queued at a lane's history access
  (Where requests meet)
- a core reset shorter than the minimum, at a partition's own pin, accepts
  no access in progress and replays at most the words that the buffer
  still holds (Core reset pulses within one cycle)
- a restart, or a join of the lane's membership, by the 13th cycle after
  the ``adv_frame`` of a window-ending mark drops that frame's result
  (Averaging)
- a core reset during a history record's write leaves the old or the new
  record (What a reset clears)

Release 1.6
-----------

For the chip, release 1.6 changes the files and the figures, not the
interface. The top's outline (2,520 x 2,233.98 um), its 372 pins with their
names, layers and places, the supply pins and the blockages of the abstract
are those of release 1.5, so the floorplan and the chip's routing stand.
Every hand-off file is new: GDS, netlists, SPEF, the abstract's antenna
figures and the Liberty timing of each corner, and the list of spare cells,
whose islands hold the same cells in new places. The register map and the
behaviour at the ports are unchanged; the testbench of release 1.5 passed
unchanged on the new RTL at both grades.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Partition's cells and SRAMs in its core
     - 54.4%
     - 52.1%
   * - Workload power, standard cells, typical corner, 133 / 160 MHz
     - 71.853 / 86.206 mW
     - 71.675 / 85.992 mW
   * - Idle power, standard cells, typical corner, 133 / 160 MHz
     - 8.572 / 10.277 mW
     - 7.915 / 9.532 mW
   * - ``core_clk`` insertion, skew over all levels with the SRAM pins
     - 2.040 ns, 0.498 ns
     - 1.915 ns, 0.464 ns
   * - Partition setup slack at 133 / 160 MHz
     - +1.467 / +0.223 ns
     - +1.427 / +0.248 ns

The figures come from run release-1.6; the sections below give release
1.4's figures unless they say otherwise.

Layout
------

The four partitions are stacked along the west edge with ``u_lane0`` at the
north, 20 um apart and 20 um from the die edge. The top's own logic fills a
column along the east edge, behind a plain 20 um channel east of the stack.
A partition is 2,040 by 532.98 um (139 rows of 3.78 um and a row of margin at
each edge). The die is 20 + 2,040 + 20 um plus the column wide, and
20 + 4 x 532.98 + 3 x 20 + 20 = 2,231.92 um high before it is rounded up to
591 rows of 3.78 um. The 2.06 um added by the rounding lies below ``u_lane3``,
so the south margin is 22.06 um. Every partition is placed unrotated
(orientation N). Release 1.1's partition was one row lower, and its die
2,218.86 um high.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die outline
     - 2,520 x 2,233.98 um (5.630 mm2)
   * - Column width
     - 440 um, from x = 2,080 um to the east edge
   * - ``u_lane0`` lower left corner
     - (20.00, 1,681.00) um
   * - ``u_lane1`` lower left corner
     - (20.00, 1,128.02) um
   * - ``u_lane2`` lower left corner
     - (20.00, 575.04) um
   * - ``u_lane3`` lower left corner
     - (20.00, 22.06) um

Hand-off views
--------------

``make handoff`` collects the views of each level under ``build/handoff/lane``
and ``build/handoff/top``, with a ``MANIFEST.txt`` that gives every file's size
and SHA-256. None of them is kept in the repository. The top's files are
listed below, and the partition's folder holds the same set under its own
name.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``ttp_top.gds``
     - Partitions and SRAMs merged in
   * - LEF abstract
     - ``ttp_top.lef``
     - Signal and supply pins, and obstructions
   * - Liberty timing model
     - ``ttp_top_slow.lib``, ``ttp_top_typ.lib``, ``ttp_top_fast.lib``
     - One corner per file, each written from the final database with that
       corner's cells and wires. The wires are extracted by sign-off's rules
       and method, with 12% more capacitance at the slow corner and 12% less
       at the fast one, as in sign-off's SPEF.
   * - Netlist (Verilog)
     - ``ttp_top.v``
     - Scan stitched, with the partitions as instances and without the
       physical-only cells
   * - SPEF
     - ``ttp_top_slow.spef``, ``ttp_top_typ.spef``, ``ttp_top_fast.spef``
     - Sign-off's extraction of the final layout, one for each corner
   * - SDC
     - ``ttp_top.MODE.CORNER.sdc`` (133 MHz) and ``ttp_top_160.MODE.CORNER.sdc``
       (160 MHz) for the modes ``func`` and ``shift`` and the corners
       ``slow``, ``typ`` and ``fast``
     - Plain SDC with the clock arrivals of that corner written in as numbers
       (see Port timing and Core clock grades)
   * - Spare cells
     - ``ttp_top_spares.csv``
     - Every spare cell of the level (see Spare cells)

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). ``make handoff`` collects the SDC files only after
``make handoff-sdc-check`` has passed on the same layouts. The top's merged
GDS also passed the stricter antenna check of ``make signoff`` on these layouts
(655 s), which covers the nets that cross a partition edge.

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
     - ``core_clk``, ``core_rst_n``, register port, remote stream, steering
       word, ``scan_en``, ``test_mode``, ``scan_in[13:0]``, ``scan_out[13:0]``
     - 258
   * - Supply
     - ``VDD`` and ``VSS`` on the horizontal TopMetal2 straps
     - 29 ``VDD`` and 30 ``VSS`` straps

Every signal pin is a shape of 0.72 by 0.2 um on Metal3 at the die edge. A
lane's pins are held to its partition's height less 10 um at either end. In
these layouts the pin placer put each lane's 28 pins within 115.92 um, at
least 2.52 um apart, with ``lane_clkN`` and ``lane_rst_nN`` side by side near
the middle of the group. The east pins lie between y = 232.26 um
(``rmt_data[55]``) and 2,199.54 um (``scan_out[1]``), at least 0.84 um apart.
``core_clk`` is fixed at the middle of the east edge, at y = 1,117.20 um. The
pin placer chooses the other positions afresh on every layout, and the LEF
abstract gives every pin's position.

.. list-table::
   :header-rows: 1

   * - Lane
     - Pin centres on the west edge
   * - 0
     - y = 1,851.78 to 1,967.70 um
   * - 1
     - y = 1,298.22 to 1,414.14 um
   * - 2
     - y = 745.50 to 861.42 um
   * - 3
     - y = 192.78 to 308.70 um

The block routes its signals on Metal2 to Metal5 and its grid on TopMetal1
and TopMetal2, and its abstract blocks every layer from Metal1 to TopMetal2
over the whole outline, so the chip should route nothing across it. What each
port carries is given in the interface specification (Top ports).

Clocks
------

``core_clk`` is the 133 MHz or 160 MHz clock from the terminal's synthesizer
(see Core clock grades). Inside the block it reaches every register and SRAM
of the top and of the four partitions, with limits of 5.1 ns of insertion and
0.6 ns of skew. The top balances its own registers and the four partition
clock pins against the partition's insertion, which it takes from the
partition's timing views, so the chip sees a single clock pin. Our clock tree
check on release 1.4's layouts found 2.040 ns of insertion and 0.498 ns of
skew over all levels at the slow corner, and 0.821 and 0.195 ns at the fast
corner, with the SRAMs' clock pins, which lead their read registers, as the
earliest sinks (signoff-11).

``lane_clk0`` to ``lane_clk3`` are the 125 MHz recovered clocks of the four
receivers. Their phase is unknown and they are asynchronous to ``core_clk`` and
to each other. Each goes through a short wire of the top to one balanced tree
inside its partition (limits 4.6 ns of insertion and 0.5 ns of skew). The
same check found 0.532 ns of insertion and 0.125 ns of skew at the slow corner,
and 0.232 and 0.053 ns at the fast corner. The lane inputs are timed at the
pin against their own clock, so each lane's clock and data must be routed from
the receiver as one group.

The chip's tree should reach each clock pin early by the block's insertion,
so that the block's port registers are clocked together with the chip's
registers that talk to them. The table gives the mean arrival at the
registers from each clock pin, which is also where the block's port budgets
count from. For ``core_clk`` the mean is over the top's own registers, and
the partitions' clock pins are reached earlier by the partition's own
insertion. For a lane clock it is the arrival at the partition's clock pin,
midway between early and late, plus the partition's mean arrival from that
pin. The figures come from the hand-off SDC of release 1.4's layouts
(``make handoff`` after signoff-11).

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Corner
     - Mean arrival at the registers
     - Arrival at the partitions' clock pins, early to late
   * - ``core_clk``
     - slow
     - 1.946 ns
     - 0.541 to 0.661 ns
   * - ``core_clk``
     - typical
     - 1.193 ns
     - 0.330 to 0.396 ns
   * - ``core_clk``
     - fast
     - 0.779 ns
     - 0.215 to 0.259 ns
   * - ``lane_clk0`` to ``lane_clk3``
     - slow
     - 0.665 ns
     - 0.162 to 0.180 ns
   * - ``lane_clk0`` to ``lane_clk3``
     - typical
     - 0.416 ns
     - 0.101 to 0.112 ns
   * - ``lane_clk0`` to ``lane_clk3``
     - fast
     - 0.275 ns
     - 0.068 to 0.075 ns

The four lane clocks agree within 1 ps. Each hand-off SDC lists the same
figures for its corner in its header: the mean arrival, the register nearest
that mean with its early and late arrival, and the arrival at every partition
clock pin.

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
     - Mean clock arrival at the registers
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
   * - ``core_rst_n``, ``scan_en``, ``test_mode``, top's ``scan_in`` and
       ``scan_out``
     - ``core_clk``
     - 3.4 ns
     - 3.0 ns
     - As above
   * - ``lane_rst_nN``, lane N's ``scan_in`` and ``scan_out``
     - ``lane_clkN``
     - 3.4 ns
     - 3.0 ns
     - The clock edge at the pin, since the top has no register on a lane
       clock
   * - Every port, in ``shift``
     - test clock on each root
     - 10 ns
     - 10 ns
     - As in the functional mode

The budgets assume an ``sg13g2_buf_4`` driving every input and a 20 fF load on
every output. The setup uncertainty is 250 ps and the hold uncertainty 50 ps
on every clock, with 5% derates early and late on cells and wires. Every port
of the register port, remote stream and steering word goes straight to or
from a register, and no path runs combinationally from an input to an output.

The hand-off SDC gives each budget from the clock's edge at the port, with the
mean arrival already added. An input's maximum delay is the budget plus the
late arrival, for example 3.4 + 2.043 = 5.443 ns for ``reg_req`` at the slow
corner, and its minimum delay is the early arrival. An output's maximum delay
is the budget less the early arrival. Sign-off's timer also credits an output
path with the pessimism of the clock path that its launching register shares
with the register it counts from, which is 0.027 to 0.169 ns at the top's
outputs at the slow corner and 0.008 to 0.049 ns at the fast corner. That
credit is written into each output's delay as well, so the SDC of a corner
holds for that corner only. Both SDCs give the same worst setup and hold
slack within 0.1 ps in every mode and corner, over all paths and port by port
(``make handoff`` on release 1.4's layouts after signoff-11, at both grades,
as for release 1.3 in run release-1.3 and for release 1.0 in
handoff-sdc-03).

In release 1.4 the top's worst setup path at 6.25 ns runs from a partition's
``adv_ready`` into the step logic (``u_step.g_lane[3].nonzero``), with
+0.566 ns of slack at the slow corner (+1.684 ns at 7.518 ns, signoff-11).
The worst port path follows at +0.724 ns, from ``rmt_valid`` into the remote
queue, against its 3.4 ns input budget.
The least hold slack over the whole hierarchy is +0.067 ns at the fast
corner, from ``reg_wdata[6]`` into the top's request register. In release
1.3 (signoff-09) the top's worst setup path was +0.836 ns, from a partition's
``cfg_ack`` into ``u_regs.reg_rdata[1]``.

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
the minimum length. At power-up the chip should:

#. start ``core_clk`` and hold ``core_rst_n`` and every ``lane_rst_nN`` low,
#. release ``core_rst_n`` after at least 16 core cycles,
#. release each ``lane_rst_nN`` once its recovered clock is locked and has
   run for at least 8 of its cycles with the reset low,
#. and then configure the block through the register port, which
   acknowledges no access while the core reset is in effect.

A core reset clears each lane's write side through that lane's clock, so a
lane whose clock is stopped must get its own reset too. Each ``lane_rst_nN``
should be held low while its recovered clock is missing or unlocked. A reset
of one lane alone leaves the other lanes running without a lost sample. What
each reset clears is given in the interface specification (What a reset
clears).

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
high. ``scan_en`` holds the root clock gates open. ``test_mode`` connects the
reset pins straight to the registers past their synchronizers, so the reset
pins must stay high while shifting. In the functional mode both must be low.
Only shift is constrained. The SRAMs have no test access, and their BIST ports
are tied off.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 3N, lane N
     - ``core_clk``
     - 989
   * - 3N+1, lane N
     - ``core_clk``
     - 990
   * - 3N+2, lane N
     - ``lane_clkN``
     - 66
   * - 12 and 13, the top
     - ``core_clk``
     - 1,495 each

The chains hold 11,170 flops in all. They are stitched by location after the
first global placement, so their lengths change with every layout. The
lengths above were shifted through on the final netlists in signoff-08. The
longest chain sets the shift length, 1,495 cycles or 59.8 us at 40 ns a
cycle.

Spare cells
-----------

Both levels carry islands of spare cells for changes of the metal layers
alone. An island holds a reset flop (``sg13g2_dfrbpq_1``), a 2-input mux, an
XOR, two inverters, two 2-input NANDs, a 2-input NOR, an AND-OR-invert, an
OR-AND-invert and a 2x buffer, with every input on one of three tie-low cells.
Every spare output is open, and the spare registers are outside the scan
chains. The specification's Spare cells section gives the mix and where the
islands stand. On release 1.4's layouts (signoff-11):

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells, ties included
     - Farthest register or gate from a complete island (x plus y)
   * - ``ttp_lane``, each partition
     - 26
     - 364
     - 169.0 um
   * - ``ttp_top``, the column
     - 30
     - 420
     - 176.9 um

``make handoff`` lists them in ``ttp_lane_spares.csv`` and
``ttp_top_spares.csv``, in each level's folder under ``build/handoff``, and
the manifest gives their sizes and hashes. Each row is one cell:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``name``
     - Instance name, such as ``spare_grid05_dfrbpq_0``
   * - ``kind``
     - ``register``, ``mux2``, ``xor``, ``inverter``, ``nand2``, ``nor2``,
       ``and-or-invert``, ``or-and-invert``, ``buffer`` or ``tie``
   * - ``master``
     - Library cell
   * - ``x_um``, ``y_um``
     - Lower left corner in the level's own coordinates, in um
   * - ``orientation``
     - As in the DEF
   * - ``island``
     - The island's label, as it stands in the name after ``spare_``
   * - ``used``
     - Empty for a free cell. For a cell that a metal-only change used, its
       connections as the patch gives them, such as
       ``CLK=clknet_leaf_5__00170_;RESET_B=net3784;D=eco_deskew_clamped_d;Q=eco_deskew_clamped``

The partition's list is in the partition's coordinates. The partition is
hardened once, so a change inside it is made once in ``ttp_lane`` and shows
in all four copies, each at its lower left corner from the Layout section.
Every spare cell's name begins with ``spare_``, so an ECO script can select
them by that prefix, and a sign-off comparison of the changed layout with its
start can name ``spare_*`` among the cells that it lets change (the
``except`` list of the sign-off command's ``[frozen]`` check, with a reason).

A spare gate is used by moving its inputs from the tie to the patched logic
and joining its output. To use a spare register, its clock pin is moved from
the tie to the nearest ``core_clk`` leaf with fewer than eight sinks, its reset
pin to the nearest core reset net, and D and Q to the patched logic. Its
reset is then released with the rest of the core. The new clock wire delays
the leaf that it joins, so the island nearest the logic should be used. On
the layout of spares-01, the farthest spare register of the partition, taken
onto a leaf 370 um away, made that leaf 0.14 ns later and the partition's
``core_clk`` skew 0.340 ns in place of 0.165 ns at the slow corner.

The spares draw no switching power. No spare net toggled in the idle or the
workload run of the final netlists (signoff-08), and all spare cells of both
levels together take 0.2 uW at the typical corner (spares-01), which is
leakage.

Core clock grades
-----------------

From release 1.4 one layout serves two grades of ``core_clk``. The lane
clocks stay at 125 MHz, the port budgets stay in nanoseconds and shift mode
stays at 25 MHz in both. The layout was built and repaired at 6.25 ns, so the
chip can take either grade without new views.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk``
     - Setup / hold slack, partition
     - Top
     - Flat over the hierarchy
     - Sign-off
   * - 133 MHz
     - 7.518 ns
     - +1.231 / +0.087 ns
     - +1.382 / +0.094 ns
     - +1.381 / +0.090 ns
     - SIGNOFF PASS at both levels (releases 1.4 to 1.12)
   * - 160 MHz
     - 6.25 ns
     - +0.123 / +0.087 ns
     - +0.114 / +0.094 ns
     - +0.113 / +0.090 ns
     - SIGNOFF PASS at both levels (releases 1.5 to 1.12)

The slack is the worst over both modes at the slow and fast corners with 5%
OCV (release-1.12). Release 1.4 left the 160 MHz grade open on three cases
that its testbench judged wrongly at 6.25 ns. Release 1.5 changed only the
testbench and added a partition bench, and both grades passed sign-off on
release 1.4's files. Release 1.6 is a new layout, so a chip team takes every
hand-off file again. Each SRAM's clock pin leads the registers that take its
read data, so the SRAMs are the earliest ``core_clk`` sinks: 1.637 ns at the
slow corner against 1.993 ns for the latest register, 0.356 ns of skew over
all levels with the SRAM pins (release-1.12).

The hand-off carries plain SDC for each grade: ``ttp_LEVEL.MODE.CORNER.sdc``
at 133 MHz and ``ttp_LEVEL_160.MODE.CORNER.sdc`` at 160 MHz, each checked
against sign-off's SDC of its grade. The Liberty views hold no period and
serve both grades. A chip team that integrated release 1.3 takes again every
file: GDS, netlists, LEF, Liberty, SPEF and SDC, since the layout is new,
while the outline, the pins and their places are unchanged. A lane register
read that goes to an SRAM is acknowledged one cycle later than in release
1.3.

Release 1.3: status bits by a metal-only change
-----------------------------------------------

Release 1.3 adds ``LANE_STATUS`` bit 6 ``deskew_clamped`` in every partition
and ``STATUS`` bit 1 ``lane_flags`` in the top (interface specification,
Status bits added in release 1.3). Nothing else changes in function. Both
bits were made in the metal layers alone on release 1.2's routed layouts, by
rewiring spare cells of the islands beside the register blocks (and one more
island in the top). No cell was added, removed, resized or moved at either
level.

* Masks. The comparison of the merged top GDS with release 1.2's finds
  changes on Via1, Metal2, Via2, Metal3, Via3 and Metal4 only, and none on
  Metal1 or the layers below it, nor on Via4 and the layers above it. The hand-off
  carries that report as ``ttp_top_layers_changed.txt``.
* Partition. Its pins and abstract are unchanged: the abstract written from
  the patched partition equals release 1.2's block by block, and the hand-off
  carries release 1.2's file. The partition's timing views, GDS, netlist,
  parasitics and spare list are new, since its internal wiring and the read
  path of ``LANE_STATUS`` changed.
* Top. Every view of ``ttp_top`` is new: GDS, netlist, Liberty of each
  corner, abstract, parasitics, plain SDC and the spare list. The outline,
  the pins and their order are those of release 1.2.

A chip team that integrated release 1.2 therefore takes again the GDS and
every timing view, and orders new masks from Via1 to Metal4. The used spare
cells are marked in the spare lists, in a column ``used`` with the patch's
connections.

Repeating a metal-only change
-----------------------------

A change on release 1.4 is a patch file per level, ``flow/eco/ttp_LEVEL.patch``,
of rows that each name an instance, a pin and the net that the pin moves to.
``make eco`` applies it to the routed layout of ``make layout`` (the
specification's section on metal-only changes gives the steps), and without a
patch it does nothing. The spare list of the hand-off gives each spare cell,
its kind and place. We expect a change to take the island nearest to the logic
that it patches, because a far spare register delays the clock leaf it joins
(see Spare cells). A new net's name must begin with ``eco_``. After the stage,
sign-off's equivalence check against the new RTL's synthesis and its
``frozen`` comparison with the base, our GDS comparison and ``make
check-spares`` show whether the change is right and metal-only, at both
grades.

Supply and grid
---------------

The block has one supply pair, ``VDD`` and ``VSS``, and joins the SRAMs' array
supply to ``VDD`` inside. Its supply pins are the top's horizontal TopMetal2
straps, 4 um wide at a pitch of 75.6 um for each net, with ``VDD`` and ``VSS``
alternating 37.8 um apart. They run across the whole block and stop a few
microns inside the west and east die edges.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centre lines
     - Extent
   * - ``VSS``
     - 30
     - y = 17.38 to 2,209.78 um
     - x = 4.30 to 2,515.20 um
   * - ``VDD``
     - 29
     - y = 55.18 to 2,171.98 um
     - x = 4.80 to 2,515.20 um

The chip's grid joins them on TopMetal2, by straps that continue them at the
same height and width and overlap their ends at the west and east edges, or by
straps laid over them. Inside, the top's grid is TopMetal1 and TopMetal2, and
each partition's is Metal1 rails and TopMetal1 straps, with Metal5 straps over
its SRAMs alone.

The static drop limit of 3% per rail is used up by the block itself, 1.5% in
each partition and 1.5% in the top, counted from the top's supply pins.
Sign-off found at most 0.074% in the partition and 0.061% in the top at
160 MHz (0.069% and 0.050% at 133 MHz; signoff-10 and signoff-11), with the
supplies ideal at the pins. The chip's own drop up to those pins must come
out of the chip's budget. Sign-off's workload run of the top drew 92.6 mW at
133 MHz and 103.6 mW at 160 MHz at the typical corner, with activity from a
simulation without cell delays, so glitch power is left out. The idle power
check's runs give the standard cells 71.9 mW in the workload and 8.6 mW while
idle at the typical corner at 133 MHz, 86.2 and 10.3 mW at 160 MHz, with 29.5
and 27.5 mW more in the SRAMs (signoff-11).

The block's TopMetal2 straps are 4 um wide. Where chip TopMetal2 wider than
5 um runs beside them for more than 50 um, the two must keep 5 um apart (the
kit's ``TM2.bR``).

What was not checked
--------------------

* The idle and workload runs' power was read at the slow, typical and fast
  corners at both grades (signoff-11), but sign-off's power and the static
  drop at the typical corner only. The idle power split by branch was not
  run on these layouts. It was last read, at the typical corner, on the
  layouts of spares-01.
* Release 1.3's change used spare cells of release 1.2's layouts. On release
  1.4's layouts a trial patch of one spare NAND in the partition went through
  ``make eco`` with no routing or antenna violation, and was not kept. The
  cost of taking a spare register onto a clock leaf was measured on the
  layout of spares-01 and in release 1.3.
* The hand-off SDC files were read only by our own timing sessions, which run
  in the router. No other timer has read them. Sign-off's own timer picks
  other registers near the mean arrival, and on the same constraints it gave
  the top's outputs up to 273 ps more setup slack and 273 ps more hold slack
  than our sessions (handoff-sdc-03).
* The Liberty views were not compared with a timing of the layout on each
  corner's own SPEF.

What the chip provides
----------------------

* A ``core_clk`` tap of the chip's tree that arrives early by the block's
  insertion, at 133 MHz (see Clocks for the figures of each corner).
* Four recovered lane clocks, with each lane's data meeting the valid and hold
  times at the pin at every corner.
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
