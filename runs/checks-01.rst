checks-01: own checks of the routed hierarchy
=============================================

The layouts of lane-04 and top-05 were checked for what sign-off does not judge across the levels:
timing of the whole hierarchy flat, the clock trees from the top's pins to every register and SRAM,
the Gray pointer buses, and the TopMetal2 spacing. ``make own-checks`` ran at commit e5231fd on 4
threads, with the top's constraints of that commit (``CHECK_SDC_DIR`` pointed at a copy of them, since
the working copy of ``ttp_top.func.sdc`` was being edited at the time). The netlists and parasitics of
both levels came from the whole sign-off runs of ``ttp_lane`` and ``ttp_top`` (``build/signoff``), which
extract each corner on its own. The flat design holds about 112,000 instances, and each session of the
router's timer loaded and checked it in 5 to 8 s. The whole target took about a minute.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Main figures (checks-01)
   * - ``check-flat-timing``
     - fails
     - setup WNS +0.554 ns (func, slow), hold WNS -2.481 ns on 56 crossing endpoints, every other hold
       path +0.038 ns or more
   * - ``check-clock-tree``
     - passes
     - ``core_clk`` 3.303 ns insertion and 0.225 ns skew at slow, lane clocks 0.480 and 0.158 ns
   * - ``check-gray-buses``
     - passes
     - worst delay 0.863 ns, worst spread 0.487 ns (slow) and 0.203 ns (fast)
   * - ``check-tm2-spacing``
     - passes
     - 61 TopMetal2 straps of 4.00 um, none wider than 5 um, no faults

Flat timing
-----------

The flat timing fails on hold in every mode and corner, on the same 56 endpoints: the first stages of
the write pointer, drop count and live flag synchronizers of each partition, 14 per lane clock.

::

   FAIL  hold slack: worst -2.481 ns at u_lane3/u_buffer.u_live_sync.meta$_DFF_PN0_/D, 56 of 29403 endpoints failing, total -134.584 ns
         lane_clk0 to core_clk: 14 endpoints failing, worst -2.460 ns at u_lane0/u_buffer.u_live_sync.meta$_DFF_PN0_/D

These are the crossings from ``lane_clkN`` to ``core_clk``, which lie inside the partition. The
partition's constraints bound them at 6 ns and take hold off them, as for every crossing. The top's
constraints were written for the partitions' timing views, where these paths do not exist, so they
carry no exception from a lane clock to ``core_clk``, and timed flat these paths are checked as
synchronous between unrelated clocks. The fix belongs in the top's constraints (the same bound and
hold exception from each ``lane_clkN`` to ``core_clk``, in both modes), not in the layout. The check
stays failing until then. The delays of these paths are measured by ``check-gray-buses`` below.

Everything else meets timing flat. The worst setup path is the same as at sign-off of the top
(``reg_req`` to ``u_regs.request_wdata[18]``), and the worst hold path within one clock is the
``steer_word[24]`` output at the fast corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS within a clock
     - Hold WNS, lane clock to ``core_clk``
   * - func, slow
     - +0.554 ns
     - +0.209 ns
     - -2.481 ns
   * - func, fast
     - +0.513 ns
     - +0.038 ns
     - -1.056 ns
   * - shift, slow
     - +26.436 ns
     - +0.209 ns
     - -2.481 ns
   * - shift, fast
     - +28.375 ns
     - +0.038 ns
     - -1.056 ns

The two boundary paths that each level timed only to its own budget meet timing end to end. One step
register (``u_step.adv_step``) drives ``adv_step`` of all four partitions. The worst slack of each,
over the four partitions, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, fast
   * - ``adv_ready`` into the step register
     - +4.052 ns (``u_lane2``)
     - +0.695 ns (``u_lane1``)
   * - ``adv_ready`` into the top, any endpoint
     - +1.586 ns (``u_lane2``, to ``u_step.g_lane[0].nonzero``)
     - +0.603 ns (``u_lane0``, to ``credit_seen``)
   * - ``adv_step`` into the SRAM read port
     - +2.746 ns (``u_lane3``, ``B_MEN``)
     - +0.463 ns (``u_lane0``, ``B_REN``)
   * - ``adv_step`` into the read pointer logic
     - +2.349 ns (``u_lane3``, ``read_gray[3]``)
     - +0.640 ns (``u_lane0``, ``step_d1``)

The partitions farther from the step register (``u_lane2`` and ``u_lane3``) have 1.1 to 1.3 ns less
setup slack on ``adv_step`` than ``u_lane0`` and ``u_lane1``.

Clock trees
-----------

The arrival of each sink is taken midway between its early and late arrival, so the 5% derates are
left out of insertion and skew. ``core_clk`` reaches 10,954 sinks: 2,990 registers of the top, and in
each partition 1,988 registers and 3 SRAM clock pins. Each lane clock reaches 80 sinks in its own
partition, the elastic buffer's write port among them.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (limit)
     - Skew (limit)
     - Extremes
   * - ``core_clk``, slow
     - 3.303 ns (5.1)
     - 0.225 ns (0.6)
     - ``u_lane1/u_buffer_sram`` ``B_CLK`` at 3.078 ns, ``u_lane3/u_history_update.old_record[6]`` at 3.303 ns
   * - ``core_clk``, fast
     - 1.409 ns (5.1)
     - 0.147 ns (0.6)
     - ``u_remote.entry[0][24]`` at 1.261 ns, ``u_lane3/u_history_update.old_record[6]`` at 1.409 ns
   * - ``lane_clk0`` to ``lane_clk3``, slow
     - 0.480 ns (4.6)
     - 0.158 ns (0.5)
     - the buffer's ``A_CLK`` at 0.322 ns, ``capture_word[7]`` at 0.480 ns
   * - ``lane_clk0`` to ``lane_clk3``, fast
     - 0.207 ns (4.6)
     - 0.073 ns (0.5)
     - the buffer's ``A_CLK`` at 0.134 ns, ``capture_word[21]`` at 0.207 ns

At the slow corner the top's own registers stand at 3.123 to 3.283 ns and each partition's at 3.078 to
3.303 ns.

Gray buses
----------

The check found the buses from the synchronizers' first stages whose data comes from the other clock.
Each partition has three: the 9-bit write pointer and the 4-bit drop count into ``core_clk``, and the
9-bit read pointer into its lane clock. The drop count is a Gray bus as well, so the 12 buses of the
four partitions were all checked. Every bit comes from one register through buffers alone. The delay
runs from the launching register's clock pin to the first stage and includes its setup time, as the
6 ns bound does. The spread takes each bit's arrival against the capture edge at its first stage, late
data against the early clock and early data against the late one, so it is a bound that includes the
derates on both clock trees.

.. list-table::
   :header-rows: 1

   * - Bus, in each partition
     - Worst delay, slow / fast
     - Worst spread, slow / fast
   * - ``u_buffer.g_write_sync`` (write pointer)
     - 0.855 / 0.337 ns
     - 0.487 / 0.203 ns
   * - ``u_buffer.g_drop_sync`` (drop count)
     - 0.765 / 0.302 ns
     - 0.452 / 0.184 ns
   * - ``u_capture.g_read_sync`` (read pointer)
     - 0.863 / 0.334 ns
     - 0.481 / 0.197 ns

The four partitions differ by 2 ps at most. The limits are 6.0 ns for the delay and 1.0 ns for the
spread. The late arrivals alone differ by at most 0.07 ns between the bits of a bus at the slow corner,
and most of the spread's bound is the derate on the 3 ns ``core_clk`` tree.

TopMetal2 spacing
-----------------

The top's GDS holds 61 TopMetal2 lines, the horizontal straps of its grid, each 4.00 um wide with its
supply pin shape on it. The grid has no ring. No line is wider than 5 um, so the kit's TM2.bR (5 um
apart where one line is wider than 5 um and the two run side by side for more than 50 um) holds
everywhere. The partition's GDS has no TopMetal2. The layer (134/0 drawing, 134/2 pin) and the rule's
values are read from the kit's layer properties and rule table.

Clock-pin slew
--------------

None of the four constraint files sets ``set_max_transition``, with or without ``-clock_path``, so no
script of our own for clock-pin slew was written. Sign-off's clocks check holds the slew at every clock
pin to 150 ps at the typical corner.

Bad inputs
----------

Each ``-bad`` target passed, which means the check refused its damaged input.

.. list-table::
   :header-rows: 1

   * - Target
     - Damaged input
     - Refusal
   * - ``check-flat-timing-bad``
     - the top's net from the step buffer to ``u_lane0`` and ``u_lane1`` at 30 times its capacitance
     - setup -10.645 ns, ``adv_step`` into the read pointer logic of ``u_lane1`` at -7.351 ns
   * - ``check-clock-tree-bad``
     - one ``core_clk`` leaf net of every partition at 100 times its capacitance
     - ``core_clk`` skew 1.224 ns
   * - ``check-gray-buses-bad``
     - bit 3 of the write pointer at 30 times, bit 5 of the read pointer at 300 times
     - write pointer spread 1.562 ns (its delay 2.196 ns still passes), read pointer delay 14.162 ns
   * - ``check-tm2-spacing-bad``
     - seven pairs of lines on the rule's edges (tests/cases/tm2_bad)
     - exactly the two pairs 4 um apart with a wide line and a 100 um run
   * - all three timing targets
     - a partition SPEF that does not exist
     - stopped with status 2
   * - ``check-tm2-spacing-bad``
     - a text file given as the GDS
     - stopped with status 2

Not checked
-----------

- The typical corner, in all three timing checks, and the shift mode in the clock tree and Gray bus
  checks.
- The flat timing with the exception from the lane clocks to ``core_clk`` in the top's constraints,
  which do not have it yet.
- The sign-off of ``ttp_top`` itself, which was still running when these figures were taken from its
  parasitics.
