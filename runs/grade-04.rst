grade-04: the partition back in its outline
===========================================

Synthesized at 6.25 ns, the partition's netlist needed 142 rows at 52%, over the specification's 139
(2,040 x 532.98 um, which its die-area goal holds). Three changes (commits 7abb43e and db517bd):

- Synthesis maps at 7.518 ns (``SYNTH_CORE_PERIOD_NS``), and placement and repair meet 6.25 ns. The
  cell area fell from 271,108 to 267,768 um2, and the final setup slack rose from +0.208 to +0.241 ns.
- The partition keeps 139 rows (``FLOORPLAN_ROWS``), and the size file reports the fill: 53.0% by the
  flow's growth allowance.
- After the tree's repair, cells on paths with more than the repair margin of slack are made smaller
  again (``RECOVER_AREA_PERCENT``): 339,345 to 336,783 um2 of standard cells, with setup +0.305 ns and
  hold +0.082 ns at the final stage.

The routed partition holds 575,719 um2 of cells and SRAMs, 54.0% of its core (release 1.3: 52.3%), over
the 53% aimed at. Standard-cell area by kind, against release 1.3's routed partition:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.3
     - Now
   * - Registers
     - 131,520 um2 (2,077)
     - 136,118 um2 (2,152)
   * - Logic
     - 157,784 um2
     - 171,408 um2
   * - Repair buffers
     - 18,852 um2
     - 19,730 um2
   * - Hold delays
     - 3,676 um2
     - 2,157 um2
   * - Clock tree
     - 4,393 um2
     - 4,175 um2
   * - Spares, antenna cells
     - 3,206 um2
     - 3,195 um2
   * - All
     - 319,431 um2
     - 336,783 um2

What took the area: 75 more registers for the SRAM reads (4,600 um2), and logic. Synthesizing the new
RTL with release 1.3's correlator file in place of the new one gives 135,609 um2 of logic against
144,827 um2, so the coefficient selection after the template registers, in front of the correlator's
eight multipliers, costs about 9,200 um2 as synthesis maps it; the other changes save about 2,700 um2
of enable multiplexers (6,477 um2 more synthesized logic in all). The rest, about 6,300 um2, is repair and
sizing for 6.25 ns. The aim of 53%
is therefore not met.

The top, on the new partition views: setup +0.550 ns, hold +0.071 ns at 6.25 ns, its outline unchanged
(2,520 x 2,233.98 um).
