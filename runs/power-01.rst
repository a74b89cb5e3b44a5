power-01: the idle power ratio after gating the register branches
==================================================================

checks-02 measured the idle run's standard-cell power at 28.7% of the workload's, against the
specification's 15%. The root gates of the correlators and of the fit and loop closed as planned, but
2,563 clock pins kept toggling in the idle window: the settings, request and read-data registers of
every lane and of the top, the remote queue's 256 storage bits, the word register at the correlator
input, the step's timeout counters and a few more, all on the free-running branch and clocked in every
cycle whether they changed or not. The RTL now puts each of these groups behind a clock gate that opens
only in the cycles that can load one of its registers. With both levels rebuilt by ``make layout`` and
``check-idle-power`` run on the final netlists after each step, the ratio fell to 14.3% at commit
8ad1f65, with 636 clock pins still toggling in the idle window.

Diagnosis
---------

Each step was measured with the project's check, and then split by register. A session of OpenROAD read
the check's netlists, both levels' SPEF and each run's SAIF as ``scripts/idle_power.tcl`` does, took
every instance's power, and added it up by register name, by clock net for the tree's cells, and by
whether the register's clock pin toggles in the run. Its script is kept under ``build/power-01`` and is
not part of the project. Two things that the clock pin count alone does not show came out of it:

- The word register's sample bits cost about 3 uW each in the idle run even behind their gate, because
  the elastic buffer is read at every step while stopped and the SRAM's outputs toggled their inputs.
  They are now held at zero in front of the registers while their clock is closed.
- The clock trees are the largest part of what remains. The free-running part of the lane's
  ``core_clk`` tree is balanced to the 1.7 ns latency of the gated branches, so each free-running
  register costs about 4 uW of tree on top of its own 6 uW.

Fix
---

Every gate is a ``ttp_clock_gate`` with ``scan_en`` on its test enable. The enables are registers or a
short decode of registers, except the register port's ``reg_req`` and ``rmt_valid`` at the top and
``cfg_req`` and the core reset in the lane, whose paths were checked at both corners (below). Registers
that the gated branches also write stay with their writers: ``PREDICT``, the centre, the count and
``FRAME_INDEX`` are on the lane's register branch, whose gate opens on the frame-end commit too, and the
bound of ``p`` moved onto the correlator branch, the only place that reads it.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers behind it
     - Opens on
     - Edges passed, idle / workload
   * - Lane ``u_register_gate``
     - Request fields, read data, ``HIST_DATA_HI``, settings, ``PREDICT``, centre, count,
       ``FRAME_INDEX``, status, lost-word count
     - A request starting, an access taken or answered, a restart, the frame-end commit, a status event,
       a change of the synchronized lost-word count, the core reset
     - 1,568 / 111
   * - Lane ``u_word_gate``
     - The word's 24 sample bits, the 15-stage fit-load delay
     - The core enable and its terms one cycle ahead (``ctl_run``, the delay line), a frame mark
     - 624 / 21,282
   * - Top ``u_register_gate``
     - Request holding register, read data, ``CTRL``, ``LANE_ENABLE``, ``STEP_TIMEOUT``, weights, gains,
       ``FREQ_BASE``
     - A request taken, an access answered, the core reset
     - 3,484 / 980
   * - Top ``u_queue_gate``
     - The four queue entries, the accepted, refused and flushed counts
     - A record at the port, or a record queued while running
     - 26 / 15,241
   * - Top ``u_step_gate``
     - The four timeout counters, the lane flags, ``FRAME_NUMBER``
     - A member lane without a credit, a counter to clear, a frame mark, a write of the flags or the
       frame number
     - 2,597 / 2,600

The result capture registers of the top's run control moved onto the fit and loop branch, since every
change to them needs ``run``. Three redundant binary copies of Gray pointers went away: the lane's read
pointer on ``core_clk`` and its write pointer and lost-word count on the lane clock are held in Gray
code and decoded where they count. The edges are those of lane 0 and of the top in the final layout's
windows of 21,282 core cycles. The queue gate is open for most of the workload because a record often
waits at the head of the queue for its frame.

Results
-------

Each row is the project's ``check-idle-power`` on both levels rebuilt at that commit, typical corner,
seed 1, windows of 160 us. The row of d5082b1 was measured on its RTL with a comment worded otherwise.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Workload: sequential, combinational, clock, cells (mW)
     - Idle: sequential, combinational, clock, cells (mW)
     - Ratio
   * - d6cfc45 (checks-02)
     - None
     - 62.61, 2.49, 27.01, 92.11
     - 15.66, 1.42, 9.34, 26.42
     - 28.7%
   * - d9c4aa7
     - Lane register branch and word gate
     - 57.32, 2.56, 24.79, 84.68
     - 9.20, 1.42, 6.54, 17.15
     - 20.3%
   * - d5082b1
     - Top register branch, queue gate, capture on the fit clock
     - 55.53, 2.55, 24.10, 82.17
     - 6.18, 1.40, 5.47, 13.05
     - 15.9%
   * - 65ab188
     - Step gate, lost-word count, word inputs held
     - 54.77, 2.71, 24.62, 82.10
     - 5.20, 1.48, 5.05, 11.73
     - 14.3%
   * - 5d48648
     - Read pointer in Gray code only
     - 54.54, 2.67, 24.10, 81.31
     - 5.00, 1.40, 4.39, 10.78
     - 13.3%
   * - 3d8b974
     - Register gates open in reset
     - 54.58, 2.63, 26.25, 83.46
     - 5.07, 1.38, 5.32, 11.77
     - 14.1%
   * - 8ad1f65
     - Write pointer and lost-word count in Gray code only
     - 54.20, 2.71, 24.55, 81.46
     - 4.68, 1.50, 5.45, 11.63
     - 14.3%

.. code-block:: text

   run          sequential  combinational      clock      cells     macros  (mW)
   workload         54.199          2.705     24.551     81.455     29.505
   idle              4.681          1.496      5.454     11.631     29.481
   idle_ratio_pct 14.3

The ratio moves by up to about 0.8% from one layout to the next with the clock trees alone. 3d8b974
only added the reset to two gate enables, yet the lane clock's tree came out with 31 cells per lane
instead of 15 and the ratio read 14.1% against 13.3%. At 8ad1f65 the idle run's sequential power fell
by 0.38 mW as expected, while the trees grew in the idle run's free branches and shrank in the
workload's, so the ratio read 0.2% higher.

.. list-table::
   :header-rows: 1

   * - Clock pins toggling in the idle window
     - d6cfc45
     - 8ad1f65
   * - Each lane's register block (``u_regs``)
     - 258
     - 11
   * - Each lane's elastic buffer read side (``u_buffer``)
     - 99
     - 54
   * - Each lane's capture, lane clock and ``core_released``
     - 80
     - 67
   * - Each lane's fit-load delay line
     - 15
     - 0
   * - The top's remote queue, registers, step and run control
     - 308, 248, 153 and 31
     - 4, 6, 65 and 7
   * - The top's reset synchronizer
     - 2
     - 2
   * - Clock gate cells, all levels
     - 13
     - 24
   * - All
     - 2,563
     - 636

What remains
------------

Of the idle run's 11.63 mW, the free-running parts of the clock trees take about 5.1 mW (2.3 in the
lanes' ``core_clk`` trees, 1.8 in the lane clock trees, 1.0 at the top), the capture registers on the
lane clocks 1.8 mW, the read side of the elastic buffers 1.3 mW, the step 0.4 mW, and the input buffers
and hold delay cells on the lane data 1.5 mW of combinational power. None of these can be clocked less
without changing the function. Capture must write every word while stopped, because the words in the
buffer when ``run`` is set again, up to ``DESKEW`` of them, hold the first window after the restart. The
member lanes step while stopped, so their pointers, synchronizers and credits move nearly every cycle,
and the step counts the credits and the frame marks that ``FRAME_NUMBER`` follows. The trees' share is set
by the tree builder, which balances the free-running registers to the gated branches' latency, and in
these layouts drove each leaf of 8 sinks with a ``sg13g2_buf_8`` or ``sg13g2_buf_16``.

Checks
------

All ran at commit 8ad1f65 on the layouts of the final ``make layout``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - The testbench in the simulator and in Verilator (``tools/sim.mk``)
     - 12 of 12 runs pass in each
   * - ``signoff run signoff/ttp_top.toml --only lock,design,bench,mutants``
     - Passes: lock 2 of 2, design 14 of 14, bench 19 of 19, mutants 27 of 30 caught (90%) and 19 of 20
       in control logic (95%)
   * - ``check-idle-power``
     - Passes: ``idle_ratio_pct 14.3``
   * - ``check-scan``
     - Passes: all 17 chains, the partition's now 989, 990 and 66 flops long (2,045 scan flops)
   * - ``check-x``, ``check-x-bad``
     - Passes on the RTL, the synthesized and the final netlists (2,639 cycles, no error), and the RTL
       without the queue count's reset is refused
   * - ``make eq-lane``, ``eq-lane-bad``
     - Proved equal, and the damaged copy refused
   * - ``make check-final``, ``check-floorplan``
     - 0 failed checks at both levels, routed and placed
   * - ``make ci-flow``, ``early-lane``, ``early-top``
     - 0 findings in both modes, sign-off's early groups pass at both levels
   * - ``signoff run`` of each level ``--only slack,electrical``
     - Passes: setup +0.865 ns and hold +0.064 ns in the partition, +0.694 and +0.073 ns at the top

.. list-table::
   :header-rows: 1

   * - Routed slack (flow reports)
     - Setup WNS slow / fast (ns)
     - Hold WNS slow / fast (ns)
   * - ``ttp_lane``, d6cfc45
     - +0.701 / +2.797
     - +0.171 / +0.047
   * - ``ttp_lane``, 8ad1f65
     - +0.915 / +2.735
     - +0.192 / +0.074
   * - ``ttp_top``, d6cfc45
     - +0.678 / +2.532
     - +0.287 / +0.096
   * - ``ttp_top``, 8ad1f65
     - +0.984 / +2.687
     - +0.246 / +0.068

The gates' enables met setup by 1.20 ns or more at the slow corner and hold by 0.52 ns or more at the
fast corner. The tightest are the lane's register gate (+1.20 ns, from ``cfg_req`` and the core reset),
the top's queue gate (+1.54 ns, from ``rmt_valid``) and the top's register gate (+1.64 ns, from
``reg_req``). The new gates sit 13 to 18 buffers deep in the trees, so their enables see a clock that is
late enough for these ports. The partition has 21,945 cells (314,601 um2) and the top 24,757 (387,380
um2) without fill.

Found on the way
----------------

- Sign-off's bench in Verilator starts every register at zero and gives no falling edge on the core
  reset, so the registers behind a closed gate never took their reset values. The simulator's runs
  passed throughout, but in Verilator the registers run failed from d9c4aa7 on (``TEMPLATE_LENGTH`` read
  as zero), and at 5d48648 all 12 runs failed (``STEP_TIMEOUT`` and the weights too). 3d8b974 opens both
  register gates while the reset is low. The older gates' registers reset to zero, so they pass by that
  alone.
- The scan stitching ends each chain on the flop it reaches last and prefers no flop with a reset.
  Three trial layouts ended the partition's chain 0 on ``u_history_update.slot_next``, which has no
  reset: the write pointer change on 65ab188 alone and with the read pointer change, and a first version
  of the reset change that opened all five new gates. On the first of them ``scan_out[0]`` stayed
  unknown from reset on and the bench refused the netlist runs of ``check-idle-power``, and the other
  two were not checked further. The committed layouts end every chain on a flop with a reset, but any
  change to the partition can draw this again.
  ``flow/scripts/scan_stitch.tcl`` should end a chain on a flop with a reset, as it already keeps
  synchronizer first stages off the end.
- Two of the three mutants that survived sit in the new enables: a bit of the lost-word compare
  inverted, and a bit of the word gate's delay-line term stuck at zero. A gate that opens more often
  changes no output, and one that closes early only while stopped delays a fit load that the top does
  not use, so such mutants lower the catch rate that sign-off asks for (85%).

Not run or not checked
----------------------

- Other seeds of the power check, and power at the slow and fast corners.
- The layout's variance was seen across these seven layouts only. The flow has no seed for placement or
  the tree, so it was not measured on one netlist.
- The older gates (``u_core_gate``, ``u_template_gate``, ``u_history_gate``, ``u_fit_clock_gate``) still
  rely on reset values of zero in a simulator that starts at zero.
- ``check-scan-bad``, ``check-idle-power-bad``, the own checks of ``flow/checks.mk`` and sign-off's
  groups other than those above (DRC, LVS, power, IR, the layout groups and more) were not run on these
  layouts.
