signoff-11: the top again, with release 1.3's pin places
========================================================

After signoff-10 we compared the top's pins with release 1.3's: 333 of 372 had moved (``core_rst_n`` by
16 um, the lane clocks by 2.5 um), since the pin placer ran on a new netlist. The chip's floorplan needs
them where they were, so the top's pin placement now sources ``flow/top/pin_places.tcl``, the places
that the flow wrote for release 1.2's top (commit 4af01b8; committed at f2d2ba5), and all 372 pins equal
release 1.3's. The first sign-off of that top failed its antenna check:

.. code-block:: text

   fail nets: 2 nets break an antenna rule: net344 on Metal4 at u_lane2/cfg_addr[7] (ratio 291.15, at
   most 200.00), net7601 on Metal4 at u_lane3/cfg_wdata[5] (ratio 474.55, at most 200.00)

The partition's abstract gives each input's gate area from Metal5 up, where the partition's own wiring
reaches the gate, so the router's check saw no gate under the top's Metal4 at those pins, while the
kit's deck on the merged GDS counts it. The top's router now reads a copy of the abstract with the gate
areas on every layer (commit 1210925). Its own check still reported no violation, but the route of the
two nets changed, and sign-off's antenna check passes on it. We then ran the two top sign-off runs with
``--record`` and every own check, in 46 minutes on 8 threads. The partition's files are those of
signoff-10, unchanged, so its two runs stand:

.. code-block:: text

   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ttp_top_160 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; ...
   FAIL  utilization: 54.4% of the core ... in 139 rows; 139 rows and 53% at most wanted
   PASS  core_clk skew: 0.498 ns, from 1.541 ns at u_lane1/u_history.u_macro/A_CLK to 2.040 ns, limit 0.6 ns
   PASSED: no gate in ttp_top breaks the antenna rules        (the stricter deck, 656 s)
   idle_ratio_pct slow 12.2 / typ 11.9 / fast 12.0            (133 MHz; 12.2 / 11.9 / 11.9 at 160 MHz)

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-10
     - signoff-11
   * - Top setup / hold at 133 MHz
     - +1.569 / +0.107 ns
     - +1.684 / +0.082 ns
   * - Top setup / hold at 160 MHz
     - +0.301 / +0.107 ns
     - +0.566 / +0.082 ns
   * - Flat setup / hold at 133 MHz and 160 MHz
     - +1.487 / +0.088 ns, +0.219 / +0.088 ns
     - +1.487 / +0.067 ns, +0.219 / +0.067 ns
   * - ``core_clk`` insertion, skew over all levels
     - 1.950 ns, 0.514 ns
     - 2.040 ns, 0.498 ns
   * - Gray buses, worst delay / spread
     - 0.908 / 0.548 ns
     - 0.908 / 0.555 ns
   * - Idle power ratio, slow / typical / fast, 133 MHz
     - 12.3 / 12.0 / 12.0%
     - 12.2 / 11.9 / 12.0% (8.572 of 71.853 mW typical)
   * - Flow against sign-off, worst slack
     - within 7.0 ps
     - within 5.7 ps
   * - Top placed cells, IR drop at 160 MHz
     - 27,264, 0.064%
     - 26,658, 0.061%
   * - Spare reach, top
     - 176.9 um
     - 176.9 um

The flat hold minimum moved to the top's request register (``u_regs.request_wdata[6]``, +0.067 ns at the
fast corner), on the path from ``reg_wdata`` at its pin. The top's worst setup path at 6.25 ns is now from
``u_lane0`` (its ``adv_ready``, timed through the partition's view) into the step logic
(``u_step.g_lane[3].nonzero``), +0.566 ns; the remote stream's input into its queue follows at +0.724 ns. Every bad input of the own checks was refused again.
