lane-03: the partition to GDS, with its views
=============================================

``ttp_lane`` at ``LAGS`` = 4 (the RTL of commit 51be0be, flow of commit bb5e84b) went from synthesis to
a routed, filled and merged GDS, and its abstract and three Liberty views were written, each corner in
a session of its own from constraints without the port drivers. Synthesis gave 18,684 cells, and the
netlist sized the die at 2,040 x 548.1 um (143 rows for 52%). Every stage took under 8 s on 8
threads, the tree most (7.4 s), and a whole pass from synthesis to the views under two minutes.

The core tree starts at the root clock gate 24 um from the ``core_clk`` pin. Its leaves drive 8 sinks at
most, buffers stand at most 160 um apart, and the skew is bound at 0.25 ns. The lane tree is one tree
for capture, the SRAM's write port and the pointer logic. After the tree the constraints are read again,
so that the port budgets follow the measured arrival, and setup and hold are repaired with a hold
margin of 0.1 ns at both corners. Each lane data bit has a ``sg13g2_dlygate4sd3_1`` behind its pin, and
hold repair added 194 buffers after the tree and 68 after global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-03
     - Limit or plan
   * - Die, utilization (cells and SRAMs over the core)
     - 2,040 x 548.1 um, 50.5%
     - 2,040 x 535 um planned, 52%
   * - Cells without fill, cell area
     - 21,943 (2,065 scan flops, 189 delay cells, 25 diodes), 315,480 um2
     -
   * - Setup WNS, slow: ``core_clk`` / ``lane_clk``
     - +0.625 / +0.309 ns (sign-off +0.198 ns on ``lane_clk``), TNS 0
     -
   * - Setup WNS, fast: ``core_clk`` / ``lane_clk``
     - +2.708 / +1.683 ns
     -
   * - Hold WNS, slow: ``core_clk`` / ``lane_clk``
     - +0.100 / +0.220 ns
     -
   * - Hold WNS, fast: ``core_clk`` / ``lane_clk``
     - +0.043 / +0.098 ns (sign-off +0.078 ns)
     -
   * - ``core_clk`` insertion, slow / fast (sign-off mean)
     - 1.92 / 0.85 ns
     - about 3.0 ns inside the partition
   * - ``core_clk`` skew at the registers (sign-off)
     - 0.14 ns
     - 0.3 ns planned
   * - ``lane_clk`` insertion, slow / fast, skew
     - 0.90 / 0.39 ns, 0.06 ns
     - 4.6 ns, 0.5 ns
   * - Global route overflow, router violations, antenna
     - 0, 0, 0 nets
     -

Slacks in the table come from the flow's own extraction and reports (``build/lane/timing``), those
marked sign-off from ``signoff run signoff/ttp_lane.toml --only slack,clocks,electrical``, which
passed, as did ``--only placement,macros,grid,routing,antenna``. The worst setup path is still the
core reset's crossing into the lane-side synchronizer, now met because placement put the synchronizer
at x 1,552 um, some 490 um from the east pins, where lane-01 had it beside the capture logic at the west:

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.19784 ns (at least 0), core_rst_n to u_capture.u_core_sync.meta$_DFF_PP0_/D
   hold/func/fast_1p32V_m40C | 0.0781 ns (at least 0), u_buffer.read_bin[4]$_DFF_PN0_/Q to u_buffer_sram.u_macro/B_ADDR[4]
   port_skew/func/slow_1p08V_125C/core_clk | 0.084623 ns (at most 0.5), 0 of 761 port registers over

On the way, three things were mended. The east pins now stand 2.5 um apart along the edge, so that
the top's wires from them reach its column spread out. The shift constraints hold the reset pins high,
as the chains need them: before, the core reset's pin, 10 ns late in shift, met the crossing's 6 ns
bound by -6.3 ns at sign-off. The floorplan check took the delay cells for latches and couldn't read
routed DEF, and now passes on both routed levels (``make check-final``).

Not run: drc, lvs, ir, power and the rest of sign-off, and no scan shift simulation of the routed
netlist. The views were not compared with the partition's flat timing.

.. image:: lane-03.png
