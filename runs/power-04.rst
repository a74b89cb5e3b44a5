power-04: idle power recovered on the free-running trees and the register branches
==================================================================================

Release 1.0 read an idle power ratio of 14.1% at the slow corner, 13.9% at the typical one (11.336 against
81.524 mW) and 14.0% at the fast one (power-03). The aim of release 1.1 is 12% or less at every corner
and at most 9.8 mW in the idle run at the typical corner, with the workload no higher than 81.52 mW. On
the layouts of commit e38e6d6 (run signoff-07, RTL of commit 19140ab) ``make check-idle-power`` reads
11.3%, 11.0% and 11.0%, with 8.120 mW idle against 73.912 mW at the typical corner. The idle run fell by
3.22 mW. The workload fell too, by 7.61 mW, almost all of it in the trees behind the core and fit gates,
so the ratio fell by less than the idle power did.

Causes
------

We read the trees of release 1.0's final databases buffer by buffer and placed them against their sinks.

- The partition's ``core_clk`` pin is on its east edge, and the buffer SRAM, whose read clock is free
  running, sits at the west end. The tree builder reached it through a chain of 16 cells, many of them
  1x cells of fanout one that only added delay, and a second chain of 14 reached the 54 free-running
  registers of the elastic buffer's read side, which the placer had put some 0.6 mm east of the SRAM's
  clock pins, beside the Gray synchronizers. The 16x cells on these branches cost about 19 uW each at the
  typical corner whatever they drove, several of them at leaves of a single gate.
- The 66 registers of each lane clock were spread from 32 to 1,052 um across the partition: the capture
  registers by the lane pins, the write pointer's launch registers and the read pointer's synchronizers
  near the read side. The lane clock tree needed 32 cells for them.
- The top padded its own registers with chains of 1x and 4x buffers at one spot (13 in one chain) to meet
  the partitions' late clock, 3.17 ns in all.
- The register gates opened for every register access (power-03): 1,742 accesses in the idle run's
  window, three open edges for each template access, and each edge clocked the whole branch of 243 or
  242 registers although at most 30 of them changed.

Fixes
-----

- The capture and elastic buffer registers of each partition (225 cells) are held in a region of
  300 x 100 um above the buffer SRAM's clock and address pins (``flow/scripts/lane_macros.tcl``). The
  read side, both pointers and the lane clock's registers now lie within it, next to the SRAM's clock
  pins.
- Both levels build their trees from buffers and inverters up to 8x drive, with the clock slew aimed at
  0.15 ns at the slow corner and no fixed distance between the tree's cells (``CTS_ARGS``).
- After the tree, a leaf of a free-running branch whose loads are all register clock pins within 120 um
  takes the 4x buffer in place of an 8x or 16x one (``flow/scripts/post_cts.tcl``): 18 leaves in each
  partition and one in the top.
- The RTL splits each level's register branch into an access branch (request fields and read data, 106
  registers in a partition and 77 in the top) and a settings branch (137 and 165), each with its own
  clock gate (commit 19140ab). Reads and template loads now leave the settings branch shut.

Each tree idea was first judged on the database after the clock tree with placement parasitics, by the
power of the buffers on the free-running branches at the typical corner (a script of the router kept
outside the project), and then on the routed layouts with the split. Among the tree builder's settings
tried at the clock tree on one placement, the slew aim and the cells without 16x drive took the
partition's free-running buffers from 565 to 432 uW, while 4x leaves alone, smaller leaves only, a
looser fixed distance or a capacitance derate each gained less or cost more on the other branch. The
leaf resizing then took another 100 uW from each partition.

Steps
-----

Each step was laid out in full and measured as the check's typical corner measures it (flow extraction,
typical Liberty, the same two simulation runs).

===================================================  ========  ============  =====  ===============
Layout                                               Idle, mW  Workload, mW  Ratio  Gray spread, ns
===================================================  ========  ============  =====  ===============
Release 1.0 (signoff-05)                             11.336    81.524        13.9%  0.836
Crossing region, slew aim, no fixed distance         8.900     74.651        11.9%  0.524
and the 1.5 ns bound between the clocks in the flow  9.509     75.374        12.6%  0.442
and no 16x cells in the trees                        8.664     74.488        11.6%  0.366
and the split register branches (RTL 19140ab)        8.301     73.669        11.3%  not read
and 0.5 ns setup margin in repair (signoff-06)       8.369     73.543        11.4%  0.380
and 138 rows and the 4x leaves (signoff-07)          8.120     73.912        11.0%  0.357
===================================================  ========  ============  =====  ===============

The last column is the worst bit spread of the twelve Gray buses at the slow corner (``make
check-gray-buses``). For the three layouts after release 1.0 it was read with the flow's extraction, for
signoff-06 and signoff-07 with sign-off's. On the layout with the split register branches the check read
a partition netlist of the layout before it, so its figure is left out.

The second and third rows differ by a constraint that changed the placement a little, and the trees
came out 0.6 mW apart. That is about how far the tree builder's result moves between placements, which
is why the ratio is read on every layout.

Results on signoff-07
---------------------

``make check-idle-power check-idle-power-bad`` on the layouts of commit e38e6d6, with sign-off's
extraction of the slow and fast corners from the hand-off's parasitics runs:

.. code-block:: text

   corner       run          sequential  combinational      clock      cells     macros  (mW)
   slow         workload         44.062          2.243     13.657     59.962     24.757
   slow         idle              3.594          1.213      1.961      6.767     24.735
   typ          workload         54.094          2.725     17.093     73.912     29.505
   typ          idle              4.266          1.438      2.416      8.120     29.481
   fast         workload         64.434          3.286     20.171     87.892     37.714
   fast         idle              5.112          1.729      2.843      9.685     37.685
   typ-signoff  workload         54.084          2.694     16.741     73.519     29.505
   typ-signoff  idle              4.263          1.426      2.382      8.071     29.481
   idle_ratio_pct slow 11.3
   idle_ratio_pct typ 11.0
   idle_ratio_pct fast 11.0

=======  ===========  ================  ==============  ============================
Corner   Ratio 1.0    Ratio 1.1         Aim of 1.1      Idle at 12% of the workload
=======  ===========  ================  ==============  ============================
slow     14.1%        11.3% (6.767)     12%             7.195 mW
typ      13.9%        11.0% (8.120)     12%, 9.8 mW     8.869 mW
fast     14.0%        11.0% (9.685)     12%             10.547 mW
=======  ===========  ================  ==============  ============================

The check refused its bad input (the workload's activity given as idle) with 100.0% at every corner.

Split by branch
---------------

``make idle-power-split`` at the typical corner, against power-03's split of release 1.0. Partition rows
are the four partitions summed, power in mW.

=====================================  ============  ============  ================  ================
Part                                   Idle, 1.0     Idle, 1.1     Workload, 1.0     Workload, 1.1
=====================================  ============  ============  ================  ================
Free-running trees and gate cells      4.750         2.305         4.815             2.378
Free-running registers                 3.803         3.805         3.803             3.810
Register branches, trees included      0.845         0.263         0.155             0.052
Other gated branches                   0.330         0.309         69.918            64.947
Logic                                  1.607         1.438         2.834             2.725
All standard cells                     11.336        8.120         81.523            73.911
=====================================  ============  ============  ================  ================

=====  =================  ==================  ==========  ==========  =========  =========
Level  Branch             Part                Cells, 1.0  Cells, 1.1  Idle, 1.0  Idle, 1.1
=====  =================  ==================  ==========  ==========  =========  =========
lane   ``core_clk``       tree to both        21          5           0.642      0.320
lane   ``core_clk``       tree to others      18          6           0.515      0.184
lane   ``core_clk``       tree to registers   24          17          1.120      0.676
lane   ``core_clk``       registers           66          66          1.542      1.555
lane   ``lane_clk``       tree                32          12          1.406      0.572
lane   ``lane_clk``       registers           66          66          1.766      1.752
lane   register branches  tree and registers  283         286         0.480      0.152
top    ``core_clk``       tree                90          46          1.010      0.486
top    ``core_clk``       registers           84          84          0.496      0.497
top    register branches  tree and registers  281         283         0.365      0.111
lane   logic              buffers, inverters  5012        5047        0.808      0.811
top    logic              buffers, inverters  6642        6389        0.456      0.295
=====  =================  ==================  ==========  ==========  =========  =========

The gated trees fell in the workload too: behind each partition's core gate from 12.71 to 10.14 mW (the
four summed), behind its word gate from 0.59 to 0.37 mW and behind the top's queue gate from 0.62 to
0.39 mW. The split's sums equal the check's report:

.. code-block:: text

   Totals, mW, summed over the instances and in the idle power check's report
     Run                 Sequential  Combinational   Clock   Cells  Macros
     workload  summed        54.094          2.725  17.093  73.911  29.505
     workload  check         54.094          2.725  17.093  73.912  29.505
     idle      summed         4.266          1.438   2.416   8.120  29.481
     idle      check          4.266          1.438   2.416   8.120  29.481

What is left
------------

Half of the idle power (3.81 mW) is in the 612 free-running registers themselves, which the
specification keeps running while stopped, and 2.3 mW in their trees. The lane clock's leaves and the
partition's ``core_clk`` leaves in the crossing region are still 8x cells where the tree builder chose
them over 120 um. The lane input delay cells and the hold buffers into the buffer SRAM's write port
switch with the lane data in both runs (about 0.2 mW a partition).

Not run or not checked
----------------------

- The split was run at the typical corner only on signoff-07. Other seeds of the two runs were not tried.
- The tree estimates at the clock tree stage came from a script outside the project and are not
  repeatable from the repository. The routed steps in the table are, from their commits.
- The ratio rests on the simulator's zero-delay activity, so glitch power is left out, as in release 1.0.
