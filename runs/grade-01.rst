grade-01: release 1.3's RTL laid out at 6.25 ns
=================================================

The 160 MHz grade asks for one layout of both levels that meets ``core_clk`` at 6.25 ns and still
signs off at 7.518 ns. As a first trial we built both levels from release 1.3's RTL with the flow's
constraints at 6.25 ns (commit eeda39a, ``make layout`` on 8 threads, 1 minute 41 seconds), synthesis
included, and read each stage's timing report. The figures are the flow's own: placement and global
route from estimated parasitics, the final stage from the extraction that sign-off's matches within
7 ps (corr-01). Every report is at the slow corner for setup and the fast corner for hold, with the 5%
OCV derates, 0.25 ns of setup uncertainty, the scan flops and every clock gate in place.

Timing by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup / hold
     - Top setup / hold
   * - Placement (ideal clocks)
     - -0.437 / -0.189 ns
     - +0.121 / +0.091 ns
   * - Clock tree and repair
     - -0.327 / +0.072 ns
     -
   * - Global route and repair
     - -0.253 / +0.078 ns
     - +0.534 / +0.085 ns
   * - Final, extracted
     - -0.238 / +0.063 ns (151 endpoints short)
     - +0.567 / +0.089 ns

Worst paths by class
--------------------

Setup paths under 0.5 ns of slack after routing, grouped by the unit that launches and the unit that
captures (``report_timing.tcl``), in the partition:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack
     - What lies between
   * - Template SRAM to the correlator's coefficients
     - 48
     - -0.238 ns
     - ``A_DOUT`` 5.493 ns after the clock with the derate, the half select and the load enable (two
       gates, 0.23 ns), then 0.326 ns of scan-flop setup
   * - Elastic buffer SRAM to the word register
     - 25
     - -0.221 ns
     - ``B_DOUT``, the ``word_open`` mask and the load enable
   * - Template SRAM to the register port's read data
     - 32
     - -0.147 ns
     - ``A_DOUT``, the read multiplexer of ``cfg_rdata`` and its enable
   * - History SRAM to the old record
     - 60
     - -0.118 ns
     - ``A_DOUT`` and the load enable
   * - History SRAM to the register port (``HIST_DATA_HI`` and the read data)
     - 32
     - -0.024 ns
     - ``A_DOUT``, the read multiplexer and its enable
   * - Within the correlator (pair sums to sums)
     - 20
     - +0.328 ns
     - adders
   * - Within the history update
     - 7
     - +0.361 ns
     - adders
   * - Within the buffer (read pointer)
     - 4
     - +0.392 ns
     - Gray increment
   * - Core reset pin to the settings branch's clock gate
     - 1
     - +0.404 ns
     - the partition's reset budget

Every class that misses is an SRAM read, and in each the macro's clock pin came no earlier than its read
registers' clocks (the template at 1.168 ns against 1.100 ns for ``coef_b``, the buffer's ``B_CLK`` at
1.165 ns against a mean of 1.182 ns). The top has no path under 0.5 ns of slack (worst +0.567 ns). The
paths that the grade's plan named from signoff-09 (the register port's read mux into ``cfg_rdata``, the
top's ``cfg_ack`` into ``reg_rdata[1]``, the fit, the core reset into the step's credit counters) are
not among the short ones in this layout.

Area and latency
----------------

Synthesized at 6.25 ns, the partition's netlist has 271,108 um2 of cells against 258,483 um2 from the
same RTL at 7.518 ns (+4.9%, 11,500 um2 of it in logic). With the flow's growth allowance it needs 143
rows at 52% instead of the specification's 139, so it does not fit the outline.

The locked bench at 6.25 ns (sign-off's ``bench`` check of ``ttp_top_160`` on this RTL) measures a lane
latency of 8 core cycles, 75 fit cycles and a steering latency of 94 cycles, against 9, 75 and 94 at
7.518 ns. Its ``registers`` run fails at 6.25 ns on release 1.3's RTL as well (run bench-160-01).

What we changed next
--------------------

From this table: every SRAM read goes into a register with nothing in front of its D pins, on a clock
gate that opens for the load (RTL, grade-02); each read register is placed over its SRAM pin and each
macro's clock pin is moved up the tree to lead its read registers (grade-03); synthesis maps at 7.518
ns and the partition keeps the outline's 139 rows (grade-04). No top change was needed.
