power-05: idle power back under 12% of the workload
===================================================

Release 1.5's idle run drew 8.572 mW of standard-cell power at the typical corner against 8.120 mW in
release 1.1 (power-04), while the workload fell from 73.912 to 71.853 mW, so the ratio read 12.2%,
11.9% and 12.0% at the slow, typical and fast corners. We split both runs by clock branch and unit on
release 1.5's layouts (``make idle-power-split`` with ``SPLIT_CORNER`` slow, typ and fast; the sums
equal the check's reports at each corner), found the cause, and fixed it on the layouts of release 1.6.

What held the idle run
----------------------

By group, typical corner, mW, the four partitions and the top together:

.. list-table::
   :header-rows: 1

   * - Part
     - Idle, 1.1
     - Idle, 1.5
     - Workload, 1.5
   * - Free-running trees and gate cells
     - 2.305
     - 2.679
     - 2.736
   * - Free-running registers
     - 3.805
     - 3.793
     - 3.790
   * - Register branches, trees included
     - 0.263
     - 0.222
     - 0.047
   * - Read registers' branches (new in 1.4)
     - 
     - 0.120
     - 1.633
   * - Other gated branches
     - 0.309
     - 0.219
     - 60.862
   * - Logic
     - 1.438
     - 1.535
     - 2.783
   * - All standard cells
     - 8.120
     - 8.568
     - 71.851

The read registers themselves cost little while stopped (0.120 mW with their trees). What grew is the
free-running tree in front of them. Release 1.4 gave each SRAM read register group a clock gate of its
own, and those gates stand by their macros, spread along the partition. In each partition the tree
from the pin reached the word gate with a branch of its own, 1.4 mm long, and reached the template and
history fetch gates and the mark bit's gate through chains of buffers that the tree builder put in
front of each gate for its delay. These branches and chains switch in every cycle whatever the gates
do. The partition's free-running tree took 0.654 mW in cells that feed both gates and registers
(release 1.1: 0.320 mW). The workload fell by 2 mW for other reasons, mostly the gated trees of the new
layout, so the ratio rose.

Steps
-----

Each step is a full layout of both levels from the work tree on the way to commits a66ddfa and
6583177, and last from commit 1effe12, which holds the partition's pins at release 1.5's places, measured by ``make check-idle-power`` at 133 MHz. A check run that found the top being rebuilt
under it was run again (see below). Ratios at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - Layout
     - Idle, slow, mW
     - Ratio
   * - Release 1.5 (signoff-10, signoff-11)
     - 7.171
     - 12.2 / 11.9 / 12.0%
   * - Area changes of area-02, and the gates of the register and read branches beside the pin
     - 7.331
     - 12.3 / 12.0 / 12.0%
   * - Those gates back by their registers; the word gate and the fit delay line in the crossing
       region
     - 7.056
     - 12.0 / 11.6 / 11.7%
   * - The same, with the root gate's placement script as before
     - 7.601
     - 12.8 / 12.5 / 12.5%
   * - and the buffers in front of each gate moved behind it
     - 7.460
     - 12.6 / 12.3 / 12.3%
   * - and the control gate of the register block (RTL 6583177)
     - 6.825
     - 11.6 / 11.3 / 11.3%
   * - and the partition's pins at release 1.5's places (1effe12, release 1.6)
     - 6.631
     - 11.4 / 11.0 / 11.0%

Gates beside the pin (second row) made it worse: the tree builder balances each gate with the rest of
the tree, and gates whose branches are short got chains of delay buffers in front of them, on the
free-running side. The third and fourth rows differ only in the row that the root gate's placement
script chose (one row, 3.78 um), and the tree builder's result moved by 0.55 mW. That is the size of
this layout-to-layout spread, which power-04 also saw, so no single step's gain is known better than
that. The two changes kept are those that take power off the free-running side whatever tree comes
out:

- After the tree, the buffers in front of each clock gate move behind it (``flow/scripts/post_cts.tcl``),
  so that the gate stands at the root of its branch and the delay runs only while the branch is open.
  The delay to the registers stays. Gates in front of an SRAM's clock pin keep their place, which sets
  the macro's lead. On the last layout this moved 7 gates ahead of 12 buffers in each partition and 4
  ahead of 10 in the top.
- Thirteen registers of the register block, the request sequence and the run and membership state,
  loaded their own value in almost every cycle of the idle run, each group behind a chain of the tree.
  They now sit behind a gate that opens only while a request is up or under way, or while run, member
  or a copy of either differs.

Result
------

Release 1.6's layouts (commit 65b8af9), in the release run release-1.6 (``make check-idle-power`` and
``make check-idle-power-160``):

.. list-table::
   :header-rows: 1

   * - Corner
     - 133 MHz, idle / workload, mW
     - Ratio
     - 160 MHz, idle / workload, mW
     - Ratio
   * - Slow
     - 6.631 / 58.401
     - 11.4%
     - 7.979 / 69.998
     - 11.4%
   * - Typical
     - 7.915 / 71.675
     - 11.0%
     - 9.532 / 85.992
     - 11.1%
   * - Fast
     - 9.482 / 85.829
     - 11.0%
     - 11.411 / 102.956
     - 11.1%

The split at the typical corner on release 1.6's layouts, against release 1.5's (mW, the four
partitions and the top; the register branches now include the register block's control branch):

.. list-table::
   :header-rows: 1

   * - Part
     - Idle, 1.5
     - Idle, 1.6
     - Workload, 1.6
   * - Free-running trees and gate cells
     - 2.679
     - 2.356
     - 2.422
   * - Free-running registers
     - 3.793
     - 3.476
     - 3.509
   * - Register branches, trees included
     - 0.222
     - 0.296
     - 0.053
   * - Read registers' branches
     - 0.120
     - 0.120
     - 1.673
   * - Other gated branches
     - 0.219
     - 0.225
     - 61.388
   * - Logic
     - 1.535
     - 1.444
     - 2.628
   * - All standard cells
     - 8.568
     - 7.917
     - 71.673

The 13 registers that stopped take 0.32 mW off the free-running registers, and the free-running
trees are 0.32 mW lower. The control branch that now holds the 13 registers costs 0.07 mW while idle.

The check refused its bad input (the workload's activity given as idle) with 100.0% at every corner, at
both grades.

Not run or not checked
----------------------

- Each step is one placement; the spread between placements is about 0.5 mW at the slow corner.
- A check run right after a layout change of the partition found the top's placement stamp changed and
  rebuilt the top, after it had written the netlists from the old databases, so it read the new
  parasitics against an old netlist, with 4,188 drivers unannotated in place of 2,190. The check's guard
  compares the corners with each other, and all corners were equally off, so it passed. Those runs were
  discarded and run again, and the netlists now wait for their level's final stage (commit 206563d).
  The top was rebuilt because ``make layout`` had routed it with a stale copy of the partition's
  abstract, which the next make call remade (signoff-12, commit 0a36080). The idle power figures of the
  steps above come from the runs after the rebuild, whose layouts had the right abstract.
- Only the 133 MHz runs are in the steps. The final layout's 160 MHz figures are in the result.
