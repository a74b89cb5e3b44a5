spares-01: spare cell islands in both levels
============================================

Both levels now carry islands of spare cells for metal-only changes (commit 41cbe7e). Each island is
two rows of 21.6 um with a reset flop, a mux, an XOR, two inverters, two NANDs, a NOR, an AOI, an OAI
and a 2x buffer, their inputs on three tie-low cells. They are placed right after the scan stitching, on
a staggered lattice of three lines along each level's rows and beside the units that a late change is
most likely to touch, and are held in place from there on. We ran ``make layout`` on 8 threads from
release 1.1's layouts, then ``make check-final``, ``make check-spares check-spares-bad``, the
equivalence proof of the placed partition (``make -f tools/eq.mk eq-lane eq-lane-bad``),
``make check-scan check-x``, ``make check-idle-power idle-power-split``, ``make check-clock-tree
check-flat-timing check-gray-buses``, ``make early-lane early-top`` and ``make handoff``, and the sign-off
command on each level with ``--only logic,layout`` and with ``--only timing``.

Islands
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Spare cells
     - Area
     - Share of the standard cells
     - Farthest register or gate
   * - ``ttp_lane``
     - 26 (5 by units, 20 on the lattice, 1 added at the east end)
     - 364
     - 4,246 um2
     - 1.34% of 315,682 um2
     - 169.0 um
   * - ``ttp_top``
     - 30 (4 by units, 24 on the lattice, 2 added at the north corners)
     - 420
     - 4,899 um2
     - 1.27% of 384,745 um2
     - 176.9 um

Distances are x plus y to the centre of the nearest complete island, on the final DEF. In the top, the
112 buffers and delay cells by the lane pins, west of the column, are left out and listed by the check.
The size files count 28 islands at most in the partition (4,572 um2) and 32 in the top (5,225 um2), so
the partition takes 139 rows again: 2,040 x 532.98 um (1,087,279 um2, 52.0% used, 138.97 rows needed),
and the top 2,520 x 2,233.98 um (5,629,630 um2).

Timing and power
----------------

The flow's own final reports at the slow corner (setup and hold) and the fast corner (hold), in ns. The
run without spares is a scratch copy at the same 139-row outline with the hook left out. The first
lattice, at 310 and 300 um, is the one we tried before the adopted 320 and 290 um.

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition
     - Top
   * - Release 1.1 (138 rows)
     - +0.759 / +0.152 / +0.068
     - +1.044 / +0.273 / +0.091
   * - No spares, 139 rows
     - +0.721 / +0.199 / +0.074
     - +1.139 / +0.326 / +0.102
   * - Spares, lattice at 310 / 300 um
     - +0.429 / +0.222 / +0.087
     - +0.452 / +0.256 / +0.084
   * - Spares, lattice at 320 / 290 um (adopted)
     - +0.697 / +0.189 / +0.082
     - +0.964 / +0.295 / +0.108

The two lattices differ by a few islands' places and move setup by 0.27 ns in the partition and 0.51 ns
in the top, where the reset path into ``u_lane3`` binds. That spread is the placement's, not a cost of
the cells, which connect to nothing. Sign-off's timing on the adopted layouts: partition +0.673 / +0.078
ns, top +0.944 / +0.100 ns (signoff-07: +0.735 / +0.070 and +1.034 / +0.089). Flat timing reads +0.697
ns setup and +0.078 ns hold, ``core_clk`` insertion and skew 1.860 and 0.304 ns, and the worst Gray bus
0.882 ns of delay and 0.373 ns of spread.

The idle power ratio is 11.6%, 11.3% and 11.3% at the slow, typical and fast corners (power-04:
11.3%, 11.0%, 11.0%), with 8.454 against 74.759 mW at the typical corner. The split puts 0.2 uW on all
spare cells of both levels together. The rest of the change is in the clock trees, whose power moves
between placements (power-04).

Checks
------

.. code-block:: text

   PASS  utilization: 52.0% of the core (554,618 um2 of cells and macros, fill left out, in 139 rows)
   PASS  scan flops: 2045 scan flops, 0 plain registers, 26 spare registers left out
   PASS  contents: 26 of 26 islands hold exactly SPARE_ISLAND
   PASS  apart: 78 spare nets reach no other cell, port or scan chain, and no spare output is connected
   PASS  activity idle: 312 of 312 spare nets in 4 scopes of build/simchecks/power/idle.net.saif, 0 toggling
   FAIL  reach: the farthest register or gate, u_correlator.part_al[80]$_DFFE_PP_, is 323.1 um (x plus y)
   FAIL  inputs tied: ... 1 left floating, 0 on other nets, 0 ties over the limit; input A of spare_regs_nand2_0

The last two lines are the bad inputs of ``check-spares-bad``, which also refused a missing activity
file with status 2. The placed partition was proved equal to its RTL with the spares in its netlist, and
the damaged copy was refused. All 17 scan chains shift, and no output is unknown after reset. The
sign-off command passed every check of ``logic``, ``layout`` and ``timing`` on both levels and named no
spare cell. Its ``frozen`` check is not configured. In the final databases all 56 spare flops and 728
spare gates and ties are still FIRM, and the gates and ties still dont_touch.

``check-gray-buses-bad`` first failed on these layouts: thirty times the load on a write pointer bit
left the spread at 0.983 ns, under the bound. It now loads the bit sixty times (commit cd89c45).

A spare register on the clock tree
----------------------------------

In a scratch session on the routed partition (slow corner, parasitics estimated from placement), we
took the spare register farthest from any leaf buffer, ``spare_grid05_dfrbpq_0`` at the west end
(276.8 um from one), off its tie and onto the nearest ``core_clk`` leaf that drives registers alone
with fewer than 8 sinks: ``clknet_leaf_11_core_clk`` (a 2x buffer with 4 sinks, 370.6 um away). Its
reset pin went onto the nearest core reset net with fewer than 8 loads, ``net5771`` (7 loads, 550 um
away).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Leaf: arrival at its registers, skew
     - 1.190 ns, 0.000 ns
     - 1.330 to 1.365 ns, 0.035 ns
   * - ``core_clk`` skew over the partition
     - 0.165 ns
     - 0.340 ns
   * - Reset net: latest arrival, worst recovery slack
     - 7.280 ns, +0.862 ns
     - 7.500 ns, +0.528 ns

The spare register itself reads +0.678 ns of recovery slack. This is the worst case, a register 370 um
from the leaf it joins; the wire alone makes the leaf 0.14 ns later.

Not run: the whole sign-off command, ``make ci``, the TopMetal2 spacing and antenna checks, and the
scan, unknown-output and idle power checks' bad inputs.
