signoff-10: sign-off of release 1.4's layouts at both core clock grades
========================================================================

Release 1.4 is a new layout of both levels, built from the RTL of commit 2dcaccb with the flow of
commit eee3f9d (grade-01 to grade-04 describe how it came about). We emptied the layout folders and ran
``SIGNOFF_ARGS=--record make signoff`` in the working checkout on 8 threads, so that ``runs/signoff.csv``
holds these figures (commit c20e684). The whole run took 61 minutes, and 19 of its 20 steps passed:

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN ttp_lane_160 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; ...
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN ttp_top_160 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; ...
   FAIL  utilization: 54.4% of the core (580,740 um2 of cells and macros, fill left out, routed) in 139
         rows; 139 rows and 53% at most wanted
   PASS  core_clk skew: 0.514 ns, from 1.436 ns at u_lane3/u_history.u_macro/A_CLK to 1.950 ns, limit 0.6 ns
   PASS  setup slack: worst 0.219 ns at u_lane0/u_buffer.word[1]$_DFF_P_/D (flat, 160 MHz, slow corner)
   idle_ratio_pct slow 12.3   (both grades)
   idle_ratio_pct typ 12.0
   idle_ratio_pct fast 12.0
   signoff: 19 passed, 1 failed

The 160 MHz configurations are open only on their pending rows: the locked bench's ``registers`` run
and the gate-level replays of ``registers`` and ``average`` (run bench-160-01), and the coverage and
mutant checks that replay the first; the top's ``levels`` follows the partition's OPEN. Every check of
timing, layout, power, grid, LVS, DRC and equivalence passes at 6.25 ns. The one failing step is the
floorplan check, which now holds the partition's 139 rows and the 53% utilization aim of this release:
the routed partition fills 54.4% of its core (grade-04 gives what took the area).

Figures
-------

Slack is the worst over both modes and the slow and fast corners, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz (7.518 ns)
     - 160 MHz (6.25 ns)
     - Release 1.3 (signoff-09, 133 MHz)
   * - Partition setup / hold
     - +1.467 / +0.088 ns
     - +0.223 / +0.088 ns
     - +0.761 / +0.072 ns
   * - Top setup / hold
     - +1.569 / +0.107 ns
     - +0.301 / +0.107 ns
     - +0.836 / +0.090 ns
   * - Flat setup / hold across the hierarchy
     - +1.487 / +0.088 ns
     - +0.219 / +0.088 ns
     - +0.759 / +0.071 ns
   * - ``core_clk`` insertion, skew over all levels (slow corner)
     - 1.950 ns, 0.514 ns, with the SRAM clock pins
     - same
     - 2.031 ns, 0.234 ns
   * - Lane clock insertion, skew
     - 0.532 ns, 0.125 ns
     - same
     - 0.518 ns, 0.138 ns
   * - Gray buses, worst delay / spread
     - 0.908 / 0.548 ns
     - same
     - 0.838 / 0.534 ns
   * - Idle power ratio, slow / typical / fast
     - 12.3 / 12.0 / 12.0% (8.616 of 71.763 mW typical)
     - 12.3 / 12.0 / 12.0% (10.335 of 86.108 mW typical)
     - 11.8 / 11.5 / 11.5% (8.574 of 74.547 mW)
   * - Flow against sign-off, worst slack
     - within 7.0 ps
     - within 7.0 ps
     - within 6.7 ps
   * - Sign-off power, workload at the typical corner
     - 18.9 mW partition, 92.5 mW top
     - 20.6 mW, 103.5 mW
     -
   * - Static IR drop
     - 0.069% partition, 0.048% top
     - 0.074%, 0.064%
     - 0.077%, 0.045%
   * - Partition cells, utilization
     - 19,541 synthesized, 24,807 placed, 54.4% of the core
     - same
     - 18,924, 22,504, 52.3%
   * - Top cells
     - 20,640 synthesized, 27,264 placed
     - same
     - 20,663, 25,656
   * - Spare reach, partition / top
     - 169.0 / 176.9 um
     - same
     - 169.2 / 316.7 um
   * - Bench: lane latency, fit cycles, steering latency, lost samples
     - 9, 75, 94, 0
     - 8, 75, 94, 0
     - 9, 75, 94, 0

The partition's worst path at 6.25 ns is the buffer SRAM's read into the word register, ``B_DOUT`` to
``u_buffer.word``, with the macro's clock 0.3 ns ahead of the register's. The top's is the remote stream's
input into its queue (``rmt_valid``), against its 3.4 ns input budget. The workload got cheaper by about
4% (71.8 against 74.5 mW typical) while the idle power stayed (8.62 against 8.57 mW), since the read
registers now load on clocks of their own, so the idle ratio rose by half a point, over the 12% aimed
at since release 1.1 and under the specification's 15%.

Mutants at 7.518 ns, the standard draw: the partition keeps five survivors and the top three. Two are in
the new logic, ``u_regs.deliver_template`` and ``u_regs.deliver_history`` without their reset (grade-02
gives why no bench on the block's ports sees them); the others are those of release 1.3. At 6.25 ns
the check cannot run, since the bench's ``registers`` run fails on the RTL without a mutant.

The own checks' bad inputs were all refused, at both grades where the check depends on the period. Not
run here: ``make handoff`` (run release-1.4), the idle power split by branch, and the shift mode at the
typical corner.
