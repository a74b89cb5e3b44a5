top-02: the top's grid in the west margin
=========================================

The placed top of top-01 passed the grid check of the floorplan step, but the check of the placed
database (``check_power_grid`` with the cells) found its VSS rails cut off in three pieces, all in the
west margin where the rows end beside the channels:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VSS: 3 part(s) with 0 cell and 0 block pins.
   The largest: (4.800, 668.430) - (20.400, 677.250) um; (4.800, 1326.150) - (20.400, 1334.970) um;
   (4.800, 2641.590) - (20.400, 2650.410) um

The margin's rows, which hold the lane ports' input buffers, are 15 um wide, and the TopMetal1 straps at
the column's pitch of 75.6 um reach them only with their first VDD strap. A pair of TopMetal1 straps of
its own now runs down the margin. Both supply nets of the placed top are whole (PSM-0040), as are those
of the placed partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-01
     - top-02
   * - Parts of VSS cut off
     - 3
     - 0
   * - ``core_clk`` WNS
     - -0.025 ns
     - -0.007 ns
   * - ``lane_clk0`` to ``lane_clk3`` WNS
     - +0.400 to +0.834 ns
     - +0.500 to +0.939 ns
   * - Cells, cell area
     - 22,498, 362,704 um2
     - 22,493, 362,684 um2

The worst path is the same as in top-01, from ``u_fit.bank_pick[0]`` to ``u_fit.s1_n[27]``. The slack
moved only with the placement, which the new straps changed a little.
