top-04: the top to GDS, with the partitions merged in
=====================================================

``ttp_top`` (the RTL of commit 51be0be, flow of commit bb5e84b) was placed with the four partitions of
lane-03 by their views, stacked along the west edge with ``u_lane0`` at the north and 20 um channels,
and taken through the tree, repair, routing, fill and the GDS merge, with the partitions' GDS and
their SRAMs. Its die is 2,520 x 2,294.5 um, with the column sized as in top-03. The top's stages took
under 8 s each on 8 threads, the merge of the GDS 7 s.

The top's tree runs from ``core_clk`` at the middle of the east edge through the root clock gate, 24 um
from the pin, and is balanced against the partitions' insertion from their Liberty views. It reaches
the partitions' ``core_clk`` pins at 1.16 to 1.19 ns at the slow corner, so their registers, 1.78 to
1.93 ns further in, stand at 2.94 to 3.12 ns, and the top's own registers at 2.90 to 3.08 ns. Every
input of a partition and every gate that a partition drives has an ``sg13g2_antennanp`` beside it (885),
placed before global routing. The top's grid joins each partition's TopMetal1 pins from its TopMetal2
straps, which are 4 um wide, under the 5 um above which the spacing rule for long parallel lines
applies.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-04
     - Limit or plan
   * - Die
     - 2,520 x 2,294.5 um
     - 2,380 x 2,240 um planned
   * - Top's cells without fill, cell area
     - 24,748 (2,990 scan flops, 897 diodes), 387,680 um2, 39% of the column's rows
     -
   * - Setup WNS, slow: ``core_clk`` / ``lane_clk0`` to ``lane_clk3``
     - +0.885 / +1.67 to +2.01 ns (sign-off +0.743 ns), TNS 0
     -
   * - Setup WNS, fast
     - +2.647 / +3.28 to +3.33 ns
     -
   * - Hold WNS, slow
     - +0.307 / +0.37 to +0.39 ns
     -
   * - Hold WNS, fast
     - +0.091 / +0.11 to +0.12 ns (sign-off +0.080 ns)
     -
   * - ``core_clk`` insertion over both levels, slow
     - 3.12 ns, spread 0.22 ns
     - 5.1 ns, 0.6 ns
   * - ``core_clk``, top pin to partition pin, slow
     - 1.16 to 1.19 ns
     - 1.6 ns planned
   * - Top's register skew, port skew (sign-off)
     - 0.16 ns, 0.085 ns
     -
   * - Global route overflow, router violations, antenna
     - 4 tracks (top-03), 0, 0 nets
     -

``signoff run signoff/ttp_top.toml --only placement,macros,grid,routing,antenna`` and
``--only slack,clocks,electrical`` both passed, with the partitions timed by their views.

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.74305 ns (at least 0), u_fit.bank_pick[1]$_DFFE_PP0P_/Q to u_fit.s1_d[29]$_DFFE_PP0P_/D
   hold/func/fast_1p32V_m40C | 0.079603 ns (at least 0), rmt_data[12] to u_remote.entry[2][12]$_DFFE_PP0P_/D
   port_skew/func/slow_1p08V_125C/core_clk | 0.084914 ns (at most 0.5), 0 of 457 port registers over

The first timing sign-off of the top failed hold in shift on every lane data bit (-0.185 ns,
``lane_data1[21]`` to ``u_lane1/lane_data[21]``, 104 endpoints). In shift the lane words may change
right at the clock's edge at the pin, where func gives 0.6 ns, and the flow repaired hold to func alone.
The flow's constraints for the top now take the shift budget for these inputs, and hold repair added
the delay.

Not run: drc, lvs, ir, power and the rest of sign-off, the stricter antenna deck of the kit, flat
timing across the hierarchy (so ``adv_ready`` and ``adv_step`` are timed only against each level's
budget), the Gray bus spread and the TopMetal2 spacing script.

.. image:: top-04.png
