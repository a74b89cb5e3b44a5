rtl-area-01: the shared SRAM read registers against the release 1.5 bench
=========================================================================

Commit 7d6f5b2 cuts the partition's area in four ways. The correlator's coefficients ``coef_a`` and
``coef_b`` carry a keep attribute. The template SRAM's read data lands in one register, ``template_word``,
which the correlator and the register port's template read share. The low half of a history record lands in
``record_low``, which the update's ``old_record[31:0]`` and the port's ``HIST_DATA_LO`` read share. The
correlator's ``high_before`` now loads when the word has been multiplied (``s2_valid``), because a port
read may load ``template_word`` between two words of a window. Synthesis of the partition's RTL alone gave
2,050 registers at 7.518 ns against 2,114 for release 1.5 with the attribute.

We asked how the locked bench of release 1.5 judges these paths. A probe was bound into every
``ttp_lane`` in a copy of the bench's file list, outside the repository, and counted the loads of both
shared registers in the twelve block-bench runs and the six partition-bench runs, seed 1, at 6.25 and
7.518 ns. The block bench ran in the simulator, and again in Verilator as sign-off builds it. Then the bench
ran in full, and the equivalence checker took the attribute change alone.

Events at the shared registers
------------------------------

A port load is the edge at which ``fetch_template`` or ``fetch_history`` loads the shared register. It is
inside a window when the correlator loaded a word of that window before it and loads another one after
it. The span is the update's ``span``, from the frame's history read to the commit. Each cell gives
6.25 ns / 7.518 ns, summed over the four lanes, in the simulator. Verilator's count follows in parentheses
where it differs, since the two draw their random gaps differently.

.. list-table::
   :header-rows: 1

   * - Run
     - Port template loads
     - Inside a window, odd length
     - Inside a window, even length
     - Port load one edge after the correlator's
     - Correlator load one edge after the port's
     - Port history loads
     - Port load one edge before the update's
     - Port load 1 to 3 edges before the update's
     - Port reads held through the span
     - HIST_DATA_LO then HIST_DATA_HI
   * - ``workload``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 32 / 32
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 32 / 32
   * - ``idle``
     - 1536 / 1536
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``latency``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``gaps``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``runstop``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``template``
     - 1060 / 1060
     - 4 / 5
     - 8 / 10 (8 / 8)
     - 12 / 15 (12 / 13)
     - 12 / 15 (12 / 13)
     - 76 / 68 (74 / 68)
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 76 / 68 (74 / 68)
   * - ``average``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 1024 / 1024
     - 1 / 2 (4 / 0)
     - 5 / 8 (14 / 11)
     - 13 / 15 (13 / 14)
     - 1024 / 1024
   * - ``dark``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``lanereset``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``resets``
     - 16 / 16
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``registers``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 226 / 227 (225 / 228)
     - 0 / 0
     - 3 / 3 (3 / 2)
     - 10 / 10
     - 196 / 197 (195 / 198)
   * - ``frames``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 10 / 10
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 10 / 10

The partition bench, in the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Port template loads
     - Inside a window, odd length
     - Inside a window, even length
     - Port load one edge after the correlator's
     - Correlator load one edge after the port's
     - Port history loads
     - Port load one edge before the update's
     - Port load 1 to 3 edges before the update's
     - Port reads held through the span
     - HIST_DATA_LO then HIST_DATA_HI
   * - ``access``
     - 10 / 10
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 2 / 2
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 2 / 2
   * - ``reset``
     - 3 / 3
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 3 / 3
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 2 / 2
   * - ``template``
     - 69 / 69
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``history``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 47 / 47
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 26 / 26
   * - ``buffer``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - ``window``
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 33 / 33
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

No load of either register fell on the same edge as the other user's, no port history load fell in the
span or on the edge after the update's load, in any of the 60 probed runs. Of the ``HIST_DATA_LO`` then
``HIST_DATA_HI`` pairs, 40 in the simulator (49 in Verilator), all in ``average``, had an update load
between them.

So every changed path is exercised, but some only thinly:

* A port template read inside a window happens only in ``template``, 12 to 15 times a period, and 4 or 5
  of them in odd windows. By the counts, 12 come from its case for accesses inside a window, where each
  lane reads once inside windows of length 100, 101 and 100, and the sweep's reads while running add up
  to 3. The partition bench never reads the template while the correlator runs.
* The port's template load on the edge after the correlator's, and the correlator's load on the edge after
  the port's, also come only from ``template`` (12 to 15 each).
* A port history load on the edge before the update's load comes only from ``average``'s sweep of all 256
  records while running, 1 to 4 times a run, and not at all at 7.518 ns in Verilator. ``registers`` (its
  history collision case) comes within 1 to 3 edges.
* Port history reads held through the span come from ``average`` (13 to 15) and ``registers`` (10).
  The partition bench has none, since its history run reads while no window closes.
* ``HIST_DATA_LO`` then ``HIST_DATA_HI`` is read in five block runs and three partition runs.

Whether the checks see a fault
------------------------------

Two copies of the RTL, each with one fault, ran the affected runs at both periods with seed 1 in
Verilator. With ``high_before`` loaded at the next consumed word as before (change 4 undone), ``template``
failed at both periods in its case for accesses inside a window, where lanes 0 to 3 read history records
whose sums differ from the model's. With ``history_busy`` reduced to ``window_end``, so that a port
history read loads ``record_low`` inside the span, ``average`` failed at both periods on
``LOCAL_TIME_LO`` after the 256-frame average, and ``registers`` failed at both in its history collision
case. ``workload`` and ``frames`` passed with that fault. These two copies are all that was tried.

Findings B1 to B4
-----------------

B1 (the average run's sweep accepts the record before a frame for a read requested up to 9 cycles after
the frame's access may start) bears on the history path. The bound decides which record a read may
return, and that is set by when the port reaches the SRAM, which the change leaves alone. A port load
overwritten by the update would return the low half of the record that the update reads. At
``AVERAGE_COUNT`` 256 that is the slot the frame writes, so for that one slot a wrong value looks like the
record before, and B1 lets it pass for one cycle more than it should. The edge-before events exist only in
this sweep, so they are judged by the looser check. The held-through-the-span reads are also judged by
``registers``, whose collision case requires the new record once seen and no slower read, and which
caught the fault above. We count B1 as a small weakening of the edge-before path only.

B2 (the template write cut by a core reset accepts old or new word after ``reg_ack``) does not touch a
changed path. Its reads follow a core reset, which stops the run, and the probe saw no
inside-window, adjacent or clashing load in ``resets``.

B3 (the partition buffer run allows 6 fewer credits than words after a core reset) does not touch a
changed path. The buffer run loads neither shared register.

B4 (two top cases aimed at cycles read from this RTL's traces, and no landing check in
``average_count_in_update``) does not weaken the judgement of these paths. The change keeps the
correlator's stages and the update's timing, so the window end and the weighting request fall where the
aims expect, and both cases still fail a run that misses its target. ``average_count_in_update`` writes a
register, which loads neither shared register. If the aims had moved, the loss would be in those cases'
own targets, not in the shared registers' checks.

The 288 runs
------------

The bench passed every run at 7d6f5b2.

.. list-table::
   :header-rows: 1

   * - Period
     - Seeds
     - Runs
     - Passed
   * - 6.25 ns
     - 1 to 8
     - 96
     - 96
   * - 6.9 ns
     - 1 to 8
     - 96
     - 96
   * - 7.518 ns
     - 1 to 8
     - 96
     - 96
   * - partition bench, 7.518 and 6.25 ns
     - 1
     - 12
     - 12

Each call of twelve runs took 43 to 54 s, four at a time, and the partition bench took 2 s.

Equivalence
-----------

The equivalence include had no way to take a netlist other than the placed one, or a reference from
another commit, so a target ``eq-lane-ref`` was added to it in its own commit (68427de). Release 1.5's
``rtl/`` was copied out of the repository and given only the two keep attributes. Synthesis ran the
project's script on that copy with the partition's synthesis constraints (18,633 cells, 2,114
registers), and the checker compared that netlist with release 1.5's own RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Netlist
     - Reference
     - Verdict
     - Wall time
   * - ``eq-lane-ref``
     - release 1.5 with the keep attributes, synthesized
     - release 1.5 (be68ba2)
     - equivalent (exit 0)
     - 5 s
   * - ``eq-lane-ref``
     - 7d6f5b2, synthesized (18,678 cells, 2,050 registers)
     - release 1.5 (be68ba2)
     - inconclusive (exit 2), the target fails
     - 54 s
   * - ``eq-lane``
     - 7d6f5b2, placed with ``NUM_CORES=4``
     - 7d6f5b2
     - equivalent (exit 0)
     - 7 s with the netlist's export
   * - ``eq-lane-bad``
     - the same with one gate changed
     - 7d6f5b2
     - refused with a difference, the target passes
     - 12 s

The attribute change alone is proved equal to the release. The second row is the target's failing input.
It gave no answer rather than a difference: the checker found no partner for 64 of the release's
registers and for the clock gates that the change removed and added, and asked for the reset to be
named. Changes (2) to (4) remove registers
of release 1.5 and add others, so the checker cannot pair them, and those changes are judged by the bench
alone.

Commands
--------

At commit 7d6f5b2, from the project's root::

   make -f tools/sim.mk bench-verilator BENCH_DIR=build/b-PERIOD-SEED BENCH_PERIOD=PERIOD SEED=SEED
   make -f tools/sim.mk bench-lane LANE_BENCH_DIR=build/bl
   make place-lane NUM_CORES=4
   make eq-lane NUM_CORES=4
   make eq-lane-bad NUM_CORES=4
   make -f tools/eq.mk eq-lane-ref SYNTH_DIR=KEEP_SYNTH REF_DIR=RELEASE_RTL NUM_CORES=4
   make -f tools/eq.mk eq-lane-ref SYNTH_DIR=HEAD_SYNTH REF_DIR=RELEASE_RTL NUM_CORES=4 EQ_WALL_S=300

The 24 bench calls shared one Verilator build, copied into each folder. The probe, the two faulty copies
and both synthesized netlists stayed in ``build/``.

Not run
-------

The probe ran seed 1 only, and not at 6.9 ns. The partition bench ran in the simulator only, with its
default seed. No gate-level run, no sign-off run and no mutant draw was made on 7d6f5b2. The two faulty
copies are the only faults tried, and none aimed at the edge-before or the adjacent template loads, whose
clash would also need the SRAM's arbitration broken. The netlist of 7d6f5b2 was not proved against the
release in any other form.
