lane-01: the lane partition through detailed placement
=====================================================

The first full pass of ``ttp_lane`` (the RTL of commit a586b3b, ``LAGS`` = 6) went from synthesis through
the floorplan, grid, scan swap, global placement, stitching and detailed placement in 27 s of wall time on
8 threads, plus 4 s of synthesis. Slack is read at the slow corner alone, with placement parasitics,
ideal clocks, scan flops, the clock gates, 5% derates and 250 ps of setup uncertainty, under the
functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-01
     - Target
   * - Outline
     - 2,040 x 638.8 um
     - 2,040 x 535 um planned for 16,000 cells
   * - Cells (placed, without fill)
     - 27,865, of which 2,446 scan flops and 2,468 buffers
     -
   * - Cell area
     - 388,600 um2
     -
   * - Utilization (cells and SRAMs over the core)
     - 49.0%
     - at most 52%
   * - ``core_clk`` WNS, TNS
     - +0.542 ns, 0
     - no worse than -0.38 ns
   * - ``lane_clk`` WNS, TNS
     - -0.234 ns, -0.234 ns (1 endpoint)
     - no worse than -0.40 ns
   * - Hold WNS, slow corner
     - -0.618 ns
     - hold is repaired after the tree
   * - Scan chains
     - 1,184 and 1,185 flops on ``core_clk``, 77 on ``lane_clk``
     - three, none across a domain
   * - Placement density overflow
     - 0.10
     -

The floorplan check passes all of its items on this layout (``make check-floorplan``). Global routing
was not run, so there is no routing overflow or DRC count yet.

The one miss
------------

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: u_capture.u_core_sync.meta$_DFF_PP0_
             (rising edge-triggered flip-flop clocked by lane_clk)
                               3.268    3.285 ^ input external delay
        2    0.038    0.048    0.126    3.410 ^ input2714/X (sg13g2_buf_8)
        ...  12 more buffers of the core reset tree
        1    0.015    0.111    0.250    5.880 ^ fanout6432/X (sg13g2_buf_1)
                               6.000    6.000   max_delay
                              -0.353    5.647   library setup time
                                       -0.234   slack (VIOLATED)

The synchronized core reset enters at the east edge, fans out to every core register through the reset
tree, and also feeds the data input of the lane-side synchronizer that holds the write side in reset
(``u_capture.u_core_sync``). That synchronizer sits with the capture logic at the west edge, so its input
(at x 290 um) is at the end of 14 buffers and about 1.8 mm of the tree. Like every crossing it is bounded
at 6 ns, and the partition's budget gives the top 3.27 ns of it. In top-01 the top delivers the reset to
``u_lane0`` in 2.63 ns from its reset synchronizer, and the same path meets there by 0.40 ns against the
partition's view, so the miss is one of the budget rather than of the two levels together. We kept the
budget. The path is left to the RTL: a flag register of its own on ``core_clk`` beside the capture logic,
without an asynchronous clear, would start the crossing a short way from the synchronizer and take it off
the reset tree.

Every core path meets. The worst register paths start at the SRAMs, whose read access is 5.3 to 5.5 ns at
the slow corner (``u_template.u_macro/A_DOUT[11]`` to ``u_regs.cfg_rdata[11]``, +0.74 ns, and
``u_history.u_macro/A_DOUT[1]`` to ``u_regs.cfg_rdata[1]``, +0.76 ns). The worst ``core_clk`` endpoints
overall are the recovery checks of the core reset on the write-pointer synchronizers (+0.54 ns).

The grid
--------

While the partition's grid script was written, the grid generator stopped with PDN-0179 (unable to repair
channels) as soon as horizontal Metal5 straps were added to the core grid: Metal5 runs along the Metal1
rails and can't join them, and over the logic its straps blocked the rails' via stacks to TopMetal1. Each
Metal5 strap now lies right over a rail of its own net (a pitch of 14 rows), the grid joins Metal1 to
Metal5 along that overlap, and the other rails keep their stacks to TopMetal1. The grid then builds, and
both supply nets are whole (PSM-0040). The SRAMs' grid adds Metal5 straps every 25.2 um across their
Metal4 supply bars.

What was not run
----------------

Clock tree synthesis, timing repair, global and detailed routing, fill and the fast corner were not run.
The hook that reads the constraints again after the tree (``flow/scripts/post_cts.tcl``) is in the
configuration but has not run yet.
