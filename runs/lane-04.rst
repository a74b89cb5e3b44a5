lane-04: the partition after the core reset's crossing moved into the RTL
==========================================================================

The RTL of commit d6cfc45 launches the core reset's crossing into the lane-side synchronizer from a
``core_clk`` register, and c951bac changed how a lane's average restarts. The flow redid every stage
of ``ttp_lane`` from synthesis (18,683 cells, the same 2,040 x 548.1 um die) to the views, on the flow
of commit 5be3ba2, with no change of settings.

The crossing's path was the partition's worst in lane-03. It is gone, and so is the reason for the lane
tree to reach a synchronizer 490 um from the east pins: the tree now spans the west part alone and its
insertion fell by half.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - lane-03
     - lane-04
   * - Setup WNS, slow
     - +0.198 ns, the core reset into ``u_capture.u_core_sync``
     - +0.712 ns, ``u_correlator.coef_b[1]`` to ``part_bh[87]``
   * - ``lane_clk`` setup WNS, slow (flow)
     - +0.309 ns
     - +3.068 ns
   * - Hold WNS, fast
     - +0.078 ns
     - +0.055 ns, ``cfg_wdata[21]`` to ``u_regs.wdata[21]``
   * - ``core_clk`` insertion, slow / fast, skew
     - 1.92 / 0.85 ns, 0.14 ns
     - 1.88 / 0.81 ns, 0.06 ns
   * - ``lane_clk`` insertion, slow / fast
     - 0.90 / 0.39 ns
     - 0.47 / 0.20 ns
   * - Cells without fill, cell area
     - 21,943, 315,480 um2
     - 21,784 (2,067 scan flops, 170 delay cells, 18 diodes), 314,090 um2
   * - Utilization, overflow, router violations, antenna
     - 50.5%, 0, 0, 0
     - 50.4%, 0, 0, 0

All five layout groups and the slack, clocks and electrical groups of sign-off passed, and the floorplan
check passed on the routed DEF. Not run: drc, lvs, ir, power and the rest of sign-off, and no scan shift
simulation of the routed netlist.

.. image:: lane-04.png
