lanetb-01: a partition bench for the two reset mutants
======================================================

Two mutants of the partition's draw survived every run of the block bench: ``u_regs.deliver_template``
and ``u_regs.deliver_history`` without reset (``rtl/ttp_lane_regs.sv`` line 239, numbers 29 and 93).
Each register holds for one cycle the news that an SRAM read has landed, and it is cleared in the next
cycle anyway. The top's reset synchronizer holds the partition's ``core_rst_n`` low over at least two
core clock edges, so no bench at the top's pins can leave either one set. At the partition's own ports a
reset pulse between two edges can, and the mutant then acknowledges a read that the reset has dropped.

We wrote a bench of ``ttp_lane`` alone (``tests/ttp_lane_tb.sv``, commit ec62532), added to the
specification what its ports do after such a pulse (section Partition boundary, subsection Core reset
pulses within one cycle, commit e44b067), and listed the bench as an extra bench of both partition
configurations (commit 2306f11). No RTL was changed.

The bench
---------

The bench drives the ports as the top does, with every core-clock input changing a tenth of a period
after the core clock edge and every output sampled at 0.85 of the period. A pulse lasts a fifth of a
period and falls at 0.2 or at 0.55 of it, so it lies in the clock's high phase or in its low phase,
where the clock gates' latches are open. Its five runs are these.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=access``
     - Reset values, writes and clamps of every lane register, ``deskew_clamped`` and its clearing,
       read-only and unmapped offsets, template words, and ``HIST_DATA_LO`` with ``HIST_DATA_HI``.
       Every access is acknowledged once, within 16 cycles, with zero read data for a write.
   * - ``test=reset``
     - Core resets of 16 cycles in a template read and in a history read. The port stays quiet, every
       register returns to its reset value and the template is kept. A lane reset keeps the settings.
   * - ``test=template``
     - A pulse in every cycle of a template read, from the rise of ``cfg_req`` to the ``cfg_ack``
       cycle, at both places in the cycle, with the request dropped (as the top drops it) and held
       (24 trials). Then a pulse in every cycle of a template write (8 trials).
   * - ``test=history``
     - The same 24 trials for a ``HIST_DATA_LO`` read at ``HIST_INDEX`` 9.
   * - ``test=buffer``
     - Lane words into a member lane, one step after each credit, across a 16-cycle reset and a pulse.
       The credits after each are counted against the words written.

After each pulse the bench checks that the dropped access gets no ``cfg_ack`` in 24 cycles and that
``cfg_rdata`` stays zero, or that a held request is answered once with the right data. It then reads the
settings, ``HIST_INDEX`` and ``HIST_DATA_HI`` back at their reset values and reads the word again.

What the RTL does after a pulse
-------------------------------

The new subsection states what the runs showed. Reads and the settings behave as after any reset. A
template write is already in the SRAM at the edge that raises its ``cfg_ack``, so a pulse in that cycle
leaves the word written without an acknowledge. ``adv_reset`` is high up to the third edge after the
pulse.

The lane's write side samples the core reset only at core clock edges (``u_capture.core_released``), so
a pulse between edges does not reach it. The buffer's write pointer runs on while the read and credit
pointers restart at zero, and a member lane credits the words written since the last full reset a
second time. In the buffer run at 7.518 ns, 129 credits followed the pulse for 132 words written since
the full reset (57 for 61 after the full reset itself, where the first words after the release are
dropped). The subsection says so, and that only a reset of the specified length empties the buffer.
This is not a departure from the specification, which asks for 16 cycles of ``core_rst_n`` at the top.

Runs and mutants
----------------

The hand runs used copies of the RTL under ``build/``, one for each mutant, with the register moved
into a flop without reset. Verilator built the bench as sign-off builds it, with sign-off's cell models,
and started every register at a random value. The simulator used the kit's models, at seed 1.

.. list-table::
   :header-rows: 1

   * - RTL
     - 7.518 ns, Verilator and the simulator
     - 6.25 ns, Verilator and the simulator
   * - As committed
     - 5 of 5 pass
     - 5 of 5 pass
   * - ``deliver_template`` without reset
     - ``template`` fails, the rest pass
     - ``template`` fails, the rest pass
   * - ``deliver_history`` without reset
     - ``history`` fails, the rest pass
     - ``history`` fails, the rest pass
   * - ``member_delayed`` without reset
     - 5 of 5 pass
     - 5 of 5 pass

Each failing run fails on the two dropped-request trials with the pulse in cycle 4 of the read, the
cycle in which ``deliver_*`` is set (Verilator at 7.518 ns):

.. code-block:: text

   ERROR 10618047 template read, pulse in cycle 4 at 0.20 of the period: cfg_ack high 1 cycles on, read data 0xc001d00d
   ERROR 13925967 HIST_DATA_LO read, pulse in cycle 4 at 0.20 of the period: cfg_ack high 1 cycles on, read data 0x4755d9f6

``signoff run signoff/ttp_lane.toml --only mutants -j 4`` then passed in 242 s.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before (the main build's sign-off, same RTL)
     - lanetb-01
   * - 30 over all modules
     - 27 caught (90.0%)
     - 28 caught (93.3%), number 29 by ``ttp_lane_tb.test=template``
   * - 20 in control logic
     - 18 caught (90%)
     - 19 caught (95%), number 93 by ``ttp_lane_tb.test=history``

Sign-off notes that at a release only the design's own bench counts, and that bench alone still catches
90.0% of each draw. The same run of ``ttp_lane_160.toml`` stopped, as its pending row expects, on the
block bench's registers run at 6.25 ns, before any mutant. All five runs of the partition bench passed
there with no mutant on. Its mutant build, run by hand with mutants 29 and 93, failed the template and
history runs at both 6.25 and 7.518 ns. ``--only coverage`` for ``ttp_lane`` passed at 100% of lines and
98.6% of branches (282 of 286), the same figures as the block bench alone.

``member_delayed`` cannot be caught at the ports. It is read only together with ``member``, in the
restart and in the correlate enable, and ``member`` is cleared by the same reset. From the fall to the
next edge both products are zero whatever ``member_delayed`` holds, and at that edge it loads the cleared
``member`` in both designs. A pulse while ``adv_member`` changed, with ``ctl_run`` high and words
flowing, gave identical port traces (620 samples) on the RTL and on the mutant copy (a scratch bench
under ``build/``, not committed). The bench has no run for it and the specification no line.

Time
----

Each run took 2 to 23 ms of wall time in sign-off's Verilator build (2.2 to 20.2 us simulated, the
history run the longest), and the five together about 0.05 s. Building the bench took about 55 s on
4 threads. In the simulator each run took under 0.1 s, its compile included.

Not run
-------

Gate simulation of the partition bench, the simulator with a random start state, and seeds other than
1. The lane side was driven only as the buffer run needs, with no frame marks and ``ctl_run`` low, so no
pulse landed in a running correlator or in a frame's own history access.
