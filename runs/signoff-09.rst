signoff-09: sign-off of release 1.3's layouts
=============================================

Release 1.3's layouts are release 1.2's (signoff-08) with the metal-only change of run eco-01, at commit
83c9ed0. The RTL in ``rtl/`` adds the two status bits (commit e7bef85), and the bench, no longer locked,
tests them and the two cases of design review F12. We ran every step of ``make signoff`` in the working
checkout on 8 threads, with ``--record`` added to the two sign-off runs, so that ``runs/signoff.csv``
holds these figures. ``make layout`` found the base and the change up to date. All 15 steps passed in
38 minutes:

.. code-block:: text

   SIGNOFF PASS ttp_lane: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS ttp_top: 31 passed; not applicable: rebuilt, faults, record
   PASS  frozen       14 of 14 items passed (ttp_lane), 13 of 13 (ttp_top)
   PASS  equiv        6 of 6 items passed (both levels, against the new RTL's synthesis)
   PASS  core_clk skew: 0.234 ns, from 1.797 ns at u_lane0/u_template.u_macro/A_CLK to 2.031 ns, limit 0.6 ns
         spare register on the tree: u_lane0/spare_regs_dfrbpq_0/CLK, core_clk at 1.955 ns
   PASS  patch: 22 rows of flow/eco/ttp_lane.patch use 6 spare cells of islands regs, 0 differences
   PASS  patch: 36 rows of flow/eco/ttp_top.patch use 11 spare cells of islands grid06, regs, 0 differences
   PASS  reach: the farthest register or gate, u_template.u_macro_391, is 169.2 um (x plus y) from the
         nearest complete island, limit 200 um
   PASS  reach: the farthest register or gate, u_control.run_age[2]$_DFFE_PP0P_, is 316.7 um (x plus y)
         from the nearest complete island, limit 200 um, 648 beyond it only since the change
   idle_ratio_pct slow 11.8
   idle_ratio_pct typ 11.5
   idle_ratio_pct fast 11.5
   PASSED: only Metal2.drawing, Via1.drawing, Via2.drawing, Metal3.drawing, Via3.drawing, Metal4.drawing
           differ, all from Via1 up and none forbidden
   signoff: 15 passed, 0 failed

``record`` reads N/A because ``--record`` wrote the figures. The own checks' bad inputs were refused as
before. The spare check also refused a patched copy with a spare pin on another net than the patch
gives, a patch that names a pin the cell lacks and an unparsed patch, and the layer comparison refused
a copy of the base with one inverter moved (on Activ, GatPoly, Cont, Metal1 and pSD) and a missing file.

The spare registers of the four partitions reach the clock at 1.955 to 2.003 ns at the slow corner, inside
the spread of the other sinks, so the skew over all levels is that of release 1.2. In the top, 648
registers and gates around the two used islands, ``regs`` and ``grid06``, are now more than 200 um
(x plus y) from a complete island, the farthest ``u_control.run_age[2]`` at 316.7 um. The check lists
the twenty farthest. In the partition the used island's cells remain within 169.2 um of another.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-08 (release 1.2)
     - signoff-09 (release 1.3)
   * - Partition setup / hold, worst of both modes and corners
     - +0.761 / +0.072 ns
     - +0.761 / +0.072 ns
   * - Top setup / hold
     - +0.874 / +0.086 ns
     - +0.836 / +0.090 ns
   * - Flat setup / hold across the hierarchy
     - +0.759 / +0.071 ns
     - +0.759 / +0.071 ns
   * - ``core_clk`` insertion / skew over all levels
     - 2.030 / 0.234 ns
     - 2.031 / 0.234 ns
   * - Lane clock insertion / skew
     - 0.518 / 0.138 ns
     - 0.518 / 0.138 ns
   * - Gray buses, worst delay / spread
     - 0.838 / 0.534 ns
     - 0.838 / 0.534 ns
   * - Idle power ratio, slow / typical / fast
     - 11.8 / 11.5 / 11.5%
     - 11.8 / 11.5 / 11.5% (8.574 of 74.547 mW typical)
   * - Flow against sign-off, worst slack
     - 3.3 / 6.7 ps
     - 3.3 / 6.7 ps
   * - Cells added, removed, resized, moved
     - 
     - 0 at both levels
   * - Spares used, farthest register or gate from a complete island
     - none, 169.2 / 176.9 um
     - 6 of 364 / 11 of 420, 169.2 / 316.7 um
   * - Mutant survivors
     - 8
     - 6

The top's setup slack fell by 38 ps on the path from ``u_lane1/cfg_ack`` into ``u_regs.reg_rdata[1]``,
which now passes the spare mux. Sign-off's synthesized cell counts are those of the new RTL's synthesis,
18,928 in the partition and 20,606 in the top (18,924 and 20,663 for release 1.2's RTL). The placed cells
and their area are release 1.2's.

Not run here: the kit's extra DRC rules, which sign-off leaves out above 10,000 cells, and a simulation
with ``LAGS`` of 6 or 8.

.. image:: signoff-09-lane.png
   :width: 640
   :alt: ttp_lane after the change

.. image:: signoff-09-top.png
   :width: 480
   :alt: ttp_top after the change
