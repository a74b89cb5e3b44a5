power-02: the idle power split by clock branch and by unit
==========================================================

.. note::

   Draft on the previous layout. Every figure here is of the layouts of signoff-03 (recorded at commit
   52e47f1, RTL of 8ad1f65), whose partition has the older outline of 2,040 x 548.1 um. The split is to
   be run again on the layouts at the specified outline.

``check-idle-power`` gives one ratio, 14.3% at 8ad1f65, and power-01 saw it move by up to 0.8% between
layouts with the clock trees alone. ``make idle-power-split`` now shows where that power goes. It runs one
more power session on the check's inputs (the final netlists of both levels, their extracted parasitics,
the typical corner and the SAIF of the idle and workload runs), writes the power of every instance, and
adds it up by clock branch and by unit with ``scripts/idle_power_split.py``. The script it replaces was
kept outside the project in power-01.

The run used the check's netlists, SAIF and reports of power-01's last row (seed 1, windows of 160 us), so
no simulation was run again. The netlists are byte for byte those written from a copy of signoff-03's
final databases, and the parasitics came from the same copy, because the layouts in ``build/`` were being
rebuilt. ``SPLIT_POWER``, ``SPLIT_LANE_NETLIST``, ``SPLIT_TOP_NETLIST``, ``POWER_SPEF_TOP`` and
``POWER_SPEF_LANE`` pointed the target at these copies. The power session and the tables took 65 s
together on 4 threads, at commit 30b4b5f.

How the power is split
----------------------

A branch is the clock gate output or level port that a clock pin hangs off. We trace the clock pin of
each register and clock gate back through buffers and inverters until we reach the output of a clock gate
(the branch is then named after the gate, as ``u_core_gate``) or a port of the same level (``core_clk``,
``lane_clk``). The branches named after a port are the free-running ones. The partition's ``core_clk``
port is fed by the top's ``core_clk`` tree, whose buffers count in the top's branch. A clock gate cell
counts in the branch above it, in the row ``gates``. Each tree buffer is placed by what it feeds: registers
only, other sinks only (clock gates, SRAM clock pins and, at the top, the partitions' clock pins), or both.
All other cells are logic.

A unit is the first part of an instance's name (``u_capture``, ``u_step``). Synthesis flattened most of
the logic and the flow added its buffers without such a name. These cells take the unit of the registers,
macros, clock gates, output ports or partition pins at the end of their fan-out, or go to a row of their
own where that fan-out reaches more than one unit. The partition's own registers outside any unit (the
fit-load delay line) are ``ttp_lane (own)``.

The script fails when a register or gate can't be traced to a branch, when a clock net meets anything but
a buffer, an inverter, a gate or a clock pin, when the traced trees differ from the power report's clock
network (cells without an output aside), and when an instance is missing or appears twice. The sums of
each group (sequential, combinational, clock, macros) must equal both the session's report and the
check's, within 0.0005 mW or 0.01%. The power report adds up each group in single precision, which put
the workload's sequential power at 54.1988 mW against 54.1984 mW summed over its instances.

Where the idle power sits
-------------------------

The first table sums the rows of the branch table below.

.. list-table::
   :header-rows: 1

   * - Part
     - Idle (mW)
     - Workload (mW)
     - Share of idle
   * - Trees and gate cells of the free-running branches
     - 5.163
     - 5.229
     - 44.4%
   * - Registers of the free-running branches (612)
     - 3.815
     - 3.805
     - 32.8%
   * - Trees of the gated branches
     - 0.291
     - 19.322
     - 2.5%
   * - Registers of the gated branches
     - 0.866
     - 50.394
     - 7.4%
   * - Logic
     - 1.496
     - 2.705
     - 12.9%
   * - All standard cells
     - 11.631
     - 81.454
     - 100%

Three quarters of the idle power (8.98 mW) is in the branches that hang straight off the clock ports,
the partitions' ``core_clk`` and ``lane_clk`` and the top's ``core_clk``. They take the same in the
workload (9.03 mW), so they alone make 11.0 points of the 14.3% ratio. Their trees cost more than their
registers. The partitions' ``core_clk`` trees take 2.35 mW for 66 registers, five gate cells and the
buffer SRAM's read clock in each partition. Only 0.92 mW of that is in the 17 buffers per partition that
feed registers alone, while 0.40 mW is in the 10 that reach only the gates and the SRAM and 0.99 mW in
the 25 upper buffers that feed both. The top's ``core_clk`` tree is built the same way (0.99 mW, of which
0.39 mW feeds registers only). The lane clock trees take 1.82 mW, 35 buffers per partition for 66
capture registers and the buffer SRAM's write clock. The next change to the trees can therefore gain
most on these three branches, and in the partitions' ``core_clk`` tree above all.

Each free-running register costs about 6 uW of its own (6.7 uW on the lane clock, 5.9 uW on
``core_clk``). They are the 66 capture registers on each lane clock (1.77 mW for the four partitions),
the 54 registers of the buffer's read side and 11 of the register block on each partition's ``core_clk``
(1.27 and 0.26 mW), and 65 registers of the step at the top (0.38 mW).

The gated branches take 1.16 mW, 0.83 mW of it behind the two register gates (0.48 mW in the
partitions, 0.35 mW at the top). Both cost more in the idle run than in the workload (0.05 and 0.10 mW),
as power-01 found 1,568 edges through lane 0's register gate in the idle window against 111. The 1,631
registers behind each partition's ``u_core_gate`` take 0.12 mW in all, and the units that do the
correlation and the fit (``u_correlator``, ``u_history_update``, ``u_peak``, ``u_fit``, ``u_loop`` and
``u_multiplier``) 0.18 mW together.

The logic takes 1.50 mW, 1.18 mW of it in buffers and inverters, among them the flow's port, fan-out and
hold buffers. ``u_buffer_sram`` (0.63 mW) holds no register, so its row is the buffers and clock buffers
whose fan-out ends at the buffer SRAM alone. The four partitions are within 0.006 mW of each other in
all rows but the register gate's branch and ``u_regs``. The register gate's branch takes 0.146 mW in
lane 0 against 0.111 mW in each of the others.

By clock branch
---------------

Partition rows are the four partitions summed, with the cell count of one partition. Shares are of the
idle run's 11.631 mW. The rows of fill, decap and antenna cells (0.000 mW) are left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Branch
     - Part
     - Cells
     - Idle (mW)
     - Workload (mW)
     - Idle share (%)
   * - lane
     - ``core_clk``
     - gates
     - 5
     - 0.045
     - 0.106
     - 0.4
   * - lane
     - ``core_clk``
     - tree to both
     - 25
     - 0.992
     - 0.992
     - 8.5
   * - lane
     - ``core_clk``
     - tree to others
     - 10
     - 0.397
     - 0.397
     - 3.4
   * - lane
     - ``core_clk``
     - tree to registers
     - 17
     - 0.920
     - 0.920
     - 7.9
   * - lane
     - ``core_clk``
     - registers
     - 66
     - 1.552
     - 1.548
     - 13.3
   * - lane
     - ``lane_clk``
     - tree to both
     - 7
     - 0.310
     - 0.310
     - 2.7
   * - lane
     - ``lane_clk``
     - tree to others
     - 3
     - 0.088
     - 0.088
     - 0.8
   * - lane
     - ``lane_clk``
     - tree to registers
     - 25
     - 1.421
     - 1.421
     - 12.2
   * - lane
     - ``lane_clk``
     - registers
     - 66
     - 1.767
     - 1.767
     - 15.2
   * - lane
     - ``u_register_gate``
     - tree to registers
     - 42
     - 0.111
     - 0.010
     - 1.0
   * - lane
     - ``u_register_gate``
     - registers
     - 243
     - 0.367
     - 0.043
     - 3.2
   * - lane
     - ``u_core_gate``
     - tree to registers
     - 286
     - 0.023
     - 12.555
     - 0.2
   * - lane
     - ``u_core_gate``
     - registers
     - 1631
     - 0.120
     - 35.899
     - 1.0
   * - lane
     - ``u_word_gate``
     - tree to registers
     - 26
     - 0.022
     - 0.735
     - 0.2
   * - lane
     - ``u_word_gate``
     - registers
     - 39
     - 0.068
     - 1.226
     - 0.6
   * - lane
     - logic
     - buffers, inverters
     - 5013
     - 0.764
     - 1.022
     - 6.6
   * - lane
     - logic
     - other cells
     - 14412
     - 0.290
     - 1.184
     - 2.5
   * - top
     - ``core_clk``
     - gates
     - 4
     - 0.012
     - 0.016
     - 0.1
   * - top
     - ``core_clk``
     - tree to both
     - 26
     - 0.372
     - 0.372
     - 3.2
   * - top
     - ``core_clk``
     - tree to others
     - 11
     - 0.221
     - 0.221
     - 1.9
   * - top
     - ``core_clk``
     - tree to registers
     - 29
     - 0.386
     - 0.386
     - 3.3
   * - top
     - ``core_clk``
     - registers
     - 84
     - 0.496
     - 0.490
     - 4.3
   * - top
     - ``u_register_gate``
     - tree to registers
     - 39
     - 0.105
     - 0.030
     - 0.9
   * - top
     - ``u_register_gate``
     - registers
     - 242
     - 0.243
     - 0.066
     - 2.1
   * - top
     - ``u_step_gate``
     - tree to registers
     - 14
     - 0.028
     - 0.028
     - 0.2
   * - top
     - ``u_step_gate``
     - registers
     - 88
     - 0.064
     - 0.064
     - 0.5
   * - top
     - ``u_queue_gate``
     - tree to registers
     - 58
     - 0.001
     - 0.564
     - 0.0
   * - top
     - ``u_queue_gate``
     - registers
     - 304
     - 0.003
     - 1.219
     - 0.0
   * - top
     - ``u_fit_clock_gate``
     - tree to registers
     - 395
     - 0.000
     - 5.399
     - 0.0
   * - top
     - ``u_fit_clock_gate``
     - registers
     - 2272
     - 0.002
     - 11.877
     - 0.0
   * - top
     - logic
     - buffers, inverters
     - 6722
     - 0.415
     - 0.420
     - 3.6
   * - top
     - logic
     - other cells
     - 13573
     - 0.027
     - 0.079
     - 0.2


By unit
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells
     - Idle (mW)
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Workload (mW)
     - Idle share (%)
   * - lane
     - ``u_capture``
     - 208
     - 3.368
     - 0.841
     - 0.843
     - 0.841
     - 0.843
     - 3.369
     - 29.0
   * - lane
     - ``u_buffer``
     - 513
     - 2.069
     - 0.516
     - 0.519
     - 0.514
     - 0.520
     - 3.294
     - 17.8
   * - lane
     - clock tree over several units
     - 111
     - 1.900
     - 0.477
     - 0.474
     - 0.474
     - 0.474
     - 4.944
     - 16.3
   * - lane
     - ``u_regs``
     - 1414
     - 0.812
     - 0.229
     - 0.195
     - 0.195
     - 0.194
     - 0.390
     - 7.0
   * - lane
     - ``u_buffer_sram``
     - 356
     - 0.630
     - 0.157
     - 0.158
     - 0.157
     - 0.158
     - 0.630
     - 5.4
   * - lane
     - ``u_correlator``
     - 11840
     - 0.137
     - 0.034
     - 0.033
     - 0.034
     - 0.036
     - 28.431
     - 1.2
   * - lane
     - logic over several units
     - 885
     - 0.113
     - 0.029
     - 0.028
     - 0.028
     - 0.028
     - 0.152
     - 1.0
   * - lane
     - ``u_register_gate``
     - 15
     - 0.102
     - 0.026
     - 0.025
     - 0.025
     - 0.025
     - 0.099
     - 0.9
   * - lane
     - ``u_history_update``
     - 3747
     - 0.034
     - 0.008
     - 0.008
     - 0.008
     - 0.008
     - 15.074
     - 0.3
   * - lane
     - ``u_core_gate``
     - 3
     - 0.028
     - 0.007
     - 0.007
     - 0.007
     - 0.007
     - 0.045
     - 0.2
   * - lane
     - ttp_lane (own)
     - 25
     - 0.020
     - 0.005
     - 0.005
     - 0.005
     - 0.005
     - 0.602
     - 0.2
   * - lane
     - ``u_template_gate``
     - 2
     - 0.010
     - 0.003
     - 0.003
     - 0.003
     - 0.003
     - 0.023
     - 0.1
   * - lane
     - ``u_word_gate``
     - 1
     - 0.009
     - 0.002
     - 0.002
     - 0.002
     - 0.002
     - 0.025
     - 0.1
   * - lane
     - ``u_history_gate``
     - 2
     - 0.008
     - 0.002
     - 0.002
     - 0.002
     - 0.002
     - 0.023
     - 0.1
   * - lane
     - ``u_peak``
     - 1986
     - 0.008
     - 0.002
     - 0.002
     - 0.002
     - 0.002
     - 3.114
     - 0.1
   * - lane
     - ``u_template``
     - 233
     - 0.007
     - 0.002
     - 0.002
     - 0.002
     - 0.002
     - 0.004
     - 0.1
   * - lane
     - output ports
     - 141
     - 0.002
     - 0.001
     - 0.000
     - 0.000
     - 0.001
     - 0.001
     - 0.0
   * - lane
     - ``u_history``
     - 434
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.002
     - 0.0
   * - top
     - ``u_step``
     - 910
     - 0.668
     -
     -
     -
     -
     - 0.666
     - 5.7
   * - top
     - clock tree over several units
     - 152
     - 0.621
     -
     -
     -
     -
     - 2.275
     - 5.3
   * - top
     - ``u_regs``
     - 1668
     - 0.442
     -
     -
     -
     -
     - 0.161
     - 3.8
   * - top
     - partition inputs
     - 333
     - 0.243
     -
     -
     -
     -
     - 0.239
     - 2.1
   * - top
     - ``u_remote``
     - 1650
     - 0.236
     -
     -
     -
     -
     - 2.015
     - 2.0
   * - top
     - ``u_control``
     - 110
     - 0.041
     -
     -
     -
     -
     - 0.211
     - 0.4
   * - top
     - ``u_core_reset``
     - 8
     - 0.035
     -
     -
     -
     -
     - 0.035
     - 0.3
   * - top
     - ``u_fit_clock_gate``
     - 4
     - 0.025
     -
     -
     -
     -
     - 0.029
     - 0.2
   * - top
     - ``u_queue_gate``
     - 3
     - 0.022
     -
     -
     -
     -
     - 0.025
     - 0.2
   * - top
     - logic over several units
     - 1180
     - 0.016
     -
     -
     -
     -
     - 0.008
     - 0.1
   * - top
     - ``u_register_gate``
     - 3
     - 0.012
     -
     -
     -
     -
     - 0.009
     - 0.1
   * - top
     - output ports
     - 197
     - 0.004
     -
     -
     -
     -
     - 0.001
     - 0.0
   * - top
     - ``u_step_gate``
     - 25
     - 0.004
     -
     -
     -
     -
     - 0.004
     - 0.0
   * - top
     - ``u_loop``
     - 5553
     - 0.002
     -
     -
     -
     -
     - 6.223
     - 0.0
   * - top
     - ``u_fit``
     - 6813
     - 0.001
     -
     -
     -
     -
     - 7.115
     - 0.0
   * - top
     - ``u_multiplier``
     - 5252
     - 0.001
     -
     -
     -
     -
     - 2.213
     - 0.0


Registers by branch and unit
----------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Branch
     - Unit
     - Cells
     - Idle (mW)
     - Workload (mW)
     - Idle share (%)
   * - lane
     - ``lane_clk``
     - ``u_capture``
     - 66
     - 1.767
     - 1.767
     - 15.2
   * - lane
     - ``core_clk``
     - ``u_buffer``
     - 54
     - 1.266
     - 1.267
     - 10.9
   * - lane
     - ``core_clk``
     - ``u_regs``
     - 11
     - 0.262
     - 0.257
     - 2.3
   * - lane
     - ``core_clk``
     - ``u_capture``
     - 1
     - 0.024
     - 0.024
     - 0.2
   * - lane
     - ``u_register_gate``
     - ``u_regs``
     - 231
     - 0.350
     - 0.041
     - 3.0
   * - lane
     - ``u_register_gate``
     - ``u_buffer``
     - 12
     - 0.017
     - 0.002
     - 0.1
   * - lane
     - ``u_core_gate``
     - ``u_correlator``
     - 908
     - 0.087
     - 21.235
     - 0.8
   * - lane
     - ``u_core_gate``
     - ``u_history_update``
     - 589
     - 0.027
     - 12.034
     - 0.2
   * - lane
     - ``u_core_gate``
     - ``u_peak``
     - 134
     - 0.006
     - 2.630
     - 0.1
   * - lane
     - ``u_word_gate``
     - ``u_buffer``
     - 24
     - 0.056
     - 0.876
     - 0.5
   * - lane
     - ``u_word_gate``
     - ttp_lane (own)
     - 15
     - 0.013
     - 0.350
     - 0.1
   * - top
     - ``core_clk``
     - ``u_step``
     - 65
     - 0.383
     - 0.381
     - 3.3
   * - top
     - ``core_clk``
     - ``u_control``
     - 7
     - 0.041
     - 0.040
     - 0.4
   * - top
     - ``core_clk``
     - ``u_regs``
     - 6
     - 0.037
     - 0.036
     - 0.3
   * - top
     - ``core_clk``
     - ``u_remote``
     - 4
     - 0.023
     - 0.021
     - 0.2
   * - top
     - ``core_clk``
     - ``u_core_reset``
     - 2
     - 0.012
     - 0.012
     - 0.1
   * - top
     - ``u_register_gate``
     - ``u_regs``
     - 242
     - 0.243
     - 0.066
     - 2.1
   * - top
     - ``u_step_gate``
     - ``u_step``
     - 88
     - 0.064
     - 0.064
     - 0.5
   * - top
     - ``u_queue_gate``
     - ``u_remote``
     - 304
     - 0.003
     - 1.219
     - 0.0
   * - top
     - ``u_fit_clock_gate``
     - ``u_loop``
     - 878
     - 0.001
     - 4.535
     - 0.0
   * - top
     - ``u_fit_clock_gate``
     - ``u_fit``
     - 1028
     - 0.001
     - 5.434
     - 0.0
   * - top
     - ``u_fit_clock_gate``
     - ``u_multiplier``
     - 342
     - 0.000
     - 1.776
     - 0.0
   * - top
     - ``u_fit_clock_gate``
     - ``u_control``
     - 24
     - 0.000
     - 0.131
     - 0.0

Totals
------

.. code-block:: text

   Totals, mW, summed over the instances and in the idle power check's report
     Run                 Sequential  Combinational   Clock   Cells  Macros
     workload  summed        54.198          2.705  24.551  81.454  29.505
     workload  check         54.199          2.705  24.551  81.455  29.505
     idle      summed         4.681          1.496   5.454  11.631  29.481
     idle      check          4.681          1.496   5.454  11.631  29.481

   idle_ratio_pct 14.3

Checks
------

- ``make idle-power-split-bad`` refused both bad inputs with status 1. With the clock pin of the
  partition's first clocked cell moved onto the output of a NAND, the script stopped at
  ``clock net _00187_ is driven by _16957_ (sg13g2_nand2_1), neither a buffer, an inverter, a clock gate
  nor a port``. With the check's idle and workload reports swapped, it listed every group as differing
  (``idle Sequential: 4.6807 mW summed, 54.1988 mW in the check's report`` and so on).
- The session's power reports and annotation counts are the same files as the check's, and each cell that
  the report puts in its clock network is a traced tree or gate cell or has no output.

Not run or not checked
----------------------

- The layouts at the specified outline. On them, ``make check-idle-power idle-power-split`` runs the check
  first, since the split compares its sums with the check's reports and fails without them.
- The simulations, other seeds, and the slow and fast corners.
- The SRAM macros (29.5 mW in both runs) are not split, as they are not in the ratio.
- A cell without a name follows its fan-out. Another rule, as by fan-in, would move some logic and buffers
  between units, and was not tried.
- Why the register gates open more often in the idle run than in the workload, and why lane 0's more than
  the others', was not looked into.
