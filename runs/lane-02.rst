lane-02: the partition grid walled off vertical routing
======================================================

The first global route of ``ttp_lane`` (the RTL of commit e735cdb, ``LAGS`` = 6, on the flow that was
committed as f417ecf) ended in GRT-0116 with 17,085 tracks of overflow, although the layers were
only 28% used. The clock tree and the repair after it had met timing (``core_clk`` +0.73 ns,
``lane_clk`` +0.51 ns, hold +0.11 ns at the slow corner, placement parasitics).

Nearly all of the overflow was vertical, on Metal2 (7,181) and Metal4 (9,843), and the congestion
report showed its edges with a capacity of 0, in bands every 26.46 um across the whole width. These
are the Metal5 straps of the grid. Each strap ran right over a rail of its own net, and the grid joined
the two along their whole overlap, so every strap became a row of via stacks from Metal1 to Metal5. No
vertical wire on Metal2 or Metal4 could cross such a wall.

.. code-block:: text

   Metal2           65131         31494           48.35%             0 /  8 / 7181
   Metal4          187925         38937           20.72%             0 /  9 / 9843
   violation type: Vertical congestion
   	comment: capacity:0 usage:13 congestion:13
   	bbox = (576.0000, 410.4000) - (583.2000, 417.6000) on Layer -

The straps can't simply be kept and joined to TopMetal1 alone: the grid generator then takes them as
the layer above the rails and can't connect those (PDN-0179, as in lane-01). The logic now has no
Metal5 straps. Its rails join the TopMetal1 straps by via stacks where they cross, as in the kit's own
grid, and the SRAMs keep their Metal5 straps over their Metal4 supply bars. A rail carries its cells'
current at most 38 um to a stack, so the straps were not needed for the drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal5 straps over the logic
     - Rails to TopMetal1 only
   * - Global route overflow, tracks
     - 17,085 (Metal2 7,181, Metal4 9,843)
     - 1 (Metal2, one gcell edge)
   * - Layer use
     - 28.0%
     - 22.4%
   * - Setup WNS after global route, ``core_clk`` / ``lane_clk``
     - not reached
     - +0.672 / +0.569 ns
   * - Hold WNS after global route, slow corner
     - not reached
     - +0.204 ns

The remaining track went away in lane-03, once the east pins were spread along the edge. The
specification's Power grid section still describes Metal5 straps over the logic and should follow.
The cell count and area of this run were not recorded.
