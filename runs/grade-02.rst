grade-02: SRAM reads straight into registers
============================================

grade-01 showed that every short path at 6.25 ns is an SRAM read whose capture register has logic in
front of its D pins. The lane RTL changed at commit 2dcaccb so that each read lands in a register with
nothing in front of it, on a clock gate that opens for that load alone:

- the elastic buffer's word, in two halves (``u_mark_gate`` on the core clock for the frame mark,
  ``u_sample_gate`` on the word clock for the samples); the ``word_open`` mask, which only kept the
  samples' D pins still while the word clock was closed, goes;
- the template word in the correlator, as its two halves and the previous high half, with the
  coefficient selection after the registers (``u_consume_gate``);
- the old record in the history update (``u_old_gate``);
- template and history reads of the register port, into registers of their own, which answer one
  cycle later (``u_template_fetch_gate``, ``u_history_fetch_gate``). A lane register read through an
  SRAM now takes one core cycle more, within the interface specification's 16.

The bench passes all twelve runs at 7.518 ns, and sign-off's mutant check passes at both levels at
7.518 ns (survivors below). ``make layout`` at commit 2dcaccb with the flow otherwise as in grade-01
(4 threads, 2 minutes 35 seconds):

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition setup / hold
     - Top setup / hold
   * - Placement
     - -0.036 / -0.198 ns
     -
   * - Clock tree and repair
     - -0.054 / +0.055 ns
     -
   * - Global route and repair
     - -0.010 / +0.086 ns
     -
   * - Final, extracted
     - -0.015 / +0.071 ns (7 endpoints short)
     - +0.567 ns or better

.. list-table:: Partition, setup paths under 0.5 ns after routing
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst slack
   * - Buffer SRAM to the word register
     - 25
     - -0.015 ns
   * - History SRAM to the old record
     - 60
     - +0.228 ns
   * - Template SRAM to the register port's hold register
     - 32
     - +0.262 ns
   * - History SRAM to the register port's registers
     - 64
     - +0.263 ns
   * - Template SRAM to the correlator's template registers
     - 32
     - +0.293 ns

The buffer's read is what remains: ``B_DOUT`` arrives 5.600 ns after a ``B_CLK`` at 1.366 ns, against
a word register clocked at 1.344 ns, so the macro still lags its register, and repair put two
inverters on each bit, since the registers of bits 0 to 15 sit up to 250 um from their pins, in the
crossing region.

Mutants at 7.518 ns in the new logic: two survive in the partition's draw, ``u_regs.deliver_template``
and ``u_regs.deliver_history`` without their reset. Both registers take ``fetch_template`` and
``fetch_history``, which the reset clears, at every core clock edge, and the core reset always spans at
least two edges (the top's synchronizer), so no bench on the block's ports sees the difference. A
partition bench that pulses ``core_rst_n`` between two clock edges during a template or history read
would.
