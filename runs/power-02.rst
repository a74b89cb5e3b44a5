power-02: the idle power split by clock branch and by unit
==========================================================

``check-idle-power`` gives one ratio, and power-01 saw it move by up to 0.8 points between layouts with the
clock trees alone. ``make idle-power-split`` shows where that power goes. It runs one more power session on
the check's inputs (the final netlists of both levels, their extracted parasitics, the typical corner and
the SAIF of the idle and workload runs), writes the power of every instance, and adds it up by clock branch
and by unit with ``scripts/idle_power_split.py``.

The split was run on signoff-04's layouts (commit 30e1069, RTL of 8ad1f65), whose partition has the
specified outline of 2,040 x 532.98 um. We ran ``make check-idle-power idle-power-split SIM_THREADS=4``
with ``SIMCHECKS`` pointing at a build folder of its own. The check wrote both netlists, simulated both
runs (seed 1, windows of 160 us) and gave 14.0% (11.584 / 82.650 mW) in 2 min 22 s. The split then
simulated both runs again for its own power session, which took about a minute on 4 threads, and each
group it summed matched the check's report. The tables are those of the script at commit 2f64ff2.

The "before" columns are the same split on signoff-03's layouts (commit 52e47f1, partition of 2,040 x
548.1 um), made at commit 30b4b5f from power-01's last netlists and SAIF with the same seed and windows.

How the power is split
----------------------

A branch is the clock gate output or level port that a clock pin hangs off. We trace the clock pin of
every register, clock gate and SRAM back through buffers and inverters until we reach the output of a
clock gate (the branch is then named after the gate, as ``u_core_gate``) or a port of the same level
(``core_clk``, ``lane_clk``). The branches named after a port are the free-running ones. The partition's
``core_clk`` port is fed by the top's ``core_clk`` tree, whose buffers count in the top's branch. A clock
gate cell counts in the branch above it, in the row "gates". Each tree buffer is placed by what it feeds:
registers only, other sinks only (clock gates, SRAM clock pins and, at the top, the partitions' clock
pins), or both. All other cells are logic.

A unit is the first part of an instance's name (``u_capture``, ``u_step``). Synthesis flattened most of
the logic, and the flow added its buffers without such a name. These cells take the unit of the
registers, SRAMs, clock gates, output ports or partition pins at the end of their fan-out, or go to a row
of their own where that fan-out reaches more than one unit. The partition's own registers outside any
unit (the fit-load delay line) are "ttp_lane (own)".

The script fails when a clock pin can't be traced to a branch, when a clock net meets anything but a
buffer, an inverter, a gate or a clock pin, when the traced trees differ from the power report's clock
network (cells without an output aside), and when an instance is missing or appears twice. The sum of
each group (sequential, combinational, clock, macros) must equal the check's report within 0.0005 mW or
0.01%, because the report adds up each group in single precision.

Where the idle power sits
-------------------------

The first table sums the rows of the branch table below. Power is in mW at the typical corner.

=================================  ===========  ======  ===============  ========  ==========
Part                               Idle before    Idle  Workload before  Workload  Idle share
=================================  ===========  ======  ===============  ========  ==========
Free-running trees and gate cells        5.163   5.042            5.229     5.103       43.5%
Free-running registers (612)             3.815   3.810            3.805     3.800       32.9%
Gated trees                              0.291   0.302           19.322    20.519        2.6%
Gated registers                          0.866   0.863           50.394    50.391        7.5%
Logic                                    1.496   1.567            2.705     2.837       13.5%
All standard cells                      11.631  11.584           81.454    82.650        100%
Idle power ratio                         14.3%   14.0%
=================================  ===========  ======  ===============  ========  ==========

Three quarters of the idle power (8.85 mW) is in the branches that hang straight off the clock ports, the
partitions' ``core_clk`` and ``lane_clk`` and the top's ``core_clk``. They take the same in the workload
(8.90 mW), so they alone make 10.7 points of the 14.0%. Their trees cost more than their registers. The
partitions' ``core_clk`` trees take 2.28 mW for 66 registers, five gate cells and the buffer SRAM's read
clock in each partition. Of that, 1.14 mW is in the 35 buffers per partition that feed registers alone,
0.44 mW in the 16 that reach only the gates and the SRAM, and 0.66 mW in the 16 upper buffers that feed
both. The lane clock trees take 1.75 mW, 38 buffers per partition for 66 capture registers and the buffer
SRAM's write clock. The top's ``core_clk`` tree takes 1.01 mW, half of it in the 70 buffers that feed
registers alone.

Each free-running register costs about 6 uW of its own. They are the 66 capture registers on each lane
clock (1.77 mW for the four partitions), the 54 registers of the buffer's read side and 11 of the
register block on each partition's ``core_clk`` (1.26 and 0.26 mW), and 65 registers of the step at the
top (0.38 mW). The design specification's Run, stop and idle section puts all of them on the
free-running branch.

The gated branches take 1.17 mW, 0.84 mW of it behind the two register gates (0.50 mW in the partitions,
0.34 mW at the top). Both cost more in the idle run than in the workload (0.06 and 0.09 mW), as they did
on the previous layout. Lane 0's register gate branch takes 0.152 mW against 0.114 mW in each of the
other partitions, and its ``u_regs`` 0.250 mW against 0.214 mW. The four partitions are within 0.006 mW
of each other in every other row. The 1,631 registers behind each partition's ``u_core_gate`` take
0.12 mW in all, and the units that correlate and fit (``u_correlator``, ``u_history_update``, ``u_peak``,
``u_fit``, ``u_loop`` and ``u_multiplier``) 0.18 mW together.

The logic takes 1.57 mW, 1.24 mW of it in buffers and inverters, among them the flow's port, fan-out and
hold buffers. ``u_buffer_sram`` (0.58 mW) holds no register, so its row is the buffers and clock buffers
whose fan-out ends at the buffer SRAM alone.

Against the previous layout the idle run fell by only 0.047 mW. The ratio went from 14.3% to 14.0% mostly
because the workload rose by 1.20 mW, as the tree behind ``u_core_gate`` grew from 12.56 to 13.80 mW.
With the previous workload figure the ratio would read 14.2%. The partitions' ``core_clk`` trees now have
35 buffers per partition on registers alone where they had 17, and 32 above them where they had 35. They
cost 0.07 mW less, and more of their buffers now serve one unit, so the lanes' "clock tree over several
units" row lost 0.38 mW while ``u_buffer`` and ``u_regs`` gained 0.12 and 0.08 mW. The same happened at
the top, where ``u_step`` gained 0.13 mW. The new trees also put two inverters between each template and
history gate and its SRAM, which the previous layout did not have (rows ``u_template_gate`` and
``u_history_gate``, 0.001 mW idle).

What the next change could go after
-----------------------------------

The free-running trees are the largest item, 5.04 mW or 6.1 points of the ratio, and they cost more than
their registers. The partitions' ``core_clk`` trees are the largest of them (2.28 mW). Only half of that
is in the leaf buffers of their 66 registers each, and most of the rest is in the 32 buffers per partition
that reach the five gates and the SRAM's read clock, alone or together with registers. A tree with fewer
levels above the gates and the SRAM is therefore where a change could gain most. The lane clock trees
(1.75 mW) and the free-running registers (3.81 mW) serve functions that must keep running while stopped.

The register gates open more often in the idle run than in the workload. Their branches take 0.84 mW idle
against 0.15 mW in the workload, so up to about 0.7 mW could be gained if the idle run's extra openings
are not needed.

By clock branch
---------------

Partition rows are the four partitions summed, with the cell count of one partition. Power is in mW, and
shares are of the idle run's 11.584 mW. The rows of fill, decap and antenna cells (0.000 mW) are left out.
Rows with "-" had no cells on the previous layout.

=====  ====================  ==================  ============  =====  ===========  =====  ========  ======
Level  Branch                Part                Cells before  Cells  Idle before   Idle  Workload  Idle %
=====  ====================  ==================  ============  =====  ===========  =====  ========  ======
lane   ``core_clk``          gates                          5      5        0.045  0.044     0.099     0.4
lane   ``core_clk``          tree to both                  25     16        0.992  0.655     0.655     5.7
lane   ``core_clk``          tree to others                10     16        0.397  0.444     0.444     3.8
lane   ``core_clk``          tree to registers             17     35        0.920  1.140     1.140     9.8
lane   ``core_clk``          registers                     66     66        1.552  1.543     1.539    13.3
lane   ``lane_clk``          tree to both                   7      7        0.310  0.279     0.279     2.4
lane   ``lane_clk``          tree to others                 3      3        0.088  0.078     0.078     0.7
lane   ``lane_clk``          tree to registers             25     28        1.421  1.395     1.395    12.0
lane   ``lane_clk``          registers                     66     66        1.767  1.770     1.771    15.3
lane   ``u_register_gate``   tree to registers             42     52        0.111  0.127     0.012     1.1
lane   ``u_register_gate``   registers                    243    243        0.367  0.369     0.044     3.2
lane   ``u_core_gate``       tree to registers            286    310        0.023  0.026    13.795     0.2
lane   ``u_core_gate``       registers                   1631   1631        0.120  0.118    35.895     1.0
lane   ``u_word_gate``       tree to registers             26     22        0.022  0.019     0.650     0.2
lane   ``u_word_gate``       registers                     39     39        0.068  0.069     1.224     0.6
lane   ``u_template_gate``   tree to others                 -      2            -  0.001     0.047     0.0
lane   ``u_history_gate``    tree to others                 -      2            -  0.000     0.042     0.0
lane   logic                 buffers, inverters          5013   4975        0.764  0.786     1.060     6.8
lane   logic                 other cells                14412  14434        0.290  0.299     1.237     2.6
top    ``core_clk``          gates                          4      4        0.012  0.012     0.018     0.1
top    ``core_clk``          tree to both                  26     27        0.372  0.350     0.350     3.0
top    ``core_clk``          tree to others                11     12        0.221  0.142     0.142     1.2
top    ``core_clk``          tree to registers             29     70        0.386  0.503     0.503     4.3
top    ``core_clk``          registers                     84     84        0.496  0.497     0.490     4.3
top    ``u_register_gate``   tree to registers             39     41        0.105  0.101     0.028     0.9
top    ``u_register_gate``   registers                    242    242        0.243  0.239     0.066     2.1
top    ``u_step_gate``       tree to registers             14     19        0.028  0.027     0.027     0.2
top    ``u_step_gate``       registers                     88     88        0.064  0.063     0.063     0.5
top    ``u_queue_gate``      tree to registers             58     59        0.001  0.001     0.496     0.0
top    ``u_queue_gate``      registers                    304    304        0.003  0.003     1.219     0.0
top    ``u_fit_clock_gate``  tree to registers            395    403        0.000  0.000     5.423     0.0
top    ``u_fit_clock_gate``  registers                   2272   2272        0.002  0.002    11.880     0.0
top    logic                 buffers, inverters          6722   6562        0.415  0.455     0.457     3.9
top    logic                 other cells                13573  13746        0.027  0.027     0.083     0.2
=====  ====================  ==================  ============  =====  ===========  =====  ========  ======

By unit
-------

The columns are as in the branch table.

=====  =============================  ============  =====  ===========  =====  ========  ======
Level  Unit                           Cells before  Cells  Idle before   Idle  Workload  Idle %
=====  =============================  ============  =====  ===========  =====  ========  ======
lane   ``u_capture``                           208    210        3.368  3.348     3.348    28.9
lane   ``u_buffer``                            513    516        2.069  2.185     3.350    18.9
lane   clock tree over several units           111    109        1.900  1.521     4.676    13.1
lane   ``u_regs``                             1414   1442        0.812  0.893     0.455     7.7
lane   ``u_buffer_sram``                       356    352        0.630  0.578     0.579     5.0
lane   logic over several units                885    890        0.113  0.170     0.210     1.5
lane   ``u_register_gate``                      15     16        0.102  0.150     0.147     1.3
lane   ``u_correlator``                      11840  11832        0.137  0.137    28.817     1.2
lane   ``u_core_gate``                           3      3        0.028  0.037     0.054     0.3
lane   ``u_template_gate``                       2      3        0.010  0.037     0.048     0.3
lane   ``u_history_update``                   3747   3777        0.034  0.035    15.695     0.3
lane   ``u_history_gate``                        2      3        0.008  0.025     0.036     0.2
lane   ttp_lane (own)                           25     25        0.020  0.020     0.586     0.2
lane   ``u_word_gate``                           1      1        0.009  0.009     0.026     0.1
lane   ``u_peak``                             1986   2000        0.008  0.008     3.280     0.1
lane   ``u_template``                          233    211        0.007  0.007     0.051     0.1
lane   output ports                            141    141        0.002  0.002     0.001     0.0
lane   ``u_history``                           434    421        0.000  0.000     0.044     0.0
top    ``u_step``                              910    947        0.668  0.801     0.799     6.9
top    clock tree over several units           152    169        0.621  0.524     2.238     4.5
top    ``u_regs``                             1668   1669        0.442  0.426     0.150     3.7
top    ``u_remote``                           1650   1643        0.236  0.263     1.974     2.3
top    partition inputs                        333    344        0.243  0.235     0.229     2.0
top    ``u_fit_clock_gate``                      4      6        0.025  0.050     0.055     0.4
top    ``u_control``                           110    104        0.041  0.041     0.172     0.4
top    ``u_step_gate``                          25     30        0.004  0.037     0.037     0.3
top    logic over several units               1180   1196        0.016  0.014     0.007     0.1
top    ``u_core_reset``                          8      3        0.035  0.012     0.012     0.1
top    ``u_queue_gate``                          3      3        0.022  0.008     0.011     0.1
top    ``u_register_gate``                       3      2        0.012  0.006     0.003     0.0
top    output ports                            197    129        0.004  0.002     0.000     0.0
top    ``u_loop``                             5553   5635        0.002  0.002     6.229     0.0
top    ``u_fit``                              6813   6788        0.001  0.001     7.168     0.0
top    ``u_multiplier``                       5252   5265        0.001  0.001     2.162     0.0
=====  =============================  ============  =====  ===========  =====  ========  ======

The script's third table, registers by branch and unit, is left out, because its rows only split the
register rows of the branch table by unit as listed above.

Totals
------

The script's last table, from the run on signoff-04's layouts:

.. code-block:: text

   Totals, mW, summed over the instances and in the idle power check's report
     Run                 Sequential  Combinational   Clock   Cells  Macros
     workload  summed        54.191          2.837  25.622  82.650  29.505
     workload  check         54.191          2.837  25.622  82.650  29.505
     idle      summed         4.674          1.567   5.343  11.584  29.481
     idle      check          4.674          1.567   5.343  11.584  29.481

   idle_ratio_pct 14.0

Checks
------

The first split on these layouts was refused with status 1:

.. code-block:: text

   idle_power_split: 16 cells are in the power report's clock network and not in a traced tree, or the
   other way round: u_lane0/clkbuf_0__00171_ (sg13g2_inv_1), u_lane0/clkbuf_0__00172_ (sg13g2_inv_2),
   u_lane0/clkbuf_leaf_0__00171_ (sg13g2_inv_4), u_lane0/clkbuf_leaf_0__00172_ (sg13g2_inv_4), ...

They are two inverters after each partition's template gate and two after its history gate, on the way to
their SRAMs. The script traced back only from the clock pins of registers and gates, so a tree from a gate
to an SRAM alone had no branch. Commit 2f64ff2 fixed the script by tracing the SRAMs' clock pins too
(their tied BIST clocks are passed over), and the design was left as it was. The same session's tables
then passed.

- ``check-idle-power`` refused its own bad input (the workload's activity given as idle, 100.0%) in the
  same make run.
- ``make idle-power-split-bad`` was run on the previous layout's inputs before the fix. It refused a
  clock pin moved onto the output of a NAND and the check's two runs swapped, both with status 1. It was
  not run again after the fix or on these layouts.

Not run or not checked
----------------------

- Other seeds, and the slow and fast corners.
- The SRAM macros (29.48 mW idle, 29.51 mW in the workload) are not split, as they are not in the ratio.
- A cell without a name follows its fan-out. Another rule, as by fan-in, would move some logic and buffers
  between units, and was not tried.
- Why the register gates open more often in the idle run than in the workload, and lane 0's more than the
  others', was not looked into.
