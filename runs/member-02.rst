member-02: a first release run of the mended step logic, and what it failed
===========================================================================

A release run started from a clean clone of commit 84fe4a9 (the mend of member-01, the testbench cases of
da1a2cd, the layouts and recorded figures of member-01), with ``build/`` empty and 8 threads: both layouts
(2 minutes), ``make signoff-lags6 SIGNOFF_ARGS=--release``, then ``make signoff SIGNOFF_ARGS=--release``
once the derivative's two sign-off runs had ended. Both layouts equalled member-01's byte for byte, and all
six sign-off runs gave SIGNOFF PASS with the release bars. The own checks did not all pass:

.. code-block:: text

   make signoff-lags6:  FAIL floorplan, FAIL idle-power          signoff: 13 passed, 2 failed
   make signoff:        FAIL flat-timing, flat-timing-160, clock-tree, partition-bench-gates

Each failure, its cause and the change that followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Found
     - Cause and change
   * - Derivative floorplan
     - ``51.5% of the core ... in 162 rows; 52% needs 160.45 rows``
     - The height came from the netlist at 52%, rounded up to whole rows, and the routed partition of the
       mend is smaller than that estimate. Commit 0b477f9 holds it at 161 rows (2,040 x 616.14 um),
       where it fills 52.0%, and places the partition's and the top's pins again from the flow's pin
       placement on the lower outline; the top's die is 2,520 x 2,566.62 um.
   * - Derivative idle power, bad case
     - ``typ: 2531 drivers without parasitics``, all predicted
     - The bad case read the top's netlist after its clock tree with the final parasitics; on this
       layout the repairs after the tree changed none of its nets, so it matched. Renaming a net or
       putting a buffer ahead of a partition pin left the driver partly annotated, which the comparison
       does not judge. Commit b60a308 hangs two unplaced buffers off a net, one loading the other:
       ``typ: 1 not predicted, such as unplaced_buffer/X``, and the check refuses it.
   * - Clock tree, four lags
     - ``FAIL core_clk skew: 0.741 ns, from 1.535 ns at u_lane2/u_history.u_macro/A_CLK to 2.276 ns``
     - 2,304 sinks of the fit, loop and multiplier came after 2.135 ns. The tree builder had padded the
       fit's root gate up to the other sinks' latency with a buffer, which the flow moved behind the gate
       (0.28 ns), although the gate's own branch is the deepest. Commit 4279fba removes that padding for
       the gates named in ``UNPADDED_CLOCK_GATES``: insertion 1.991 ns, skew 0.460 ns (release 1.8:
       1.915 and 0.464). The partition's layout is unchanged.
   * - Flat timing, four lags
     - ``FAIL  hold slack: worst -0.013 ns at u_loop.steer_word[21]$_DFFE_PP0P_/SCD`` (fast corner)
     - The same late branch; +0.088 ns after 4279fba.
   * - Flat timing, bad case
     - the step net at u_lane0 at a hundred times its load left 2.406 ns of setup
     - Each partition has a step register of its own, on a short net. Commit 9a4aa80 loads it a
       thousand times: -2.823 ns, refused.
   * - Partition bench on the final netlist, bad case
     - ``the D pin of \u_regs.cfg_ack$_DFF_PN0_ is driven by rebuffer4768 (sg13g2_buf_1), which has no
       opposite here``
     - Commit 695b46a makes a buffer an inverter; the access run then fails with ``second acknowledge of
       the access to 0x100``, and the check refuses the copy.

The partition-level sign-off runs of the mend's layouts without ``--release`` (the record runs) also
failed their mutant check: sign-off builds the partition bench on a flat model of each mutated design, in
which the read pointer assertion's ``dut.u_buffer.lane_down`` and ``dut.read_gray`` do not exist. With
``--release`` the check takes the block bench alone, which is why the release run passed it. Commits
eec7cb0 and 9bc8f15 put the assertion under ``BENCH_INTERNALS``, which the project's own RTL runs of the
partition bench define (``make bench-lane``, ``make bench-lane-verilator``, CI's partition bench step);
sign-off's own runs of that bench on RTL no longer hold it.

The four-lag top and the derivative were laid out again, the records of ``ttp_top``, ``ttp_top_160``,
``ttp_lane_lags6`` and ``ttp_top_lags6`` written again with ``--record``, and the release run repeated from
the next commit (release-1.9).
