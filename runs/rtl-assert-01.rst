rtl-assert-01: assertions on the shared read registers, and the RTL comments of release 1.6
===========================================================================================

Since release 1.6 the template SRAM's read word lands in ``template_word``, which the correlator and the
register port share, and the low half of a history record lands in ``record_low``, which the update and
the port share. Both are right only because the register block waits: a template access starts only in a
cycle in which the correlator does not read the template (``template_busy``), and a history read only
outside the window end and the update's span (``history_busy``). Nothing checked that arbitration
directly. The bench only sees it where a wrong word reaches a register or a result (rtl-area-01).

We added two concurrent assertions to ``ttp_lane`` (commit 44dee4c), after the two read registers. They
sample on ``core_clk`` and are off while the core reset is low. ``span`` is the update's own register,
high from the cycle after the window end until the commit::

   `ifndef SYNTHESIS
     template_word_turns: assert property (@(posedge core_clk) disable iff (!core_rst_n)
       !(correlator_load && reg_template_fetch))
       else $error("template_word loaded by the correlator and the register port at one edge");

     record_low_turns: assert property (@(posedge core_clk) disable iff (!core_rst_n)
       reg_history_fetch |-> !update_load && !u_history_update.span)
       else $error("record_low loaded by the register port in the update's span or on its load edge");
   `endif

Commit 7543bc8 rewords three comments of the partition that still described release 1.5: the register
block's reads landing "in a register of its own", two register-block clock branches where the control
branch makes three, and one read register per SRAM where the high half of a history record still lands in
two (``old_high`` in the update and ``history_high`` in the register block). The lane package of run
lags-01 came just before them (commits d63051d and 854c86c).

Synthesis
---------

Synthesis drops the assertions, since it defines ``SYNTHESIS``, and sign-off's own reading of the RTL
leaves assertions out. Both levels were synthesized as the flow does it (``make synth-lane synth-top``, 8
threads) at commit 502ad7f, which holds the assertions, the comments and the lane package. The netlists
are byte-identical to those of run release-1.6, whose build folder is ``RELEASE`` here:

.. code-block:: text

   $ cmp build/lane/synth/ttp_lane.v RELEASE/lane/synth/ttp_lane.v && echo "LANE identical"
   LANE identical
   $ cmp build/top/synth/ttp_top.v RELEASE/top/synth/ttp_top.v && echo "TOP identical"
   TOP identical

Their SHA-256 begins with 753c881cc40cc10e (``ttp_lane.v``) and f1de7b38d0aefb59 (``ttp_top.v``). The top's
synthesis reads the partition's slow view, which the flow did not rebuild since the partition's netlist
had not changed, and that view is identical to the release's as well.

Benches on the unchanged RTL
----------------------------

With the assertions in, the block bench passed all twelve runs in Verilator as sign-off builds it (``make
bench-verilator``) at 7.518 and 6.25 ns, seed 1, and the partition bench passed its six runs at both
periods (``make bench-lane``). ``signoff run signoff/ttp_lane.toml --only design,bench,coverage`` passed
its design check with the assertions inside ``ifndef SYNTHESIS``, passed all 16 bench items with the
partition bench, and gave 100.0% of lines and 98.6% of branches on the block bench alone. In the
simulator the block bench also passed all twelve runs at both periods, and no run printed an assertion
message.

Each run's time with and without the assertions, seed 1, is the least of three rounds in which the two
binaries ran one after the other. The machine was shared with other jobs, so every figure reads about twice
sign-off's own, and a round's total moved by up to 20% with the load:

.. list-table:: Simulation time per run, s (cpu)
   :header-rows: 1

   * - Run
     - 7.518 ns, before
     - 7.518 ns, after
     - 6.25 ns, before
     - 6.25 ns, after
   * - ``workload``
     - 1.07
     - 1.08
     - 1.06
     - 1.14
   * - ``idle``
     - 1.95
     - 2.04
     - 1.79
     - 1.30
   * - ``latency``
     - 7.51
     - 8.59
     - 8.04
     - 10.02
   * - ``gaps``
     - 0.99
     - 0.95
     - 0.97
     - 0.99
   * - ``runstop``
     - 9.34
     - 10.00
     - 8.11
     - 8.19
   * - ``template``
     - 2.21
     - 2.02
     - 1.79
     - 2.06
   * - ``average``
     - 11.24
     - 10.59
     - 9.69
     - 11.10
   * - ``dark``
     - 3.26
     - 3.69
     - 3.47
     - 3.74
   * - ``lanereset``
     - 1.06
     - 1.04
     - 1.04
     - 1.03
   * - ``resets``
     - 2.46
     - 2.66
     - 2.79
     - 2.65
   * - ``registers``
     - 3.44
     - 3.54
     - 4.11
     - 3.94
   * - ``frames``
     - 1.59
     - 1.61
     - 1.77
     - 1.86
   * - All twelve
     - 46.1
     - 47.8
     - 44.6
     - 48.0

By these minima the assertions cost about 4% at 7.518 ns and 8% at 6.25 ns. Sign-off's bench of
release-1.6 took 22.8 s at 7.518 ns and 22.2 s at 6.25 ns on an idle machine, so 8% more stays near 24 s,
well inside the 32 s that the block bench keeps to. We did not time it on an idle machine.

Damaged copies
--------------

Three copies of ``rtl/`` (``build/bad-NAME/rtl``, not committed) each had the register block's wait
removed in one place:

.. code-block:: diff

   # bad-template-busy, rtl/ttp_lane_regs.sv
   -  assign template_go      = ((op == OP_TEMPLATE_READ) | (op == OP_TEMPLATE_WRITE)) & ~template_busy;
   +  assign template_go      = ((op == OP_TEMPLATE_READ) | (op == OP_TEMPLATE_WRITE));

   # bad-history-busy, rtl/ttp_lane_regs.sv
   -  assign history_go       = (op == OP_HISTORY_READ) & ~history_busy;
   +  assign history_go       = (op == OP_HISTORY_READ);

   # bad-history-span, rtl/ttp_lane_history.sv (the fault of rtl-area-01)
   -  assign history_busy  = inflight;
   +  assign history_busy  = window_end;

Each copy ran the whole block bench at 7.518 ns in Verilator, the failing runs again at 6.25 ns, the
failing runs in the simulator at 7.518 ns, and the whole partition bench at both periods, all with seed 1.

.. list-table::
   :header-rows: 1

   * - Copy
     - Block runs that failed (both periods)
     - First assertion, Verilator, 7.518 / 6.25 ns
     - Partition bench
   * - bad-template-busy
     - ``template``
     - ``template_word_turns`` at 222,116 / 304,091 ns
     - 12 of 12 passed
   * - bad-history-busy
     - ``average``, ``registers``
     - ``record_low_turns`` at 188,751 / 178,978 ns (``registers``)
     - 12 of 12 passed
   * - bad-history-span
     - ``average``, ``registers``
     - ``record_low_turns`` at 188,758 / 178,978 ns (``registers``)
     - 12 of 12 passed

Verilator stops a run at the first failed assertion:

.. code-block:: text

   [222116000] %Error: ttp_lane.sv:408: Assertion failed in ttp_tb.dut.u_lane0.template_word_turns: template_word loaded by the correlator and the register port at one edge
   [188751000] %Error: ttp_lane.sv:412: Assertion failed in ttp_tb.dut.u_lane0.record_low_turns: record_low loaded by the register port in the update's span or on its load edge

The simulator goes on after a failed assertion, so it also shows what the bench's own checks make of each
fault. It printed the assertion's message 12 times in ``template`` for bad-template-busy, and 17 and 12 (11
for bad-history-span) times in ``average`` and ``registers``. The bench failed every one of those runs by
itself as well, for example:

.. code-block:: text

   MISMATCH t=341039.034 ns cycle 45363: lane 0 template read inside a window: register 801 read 28d727bc, expected 032402cb (mask ffffffff)
   MISMATCH t=1373335.614 ns cycle 182673: average of 256: lane 1 history 144 is 1497754a05544ca5, expected 148f514a53345e17 (requested at cycle 182658, old record until 81313)
   MISMATCH t=190340.724 ns cycle 25318: lane 1 history 34 gave its old low word 00000000 for a read requested at cycle 25310, after 25309

So the assertions add no catch that the bench lacked for these three faults, but they name the cause at the
first wrong load, where the bench reports a wrong value some cycles later.

Not run
-------

The partition bench never fires either assertion. It reads the template only while the correlator is
stopped and the history only while no window closes (rtl-area-01), so on its own it does not exercise the
arbitration. No mutant draw, gate-level run or whole sign-off ran on these commits, and only seed 1 ran.
The three copies are the only faults tried. None of them aims at the load-edge term of ``record_low_turns``
alone, since every port load that meets the update's load also falls in ``span``.
