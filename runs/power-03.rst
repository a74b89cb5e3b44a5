power-03: the idle power ratio at three corners on release 1.0
==============================================================

Release 1.0 read the idle power ratio at the typical corner only, 13.9% (11.336 / 81.524 mW). The next
release aims at 12% or less at every corner, so ``make check-idle-power`` now reads the same two activity
files (the idle and workload runs on the final netlists, seed 1, 12 to 172 us) at the slow, typical and
fast corners. The typical corner keeps the flow's extraction of both levels and the typical Liberty,
exactly as released, so that the figures of release 1.0 and of the next release compare. The slow and
fast corners take the Liberty of their corner, cells and SRAMs, and sign-off's extraction of that corner,
as the hand-off's run of the parasitics check alone writes it. Sign-off's typical extraction is also read
and printed for information, and is not held to the limit.

The run used the copies of release 1.0's final databases and of the hand-off's extraction of those
layouts, at commit e55c61a, with ``SIMCHECKS=build/power-03``, ``SIM_THREADS=4`` and the check's input
variables pointing at the copies:

.. code-block:: text

   make check-idle-power check-idle-power-bad SIMCHECKS=build/power-03 SIM_THREADS=4 \
     FINAL_lane=COPY/lane FINAL_top=COPY/top \
     POWER_PARASITICS_lane=COPY/extraction/ttp_lane/parasitics \
     POWER_PARASITICS_top=COPY/extraction/ttp_top/parasitics
   make idle-power-split SPLIT_CORNER=typ (and slow, fast) with the same variables
   make register-gate-count SIMCHECKS=build/power-03

``make -n`` showed no step of synthesis, layout or extraction before the runs. The netlists were
written afresh from the copies' final databases, and both runs annotated all 388,561 pins of their
activity files at every corner. The copy's own folder of simulation checks was not used, because its
netlists belong to an earlier layout. They hold 386,638 pins, and their reports give 14.3% (11.631 /
81.455 mW), the figures of signoff-03's layouts in power-02.

Results
-------

Power is the standard cells' (sequential, combinational and clock) in mW. The last column is the idle
power that 12% of the same workload figure would allow.

===========  ==================  ======================  ========  ======  =====  ===========
Corner       Liberty             Parasitics              Workload    Idle  Ratio  Idle at 12%
===========  ==================  ======================  ========  ======  =====  ===========
slow         slow_1p08V_125C     sign-off, slow          66.005     9.334  14.1%        7.921
typ          typ_1p20V_25C       flow (as release 1.0)   81.524    11.336  13.9%        9.783
fast         fast_1p32V_m40C     sign-off, fast          97.221    13.572  14.0%       11.667
typ-signoff  typ_1p20V_25C       sign-off, typical       81.095    11.262  13.9%            -
===========  ==================  ======================  ========  ======  =====  ===========

The typical figures equal release 1.0's to the last digit. Every corner passes the specification's 15%,
and every corner misses the 12% aim by 1.4 to 1.9 mW of idle power. The SRAM macros take 24.74, 29.48
and 37.69 mW in the idle run and are not in the ratio.

.. code-block:: text

   corner       run          sequential  combinational      clock      cells     macros  (mW)
   slow         workload         44.125          2.325     19.556     66.005     24.757
   slow         idle              3.912          1.347      4.074      9.334     24.735
   typ          workload         54.187          2.834     24.503     81.524     29.505
   typ          idle              4.670          1.607      5.059     11.336     29.481
   fast         workload         64.527          3.429     29.264     97.221     37.714
   fast         idle              5.583          1.937      6.053     13.572     37.685
   typ-signoff  workload         54.174          2.803     24.117     81.095     29.505
   typ-signoff  idle              4.667          1.593      5.002     11.262     29.481
   drivers without parasitics: 716, partly: 254 (typ)
   idle_ratio_pct slow 14.1
   idle_ratio_pct typ 13.9
   idle_ratio_pct fast 14.0
   info idle_ratio_pct typ-signoff 13.9 (not held to the limit)

The slow corner reads 0.2 points above the typical one. Leakage is under 0.1 mW at every corner. From
sign-off's typical extraction to the slow corner, the idle run's switching power falls to 0.83 of its
figure and the workload's to 0.81, and switching is a larger share of the idle run (30% at the typical
corner) than of the workload (23%). Sign-off's slow extraction has 12% more wire capacitance than its
typical one (160.9 against 143.7 pF in the partition).

Where the idle power sits
-------------------------

``make idle-power-split`` ran at each corner, and at each one its sums matched the check's report. The
parts are those of power-02. Power is in mW.

======================================  ======  ======  ======  ========  ========  ========
Part                                      Idle    Idle    Idle  Workload  Workload  Workload
                                          slow     typ    fast      slow       typ      fast
======================================  ======  ======  ======  ========  ========  ========
Free-running trees and gate cells        3.824   4.750   5.682     3.877     4.815     5.764
Free-running registers (612)             3.166   3.803   4.541     3.165     3.803     4.539
Register gate branches, trees included   0.691   0.845   1.009     0.130     0.155     0.186
Other gated branches                     0.306   0.330   0.403    56.509    69.918    83.303
Logic                                    1.347   1.607   1.937     2.325     2.834     3.429
All standard cells                       9.334  11.336  13.572    66.006    81.523    97.222
======================================  ======  ======  ======  ========  ========  ========

Against power-02 (signoff-04's layouts), the typical idle run fell from 11.584 to 11.336 mW, nearly all
of it in the free-running trees (5.04 to 4.75 mW). The main rows of the typical split by clock branch
follow. Partition rows are the four partitions summed, with the cells of one partition.

=====  ===================  ==================  =====  =====  ========
Level  Branch               Part                Cells   Idle  Workload
=====  ===================  ==================  =====  =====  ========
lane   ``lane_clk``         registers              66  1.766     1.766
lane   ``core_clk``         registers              66  1.542     1.547
lane   ``core_clk``         tree to registers      24  1.120     1.120
lane   ``lane_clk``         tree to registers      24  1.039     1.039
lane   logic                buffers, inverters   5012  0.808     1.095
lane   ``core_clk``         tree to both           21  0.642     0.642
lane   ``core_clk``         tree to others         18  0.515     0.515
top    ``core_clk``         registers              84  0.496     0.490
top    ``core_clk``         tree to registers      45  0.459     0.459
top    logic                buffers, inverters   6642  0.456     0.461
lane   ``u_register_gate``  registers             243  0.369     0.044
lane   ``lane_clk``         tree to both            7  0.351     0.351
lane   logic                other cells         14574  0.317     1.197
top    ``core_clk``         tree to both           24  0.284     0.284
top    ``core_clk``         tree to others         21  0.267     0.267
top    ``u_register_gate``  registers             242  0.243     0.066
top    ``u_register_gate``  tree to registers      39  0.122     0.034
lane   ``u_core_gate``      registers            1631  0.117    35.899
lane   ``u_register_gate``  tree to registers      40  0.111     0.010
=====  ===================  ==================  =====  =====  ========

By unit, the partitions' ``u_capture`` (2.986 mW), ``u_buffer`` (2.157 mW), their clock trees over
several units (1.899 mW) and ``u_regs`` (0.743 mW) lead, and at the top ``u_step`` (0.723 mW), the
clock tree over several units (0.540 mW) and ``u_regs`` (0.438 mW).

The register gates
------------------

Both register gates open more often in the idle run because the idle test makes more register
accesses, and every opening comes from an access or, in the workload, a frame-end commit. We counted the
edges that each gate lets through in RTL runs of the same tests, seed and window with ``make
register-gate-count``. It binds a counter to each partition and to the top, and leaves the testbench as
it is. The gate-level activity agrees. The time high of each gate's enable net in the check's SAIF,
divided by the 7.518 ns period, gives exactly the same counts. The window holds 21,282 core cycles.

========  =========  ==========================================================  ==========  ============
Run       Level      Accesses and commits in the window                          Open edges  mW (typ)
========  =========  ==========================================================  ==========  ============
idle      lane 0     256 template writes, 256 template reads, 16 register reads  1,568       0.147
idle      lanes 1-3  192 template writes, 192 template reads, 12 register reads  1,176 each  0.111 each
idle      top        1,742 accesses (1,664 template, 52 lane register, 26 top)   3,484       0.364
workload  lanes 0-3  36 register reads in lane 0, 40 in the others, 39 commits   111, 119    0.054 in all
workload  top        490 accesses (156 lane register, 334 top), all reads        980         0.100
========  =========  ==========================================================  ==========  ============

Each term of the enable covers one edge of an access, and no edge had two terms at once. In a
partition, a template write opens the gate for three edges (``request_start``, ``take`` and the edge
with ``op == OP_TEMPLATE_WRITE``), a template read for three (``request_start``, ``take`` and
``fetch_template``) and a register read for two (``request_start`` and ``take``). The workload adds one
``commit`` edge a frame. At the top every access opens two edges, ``request_take`` and then
``top_access`` or ``lane_acked``. The terms ``restart``, ``fetch_history``, ``status_event`` and the core
reset opened no edge in either window.

The idle test writes 64 template words into one lane and reads them back in each of its iterations,
besides four lane register reads, a ``STATUS`` read and a ``FRAME_NUMBER`` read. Thirteen iterations
fall in the window, four of them on lane 0 and three on each other lane. This is why lane 0's register
branch costs 0.147 mW against 0.111 mW, as power-02 saw. The workload reads four lane registers of one
lane a frame, ``LOCAL_TIME_LO`` once a frame and ``FRAME_NUMBER`` back to back across each frame step,
and it writes nothing in the window.

The branches hold 243 registers in each partition (the request fields 42, read data 32, ``HIST_DATA_HI``
32, settings 56, the averaging state 47, status and the lost-word count 22, and the elastic buffer's
lost-word registers 12) and 242 at the top (the request fields 45, read data 32 and the control
registers 165). Each open edge clocks all of them. The counter also counted the bits that change at
each open edge.

========  =====  ==================  ==========  ==============  ============================================
Run       Level  Access              Open edges  Without change  Bits changed, per access (most at one edge)
========  =====  ==================  ==========  ==============  ============================================
idle      lane   template write           2,496           1,664  17.9 request (30), at ``request_start`` only
idle      lane   template read            2,496             832  2.2 request and 16.0 read data (27)
idle      lane   register read              104              26  2.9 request and 4.9 read data (21)
idle      top    template write           1,664             820  17.9 request (30), read data 12 times
idle      top    template read            1,664               0  2.2 request and 16.0 read data (27)
idle      top    lane register read         104              26  2.0 request and 2.2 read data (6)
idle      top    top read                    52               0  6.8 request and 8.9 read data (20)
workload  lane   register read              312               0  1.6 request and 4.1 read data (7)
workload  lane   commit                     156               0  2.2 averaging state (8)
workload  top    lane register read         312               0  2.5 request and 4.0 read data (7)
workload  top    top read                   668             474  0.9 request and 2.9 read data (15)
========  =====  ==================  ==========  ==============  ============================================

At most 30 of a branch's registers change at any open edge. In the idle run, 2,522 of the partitions'
5,096 open edges and 846 of the top's 3,484 change no register at all. The ``take`` edge of a template
access loads nothing on the branch, and neither does the answer of a template write, which writes a
zero that the read data register held already throughout this test. The settings, ``HIST_DATA_HI``,
the lost-word registers and the top's control registers did not change in either window, and the
status changed once (lane 3, at a commit in the workload).

A finer split of each branch is therefore worth judging. With the request fields behind a gate of their
own that opens at the request's first edge, the read data behind one that opens when an answer is
loaded, and the rest behind a third, the idle run would clock 127,000 register edges in the partitions
instead of 1,238,000 and 134,000 at the top instead of 843,000. If the branches' register power scaled
with those counts, the idle run would lose about 0.54 mW at the typical corner (0.33 mW in the
partitions and 0.20 mW at the top), before any change in their trees (0.23 mW). That would bring the
typical ratio to about 13.3%. The other 1.0 mW that 12% asks for must come from elsewhere, and the
free-running trees (4.75 mW) are the largest item. This is an estimate from the counts and was not laid
out or measured.

The check
---------

The four power sessions run side by side on 4 threads each, from the same netlists and SAIF files. The
ratio script prints each corner's figures and one ``idle_ratio_pct`` line per corner, fails with status
1 when a corner is over 15%, and with status 2 when a corner's report is missing or can't be parsed,
when a run annotated fewer pins than its activity file holds, or when a corner's parasitics leave other
drivers without parasitics than the typical corner's. The 716 drivers without parasitics are all in the
partitions, 179 in each: the 140 output buffers, whose nets go on at the top, and 39 output pins of the
buffer SRAM.

.. list-table::
   :header-rows: 1

   * - Target, on these inputs
     - Result
     - Time
   * - ``check-idle-power`` from an empty build folder
     - pass, 14.1%, 13.9% and 14.0%
     - 1 min 31 s (netlists about 1 s, the two runs 22 and 16 s, the four sessions 52 s)
   * - ``check-idle-power-bad``
     - refused, 100.0% at every corner
     - 49 s
   * - ``idle-power-split`` at each corner, three side by side
     - pass, sums equal to the check's
     - 64 s each
   * - ``idle-power-split-bad`` at the typical corner
     - refused a clock pin on a NAND and the runs swapped
     - 7 s
   * - ``register-gate-count``
     - the counts above
     - 2 s

Under a heavier load from other runs, the first ``check-idle-power`` took 2 min 7 s. Each check was
seen to fail on a bad input:

- With the fast corner's partition SPEF taken from a later layout of the partition, the check failed
  with status 2 (``fast: 6460 drivers without parasitics and 21294 partly, against 716 and 254 at
  typ``). Without that rule it would have printed 13.7% for that corner.
- Copies of the reports with an idle report removed, an annotation count changed, a group taken out of
  the JSON or the sign-off typical session left out each gave status 2, and a limit of 14% gave status
  1 at the slow corner alone.
- A folder of sign-off SPEF files that does not exist stops make before any session.
- ``register-gate-count`` failed with ``POWER_TO_NS=900000``, where the runs end before the window does.
  A copy of its counter that listed the free-running ``req`` in place of ``write``, run by hand on the
  idle test, reported 1,716 edges at which a register changed with the gate closed, which the target
  refuses.

Not run or not checked
----------------------

- The default inputs, where the check takes sign-off's SPEF files through the hand-off's parasitics
  targets on this checkout's layouts, were seen with ``make -n`` only.
- Other seeds, and ``idle-power-split-bad`` at the slow and fast corners.
- The finer split of the register branches is an estimate. No RTL was changed.
- The SRAM macros' power is not split.
