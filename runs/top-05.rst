top-05: the top on the partitions of lane-04
============================================

``ttp_top`` was redone from synthesis on the views of lane-04 (RTL of commit d6cfc45, flow of commit
5be3ba2). Its die stays 2,520 x 2,294.5 um. Global routing left 2 tracks over the reduced capacity at
the first route and 3 after repair, all on edges with free tracks, and detailed routing ended with no
violations and no antenna faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-05
   * - Setup WNS, slow: ``core_clk`` / ``lane_clk0`` to ``lane_clk3`` (flow)
     - +0.678 / +2.95 to +2.97 ns (sign-off +0.591 ns, ``reg_req`` to ``u_regs.request_wdata[18]``)
   * - Setup WNS, fast
     - +2.532 / +3.42 to +3.44 ns
   * - Hold WNS, slow / fast
     - +0.287 / +0.096 ns on ``core_clk`` (sign-off +0.083 ns), lane clocks +0.21 ns or more
   * - ``core_clk`` to the partitions' pins, slow
     - 1.35 to 1.37 ns
   * - ``core_clk`` insertion over both levels, slow
     - top's registers 3.04 to 3.20 ns, partitions' about 3.11 to 3.20 ns (1.88 ns inside)
   * - Top's register skew, port skew (sign-off)
     - 0.16 ns, 0.10 ns
   * - Top's cells without fill, cell area
     - 24,837 (2,990 scan flops, 911 diodes, 885 of them beside the partitions), 387,570 um2
   * - Overflow, router violations, antenna
     - 2 tracks, 0, 0

All five layout groups and the slack, clocks and electrical groups of sign-off passed, with the
partitions timed by their views, and the floorplan check passed on the routed DEF. Not run: drc, lvs,
ir, power and the rest of sign-off, the kit's stricter antenna deck, flat timing across the hierarchy,
the Gray bus spread and the TopMetal2 spacing script.

.. image:: top-05.png
