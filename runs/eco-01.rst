eco-01: release 1.3's status bits by a metal-only change
========================================================

Release 1.3 adds ``LANE_STATUS.deskew_clamped`` in the partition and ``STATUS.lane_flags`` in the top by
rewiring spare cells of release 1.2's routed layouts (commit a602491 for the stage, the patches as
committed in flow/eco). We ran ``make layout`` on 8 threads, which found the base of both levels up to
date (its stamps equal those of signoff-08, whose DEFs it holds byte for byte), then ``make eco``, and
the sign-off command's ``equiv`` and ``frozen`` checks on each level with ``--only``. The whole sign-off
runs and the own checks on these layouts are run signoff-09.

The patches
-----------

Both patches were written by hand from the new RTL, on nets that the base netlist already has. We found
them by simulating every net of the register block whose fan-in lies in its request registers against
the RTL's decodes (3,000 random and biased states), then proved the result with sign-off's equivalence
check against the new RTL's synthesis. Partition, island ``regs`` at (1,374, 212) um:

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Pins and nets
   * - ``spare_regs_dfrbpq_0``
     - register
     - CLK ``clknet_leaf_5__00170_``, RESET_B ``net3784``, D ``eco_deskew_clamped_d``, Q
       ``eco_deskew_clamped``
   * - ``spare_regs_o21ai_0``
     - or-and-invert
     - A1 ``_00730_``, A2 ``_07323_``, B1 ``eco_deskew_clamped``, Y ``eco_deskew_clamped_hold_n``
   * - ``spare_regs_mux2_0``
     - mux2, as an OR
     - S and A1 ``_16210_``, A0 ``_16211_``, X ``eco_deskew_clamped_set_n``
   * - ``spare_regs_nand2_0``
     - nand2
     - A ``eco_deskew_clamped_set_n``, B ``eco_deskew_clamped_hold_n``, Y ``eco_deskew_clamped_d``
   * - ``spare_regs_a21oi_0``
     - and-or-invert
     - A1 ``_00729_``, A2 ``eco_deskew_clamped``, B1 ``_16079_``, Y ``eco_read_6_n``
   * - ``spare_regs_inv_0``
     - inverter
     - A ``eco_read_6_n``, Y ``eco_read_6``, which takes the place of ``_16079_`` at ``_32950_`` A1

Top, islands ``regs`` at (2,208, 790) um and ``grid06`` at (2,080, 582) um:

.. list-table::
   :header-rows: 1

   * - Spare
     - Kind
     - Pins and nets
   * - ``spare_grid06_nor2_0``
     - nor2
     - A ``u_step.lane_flags[2]``, B ``u_step.lane_flags[5]``, Y ``eco_flags_25_n``
   * - ``spare_grid06_a21oi_0``
     - and-or-invert, as a NOR
     - A1 and A2 ``u_step.lane_flags[6]``, B1 ``u_step.lane_flags[7]``, Y ``eco_flags_67_n``
   * - ``spare_grid06_nand2_0``
     - nand2
     - A ``eco_flags_25_n``, B ``eco_flags_67_n``, Y ``eco_flags_2567``
   * - ``spare_regs_nor2_0``
     - nor2
     - A ``u_step.lane_flags[0]``, B ``u_step.lane_flags[1]``, Y ``eco_flags_01_n``
   * - ``spare_regs_a21oi_0``
     - and-or-invert, as a NOR
     - A1 and A2 ``u_step.lane_flags[3]``, B1 ``u_step.lane_flags[4]``, Y ``eco_flags_34_n``
   * - ``spare_regs_nand2_0``
     - nand2
     - A ``eco_flags_01_n``, B ``eco_flags_34_n``, Y ``eco_flags_0134``
   * - ``spare_regs_o21ai_0``
     - or-and-invert
     - A1 ``eco_flags_0134``, A2 ``eco_flags_2567``, B1 ``_01056_`` (offset 0x002), Y ``eco_status_1_n``
   * - ``spare_regs_inv_0``
     - inverter
     - A ``eco_status_1_n``, Y ``eco_status_1``
   * - ``spare_regs_nand2_1``
     - nand2
     - A ``eco_status_1``, B ``net1869`` (top register read), Y ``eco_read_1_n``
   * - ``spare_regs_inv_1``
     - inverter
     - A ``eco_read_1_n``, Y ``eco_read_1``
   * - ``spare_regs_mux2_0``
     - mux2, as an OR
     - S and A1 ``eco_read_1``, A0 ``_01222_``, X ``eco_rdata_1`` into ``u_regs.reg_rdata[1]`` D

Every net that the patch taps had fewer than 8 loads, the libraries' fanout limit, and none had wiring
on Metal5 or above. The partition uses 6 of its 364 spare cells on one island, the top 11 of its 420 on
two.

Routing and what it changed
---------------------------

.. code-block:: text

   partition: held 22365 nets as special wiring; released 1 over spare outputs: _16575_
              17 nets changed or new, 6 of them new; 1,419 um of wire, 191 vias; 0 violations, 0 antenna
   top:       held 25218 nets as special wiring; released 4 over spare outputs: _01046_ _01198_ net1188
              u_regs.gain_rate[6]
              28 nets changed or new, 11 of them new; 2,967 um of wire, 293 vias; 0 violations, 0 antenna

The first run of the partition stopped in the router with ``DRT-0073`` (no access point for
``spare_regs_dfrbpq_0/Q``), since release 1.2's routes had crossed the open output on Metal2. The stage
now lets go every net with Via1 or Metal2 within 0.2 um of a spare output that the patch connects, and
routes it again. Such nets are counted and listed in ``build/LEVEL/eco/nets.tsv`` with their layers
before and after. None of the 18 nets routed again in the partition or the 32 in the top uses a layer
above Metal4, before or after.

Sign-off's ``frozen`` figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ttp_lane``
     - ``ttp_top``
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again (new ones included)
     - 18
     - 32
   * - Items
     - 14 of 14 passed, ``clock_tree`` with the one allowed change
     - 13 of 13 passed

The first ``frozen`` run listed Via1 to Metal4 under ``layers``, taken as the layers that the patch may
change. The check held each of them unchanged instead and failed them ("fail layer/Via1: 14 changes",
and so on up to Metal4), so the configurations now name Via4 to TopMetal2, which the patch must leave
alone. Sign-off's ``frozen`` check also cannot read the router's databases ("incompatible database
schema revision 0.139 > 0.129"), so ``start`` is each level's base DEF.

New paths
---------

Worst slack through the patch's nets (``build/LEVEL/eco/paths_CORNER.rpt``), setup at the slow corner and
hold at the fast corner, in ns:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup
     - Hold
   * - ``eco_deskew_clamped`` (register to read data)
     - +5.838
     - +0.152
   * - ``eco_deskew_clamped_d`` (into the register)
     - +2.139
     - +0.152
   * - ``eco_read_6`` (read data bit 6)
     - +3.472
     - +0.341
   * - Top, ``eco_rdata_1`` (read data bit 1, behind the lane acknowledge)
     - +0.835
     - +0.493
   * - Top, flag OR tree (worst of ``eco_flags_*``)
     - +4.401
     - +0.493

The top's worst setup slack, from ``u_lane1/cfg_ack`` into ``u_regs.reg_rdata[1]``, is now the level's
worst path, 39 ps below release 1.2's +0.874 ns, since the mux sits in front of the register.

Clock tree and spares after the change
--------------------------------------

The spare register of each partition joins ``clknet_leaf_5__00170_``, a leaf of the settings branch
with 7 sinks before, whose buffer stands 65 um (x plus y) from the island. The clock tree check over all
levels on these layouts (signoff-09, slow corner) puts the four spare registers at 1.955, 1.970, 1.979
and 2.003 ns, inside the spread of the other ``core_clk`` sinks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (signoff-08)
     - Release 1.3 (signoff-09)
   * - ``core_clk`` insertion over all levels
     - 2.030 ns
     - 2.031 ns
   * - ``core_clk`` skew over all levels
     - 0.234 ns
     - 0.234 ns
   * - Partition's own ``core_clk`` skew (flow's final report, slow corner)
     - 0.170 ns
     - 0.170 ns

The cost measured on spares-01, 0.165 to 0.340 ns of partition skew, was for the spare register
farthest from any leaf, onto a leaf 370 um away. Here the island beside the register block serves a leaf
buffer 65 um away, and the skew does not move.

``make check-spares`` with the patches: every pin that the patches name is on its net, every other
spare is still tied and apart from the design, and no unused spare net toggles in the idle or workload
run. The partition's farthest register or gate stays 169.2 um from a complete island. In the top, 648
registers and gates that only ``regs`` and ``grid06`` covered are now beyond 200 um, the farthest
``u_control.run_age[2]`` at 316.7 um (176.9 um before the change).

The merged top GDS against release 1.2's (``make check-gds-compare``, 47 s on 4 workers):

.. code-block:: text

   DIFF  Metal2.drawing 10/0: 295.4287 um2 in 425 regions, (1261.175, 223.935) to (2239.785, 1952.465)
   DIFF  Via1.drawing 19/0: 3.6023 um2 in 150 regions, (1295.745, 223.985) to (2235.960, 1947.375)
   DIFF  Via2.drawing 29/0: 18.1355 um2 in 529 regions, (1261.185, 223.985) to (2239.775, 1952.415)
   DIFF  Metal3.drawing 30/0: 1175.9039 um2 in 341 regions, (1261.135, 223.975) to (2239.825, 1957.045)
   DIFF  Via3.drawing 49/0: 6.3536 um2 in 176 regions, (1269.345, 223.985) to (2221.055, 1957.035)
   DIFF  Metal4.drawing 50/0: 460.3120 um2 in 85 regions, (1269.340, 223.935) to (2221.060, 1957.085)
   PASSED: only Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing
           differ, all from Via1 up and none forbidden

No Metal1 shape changed, so the Metal1 of every Via1 that the patch removed or added lies within Metal1
that was there before, the cells' pins.
