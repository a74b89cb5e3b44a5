checks-02: scan shift, unknown outputs and idle power on the routed block
==========================================================================

The three simulation checks of ``flow/simchecks.mk`` ran for the first time at commit cc0e696, on the
layouts of lane-04 and top-05 (RTL of commit d6cfc45, bench of commit 896f43f). The netlists were
written with every cell from the final databases of both levels, so that they match the extracted
parasitics. Each target was run as ``make -f Makefile -f flow/simchecks.mk TARGET``, since the Makefile
did not include the file yet, on 4 threads. Scan shift and unknown outputs passed. The idle power ratio
is 28.7% against the specification's 15%, so ``check-idle-power`` fails, and stays failing until the
design changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Result
     - Wall time
   * - ``check-scan``
     - Final netlists of the partition, and of the top with its four partitions
     - Passed: all 17 chains give back their patterns after exactly their stitched length
     - 2.9 s, with both netlists written
   * - ``check-x``
     - RTL, synthesized netlists, final netlists
     - Passed on all three: no unknown output in 2,639 core cycles after the resets
     - 2.7 s
   * - ``check-idle-power``
     - Final netlists with both levels' SPEF, typical corner
     - Failed: ``idle_ratio_pct 28.7`` against 15
     - 94 s

Each check was also seen to refuse a damaged input, and to fail when a netlist, the SPEF or the
simulator was missing.

.. list-table::
   :header-rows: 1

   * - Target
     - Damaged input
     - Outcome
     - Wall time
   * - ``check-scan-bad``
     - Partition netlist with the first scan flop's ``SCD`` tied low, and a copy with the ``SCD`` pins of
       ``present_delay[0]`` and the flop before it on chain 1 swapped
     - Refused both: the walking one never left chain 1, and chain 1 gave its patterns back after 993
       cycles against 994
     - 2.0 s
   * - ``check-x-bad``
     - RTL copy whose remote queue count (``ttp_top_remote``) has lost its reset
     - Refused: ``rmt_ready`` unknown from 142.8 ns on, in 2,637 of 2,639 cycles
     - 0.2 s
   * - ``check-idle-power-bad``
     - The workload's activity given for the idle run too
     - Refused with ``idle_ratio_pct 100.0``
     - 44 s

Scan shift
----------

The testbench drives the 40 ns test clock into every clock pin with ``scan_en`` and ``test_mode`` high
and the resets held high. Each chain gets 2,048 zeros, a walking one in 2,047 more zeros, 2,048
alternating bits and 2,048 pseudo-random bits, 8,192 cycles in all, so every chain is flushed before the
patterns arrive. The walking one gives each chain's length, and every bit after the flush must then come
out exactly that many cycles after it went in. The lengths must equal those that the stitching reported,
and these must add up to the netlist's scan flops (2,067 in the partition, 2,990 of the top's own). The
top's chains 0 to 11 run through the partitions.

.. code-block:: text

   SCAN chain 0 length 994 expected 994 mismatches 0
   SCAN chain 2 length 79 expected 79 mismatches 0
   SCAN chain 11 length 79 expected 79 mismatches 0
   SCAN chain 12 length 1495 expected 1495 mismatches 0
   SCAN chain 13 length 1495 expected 1495 mismatches 0
   SCAN PASS

Unknown outputs after reset
---------------------------

Every register starts unknown. ``core_rst_n`` is low for exactly 16 core cycles and each ``lane_rst_nN``
for 8 of its lane cycles, both from 1 ns. The testbench then enables the four lanes, writes and reads
back their templates and settings, aligns them, sets ``run``, sends remote records and reads the top's
and lanes' registers, and clears ``run`` near the end. Lane words come every lane cycle with a pulse
that matches the template. In the middle of every core cycle ``reg_ack``, ``rmt_ready``,
``steer_valid``, ``scan_out`` and ``steer_word`` must be known, ``steer_word`` must be zero until the
first ``steer_valid``, and ``reg_rdata`` must be known with ``reg_ack``. During the core reset
``reg_ack`` and ``rmt_ready`` must be low. All three designs gave the same run:

.. code-block:: text

   XCHECK cycles 2639 accesses 432 records 8 steering words 3 errors 0
   XCHECK PASS

Idle power
----------

The bench's ``+test=idle`` and ``+test=workload`` (seed 1) ran on the final netlists with the kit's
cell models, and each wrote a SAIF of ``ttp_tb.dut`` from 12 to 172 us of simulated time, 160 us in both.
The workload sets ``run`` at 9.5 us and stops after 187 us, so its window holds only the running part.
Neither run printed a mismatch up to the window's end, where it was stopped. The simulator's SAIF holds
nets, and OpenROAD reads activity onto pins, so ``scripts/saif_pins.py`` copies each net's record onto
the standard-cell pins on it. OpenROAD read both levels' netlists with the partitions kept as
instances, the top's SPEF and the partition's SPEF for each ``u_laneN``, and the typical libraries.
All 385,063 standard-cell pins were annotated in both runs. The 3,986 pins left are the SRAMs' and the
top's ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Sequential (mW)
     - Combinational (mW)
     - Clock (mW)
     - Standard cells (mW)
     - SRAMs, not counted (mW)
   * - ``workload``
     - 62.61
     - 2.49
     - 27.01
     - 92.11
     - 29.51
   * - ``idle``
     - 15.66
     - 1.42
     - 9.34
     - 26.42
     - 29.50

.. code-block:: text

   idle_ratio_pct 28.7
   the idle run's standard-cell power is over 15% of the workload's

The root gates close. In the idle window the top's gate passed no edge and each lane's core gate 39,
against 21,282 in the workload's. Sequential power follows the clock pins that still toggle, 2,563 of
the 11,271 (23%), and the clock group keeps the trees above the root gates, the free-running branches
and the lane clocks.

.. list-table::
   :header-rows: 1

   * - Clocked while idle
     - Flops and clock-gate pins
   * - Each lane's register block (``u_regs``)
     - 258
   * - Each lane's elastic buffer, capture, and the rest
     - 99, 80 and 18
   * - The top's remote queue, registers, step and control
     - 308, 248, 153 and 31
   * - The top's reset synchronizer and root gate
     - 3
   * - All
     - 2,563

The register blocks alone hold 1,280 of them: the settings of the lanes and the top are flops on the
free-running branch, clocked every cycle whether or not they are written. Gating them, and the remote
queue's entries, on their write enables would take most of them off the clock. That is a change to the
RTL, which this record leaves to its owners.

Not run or not checked
----------------------

- Power at the slow and fast corners, and with glitches: the netlist simulation has no delays.
- Other seeds of the bench, and activity on the SRAMs' pins, whose power is not part of the ratio.
- Scan capture, and scan shift on the placed or synthesized netlists.
- Unknown outputs through a lane reset or a second core reset during traffic.
- The top's functional constraints in the working copy differed from commit cc0e696 by timing
  exceptions, which the power report does not read.
