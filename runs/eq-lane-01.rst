eq-lane-01: the placed lane partition against its RTL
=====================================================

The equivalence checker proved the netlist of the placed ``ttp_lane`` equal to its RTL. The netlist is
written from the database that detailed placement saves, so it holds the scan flops of the swap, the
three stitched chains and the buffers and resized cells of placement. The reference is elaborated from
the RTL of commit 51be0be (``LAGS`` = 4), the same files that synthesis read, and the search is guided by
synthesis's inner stages. Both targets ran at commit 1a90820 on 4 threads, once on the common build folder and
once from a fresh clone, where synthesis and placement gave the same placed netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Outcome
     - Checker wall time
     - Target wall time
   * - ``make eq-lane``
     - placed, 21,041 cells with 2,065 scan flops and 3 SRAMs
     - proved equal
     - 3.4 to 4.7 s, 0.4 GB
     - 6 s on a placed database
   * - ``make eq-lane-bad``
     - the same, with its first NAND2 (``_16815_``) made a NOR2
     - refused with a difference
     - 18.8 to 22.0 s, 0.5 GB
     - 23 s

From the fresh clone, synthesis, placement and both targets took 39 s together.

The lane's RTL changed again while the record was written. A rerun from a fresh clone at commit c951bac,
which restarts the average when the lane joins the step, proved that placed netlist (21,067 cells with
2,066 scan flops) equal in 3.6 s and refused its damaged copy in 10.0 s, 29 s in all with synthesis and
placement.

What was compared
-----------------

The proof covers the 137 output bits and the 744 pins of the three SRAMs, which are compared at their
pins. Registers are matched by what they do rather than by name: the netlist has 2,068 storage elements
(the 2,065 flops and the latches of the 3 clock gates) against 2,114 in the reference. Matching them
one to one by name gave no answer, because some registers of the netlist have no partner of the same
name. Every power-up state of the netlist acts as some power-up state of the RTL.

The check holds ``scan_en`` at 0, so the netlist is proved in functional mode. ``test_mode`` and
``scan_in`` stay free. ``scan_out`` is taken off both designs, since the RTL ties it to 0 and the chains
that drive it are stitched after synthesis.

The clocks are ``core_clk`` and ``lane_clk``. The three gated clocks (the root gate of the core branch
and the gates of the template and history SRAMs) are clock-gate cells on ``core_clk`` in both designs.
The checker takes only ports as clocks and follows these gates as cells, so they are covered through
``core_clk``. Because the partition has two clocks, glitches on clocks and clears and the crossings
between ``lane_clk`` and ``core_clk`` are not checked here. They rest on the synchronizer wrappers, on
timing sign-off and on simulation.

The damaged copy
----------------

The copy with one gate swapped was refused. The checker found the difference at five pins of the
history SRAM's port A address (bits 7 to 4 among them) and named the swapped cell as the single change
that would mend all five. A run of ``eq-lane`` with a wall budget of one second ended without an answer
and the target failed, as it must.

Not checked
-----------

- The netlist after the clock tree, hold repair, routing and fill.
- The top, ``ttp_top``.
- The scan chains themselves, with ``scan_en`` high.
- Edits to the lane's RTL that were in the working copy but not committed at the time of the run.
