mutants-07: mutant draws and an equivalence run on the partition's control clock gate
=====================================================================================

Commit 6583177 changed the partition RTL alone. The request sequence of the register block (``req``,
``op``, ``fetch_template``, ``fetch_history``, ``deliver_template``, ``deliver_history``, ``cfg_ack``,
``ack_d1``, ``ack_d2``) and the run and membership state (``run``, ``run_delayed``, ``member_delayed``)
now load on ``control_clk``, behind a new clock gate ``u_regs.u_control_gate``. Its enable
``control_load`` is open while a request is up or under way, while ``run``, ``member`` or their copies
differ, and in reset. In every other cycle each of these registers would load the value it holds, so
the ports should behave as at 7d6f5b2 cycle for cycle. Synthesis puts 13 flip-flops on the gated clock
(``op`` has two bits). The testbench is release 1.5's, unchanged.

Sign-off's mutant check ran on HEAD (0ef0fb4, whose RTL is that of 6583177) as ``signoff run
signoff/CONFIG.toml --only mutants --seed N -j 3 --out build/NAME``, with seeds 2 and 3 for ``ttp_lane``
and ``ttp_lane_160`` and seed 2 for ``ttp_top`` and ``ttp_top_160``. The runs went two at a time, each in
its own output folder. A lane run took 353 to 406 s and a top run 528 and 545 s. Every run passed both
bars (26 of 30 over all modules, 14 of 20 in control logic). The standard draws run within the whole
sign-off run of this commit and are left to its record.

The partition bench is an extra bench of ``ttp_lane`` and ``ttp_lane_160``, which sign-off counts outside
a release only. The counts without it leave out the mutants that ``mutants.csv`` credits to one of its
runs (``ttp_lane_tb.test=NAME``), and agree with sign-off's own note of the block bench alone.

.. list-table:: Caught over all modules / in control logic
   :header-rows: 1

   * - Draw
     - mutants-06, both grades
     - 133 MHz
     - 160 MHz
     - Without the partition bench (mutants-06)
   * - ``ttp_lane``, seed 2
     - 26 / 19
     - 27 / 19
     - 27 / 19
     - 27 / 18 (26 / 18)
   * - ``ttp_lane``, seed 3
     - 29 / 17
     - 29 / 17
     - 29 / 17
     - 28 / 17 (28 / 17)
   * - ``ttp_top``, seed 2
     - 27 / 17
     - 27 / 17
     - 27 / 17
     - (no extra bench)

The lane's seed 2 draw at 133 MHz ended with these lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 396 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release

The draws are not those of mutants-06 in full, because the commit added mutation sites in the register
block, which moves part of every draw. Lane seed 2 lost three mutants there (``ack_d2`` without reset, a
survivor, and ``cfg_ack`` and ``req`` stuck at 1, both caught) and drew three others, all caught. That is
the one more caught over all modules. Lane seed 3 lost ``req`` stuck at 0 and one term of the
correlator's ``starts`` stuck at 1, both caught, and drew two others, also caught. Its ``frame_predict``
without reset, set aside in mutants-06, is now proved equivalent. The top's draw lost lane 3's ``op``
without reset and a leaf of the peak search, both caught, and a constant of the peak's lag selection,
proved equivalent. It drew two mutants in the changed logic instead, both caught, so its figures are
those of mutants-06.

Both grades give the same verdict for every mutant, and only the catching run differs (``lanereset`` at
133 MHz and ``gaps`` at 160 MHz for most of lane-s2, for example). In lane-s3 one mutant over all modules
differs between the grades (133 MHz 33, a write pointer synchronizer bit stuck at 0, against 160 MHz 14,
``sums_stage`` stuck at 0 in the update), both caught, and the numbers from 14 on are one higher at
160 MHz. Sign-off set aside and redrew two mutants over all modules and one in control logic in lane-s3,
and one over all modules in top-s2 (lane 3's history gate enable stuck at 1, as in mutants-06), at both
grades, as changing only a RAM's idle pins, unused reads or scan mode.

The partition bench is credited with the same two mutants of these draws as in mutants-06: the
underflow term's ``lane_down`` (lane-s2 98, run ``buffer``) and the access branch's ``op`` bit (lane-s3
17, 18 at 160 MHz, run ``access``).

Mutants in the changed logic
----------------------------

Six mutants fell in the logic that 6583177 changed and three in that of 7d6f5b2, and the block bench
caught every one at both grades. None of the survivors below lies in either.

.. list-table::
   :header-rows: 1

   * - Draw: number
     - Place and change
     - Caught by
   * - lane-s2: 14
     - ``ttp_lane_regs.sv`` 155, ``cfg_req`` inverted in the first term of ``control_load``
     - lanereset (133 MHz), gaps (160 MHz)
   * - top-s2: 0
     - ``ttp_lane_regs.sv`` 155, lane 3's ``control_load`` with its first five terms (``cfg_req`` to
       ``fetch_history``) stuck at 0
     - lanereset
   * - lane-s2: 95
     - ``ttp_lane_regs.sv`` 256, ``cfg_ack`` inverted
     - lanereset (133 MHz), gaps (160 MHz)
   * - lane-s3: 106
     - ``ttp_lane_regs.sv`` 256, ``ack_d1`` stuck at 1
     - workload (133 MHz), lanereset (160 MHz)
   * - top-s2: 104
     - ``ttp_lane_regs.sv`` 256, lane 2's ``ack_d1`` stuck at 1
     - lanereset
   * - lane-s3: 102
     - ``ttp_lane_regs.sv`` 283, ``template_go`` inverted as the condition that loads ``fetch_template``
     - idle (133 MHz), template (160 MHz)
   * - lane-s2: 8
     - ``ttp_lane.sv`` 386, ``template_word[2]`` inverted
     - lanereset (133 MHz), gaps (160 MHz)
   * - lane-s2: 6
     - ``ttp_lane_correlator.sv`` 261, ``template_low[5]`` stuck at 1 in the selection of ``coef_b``
     - template
   * - lane-s3: 8
     - ``ttp_lane.sv`` 397, ``record_low[21]`` stuck at 1
     - workload (133 MHz), lanereset (160 MHz)

Neither mutant of ``control_load`` is of the kind that the design review lists as O5 and S2, where an
enable only opens more often. Lane-s2 14 makes the first term ``~cfg_req``, which opens the gate in
idle cycles but closes it in the first cycle of a request, when only ``cfg_req`` is up, so ``req`` does
not load unless another term happens to open the gate. Top-s2 0 closes the gate in the same cycle. Two
more mutants fell in the multipliers that take the kept ``coef_a`` (lane-s3 21, 22 at 160 MHz, and top-s2
4), outside the changed lines, and were caught.

No draw put a mutant on the other terms of ``control_load`` (the ``deliver``, acknowledge, run and
membership terms and ``~rst_n``), on the pins of ``u_control_gate``, or on ``req``, ``op``, the
``fetch`` and ``deliver`` registers, ``ack_d2``, ``run``, ``run_delayed`` or ``member_delayed``
themselves, so these draws say nothing about them. The equivalence run below covers the gate and its
enable as a whole.

Survivors
---------

Every survivor is one of mutants-06, with the same file, statement and change. Only line numbers in
``ttp_lane_regs.sv`` below the new gate moved, by 17 (the settings gate's 435 is now 452, for example).
The reasons are in mutants-04 and in the design review's rows, and the survivors are the same at both
grades. No survivor lies in the changed logic, so no case is named for the locked bench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivors
     - Review row
   * - ``ttp_lane``, seed 2
     - 12 (history SRAM read enable), 15 (``FRAME_INDEX`` bit 10, regs 416), 23 (``next_full``, history
       352), 104 control (core branch gate's ``run_delayed``, lane 291)
     - S1, S8, S4, S2
   * - ``ttp_lane``, seed 3
     - 11 (history SRAM read enable), 96 control (settings gate, regs 452), 104 control (correlator's
       ``active``, correlator 333), 105 control (``end_seen``, history 340)
     - S1, S2, S2, S9
   * - ``ttp_top``, seed 2
     - 14 (test-mode multiplexer), 30 (``s1_last``), 34 (``old_ready``), 94, 105 and 107 control
       (``credit_seen``, ``next_full``, ``s2_negative``)
     - S7, S3, S3, S3, S4, S6

Lane-s2 104 reads ``run_delayed``, which now loads on ``control_clk``, but the mutant sits in the core
branch gate's enable in ``ttp_lane.sv``, which the commit left alone. It makes that enable 1, so the
core branch clock never stops, which is S2's case and does not depend on when ``run_delayed`` loads.
Release 1.5's ``ack_d2`` without reset (S3), a survivor of lane-s2 in mutants-06, was not drawn this
time, so its absence is no finding. Top-s2 30 and 34 have their numbers of mutants-05 again.

Equivalence
-----------

The partition's RTL at 0ef0fb4 was synthesized with the project's script and the partition's synthesis
constraints at 6.25 ns (18,864 cells, 2,050 flip-flops, 14 clock gates, 13 flip-flops on
``control_clk``). ``eq-lane-ref`` then compared that netlist with 7d6f5b2's ``rtl/``, taken out of the
repository into ``build/``, on one thread with a budget of 600 s. To see that the job can still tell
this gate apart, the same job ran by hand on a copy of the netlist whose control gate takes ``ack_d1`` as
its enable instead of ``control_load``.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Reference
     - Verdict
     - Wall time
   * - ``eq-lane-ref``
     - 0ef0fb4, synthesized
     - 7d6f5b2
     - equivalent (exit 0), the target passes
     - 15 s
   * - the same job, by hand
     - the same with the control gate enabled by ``ack_d1``
     - 7d6f5b2
     - refused with a difference (exit 1)
     - 28 s

The proof is the one that the include asks for, and it is weaker than a register-by-register one. The
checker paired no registers. It proved one way that every power-up state of the netlist acts at the
ports like some power-up state of the reference, with ``scan_en`` held at 0, the three SRAMs compared at
their pins and no search for glitches on clocks and resets, which the include turns off for its two
clocks. The gate counts as a cell on ``core_clk``. The synthesis stages that guide the search left 13
points undecided, as many as the flip-flops behind the gate, and the eight that the checker named are
among them (``cfg_ack``, ``req``, ``op``, ``run``, ``run_delayed``, ``member_delayed``, ``ack_d1`` and
``ack_d2``). The stages only guide, and the proof does not rest on them. So the run shows that this
netlist can stand in for 7d6f5b2's RTL at the ports, not that each of the 13 registers equals its
namesake at every edge, and it does not judge ``control_clk`` itself for glitches.

In the damaged copy the checker found a difference at the template SRAM's clock pin in the fourth cycle
of a trace that starts a template write, and named ``u_regs.u_control_gate`` as the cell to mend. It
also listed 46 flip-flops of the reference that reach no port and that synthesis removed.

Commands
--------

From the project's root, at 0ef0fb4::

   signoff run signoff/ttp_lane.toml --only mutants --seed 2 -j 3 --out build/m-lane-s2
   signoff run signoff/ttp_lane.toml --only mutants --seed 3 -j 3 --out build/m-lane-s3
   signoff run signoff/ttp_lane_160.toml --only mutants --seed 2 -j 3 --out build/m-lane160-s2
   signoff run signoff/ttp_lane_160.toml --only mutants --seed 3 -j 3 --out build/m-lane160-s3
   signoff run signoff/ttp_top.toml --only mutants --seed 2 -j 3 --out build/m-top-s2
   signoff run signoff/ttp_top_160.toml --only mutants --seed 2 -j 3 --out build/m-top160-s2
   git archive 7d6f5b2 rtl | tar -x -C build/ref-7d6f5b2
   make synth-lane NUM_CORES=1
   make -f tools/eq.mk eq-lane-ref SYNTH_DIR=build/lane/synth REF_DIR=build/ref-7d6f5b2/rtl NUM_CORES=1 EQ_THREADS=1 EQ_WALL_S=600

Not run
-------

The standard draws of all four configurations are left to the whole sign-off run of this commit.
``ttp_lane`` and ``ttp_lane_160`` with other seeds than 2 and 3, ``ttp_top`` and ``ttp_top_160`` with
``--seed 3``, and the draws at the period between the grades were not run. The testbench was not run
apart from the mutant check, and no gate-level run was made. The equivalence run took the synthesized
partition alone, not the placed and stitched netlist (``eq-lane``) and not the top, and its proof pairs
no registers and leaves glitches on ``control_clk`` unchecked. The damaged copy was made and checked by
hand, outside the make include. No mutant drawn here survived in the changed logic, and the parts of it
listed above got no mutant at all.
