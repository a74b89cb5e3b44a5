lanetb-02: partition bench cases for four surviving mutants
===========================================================

Three mutants of the lane draws with ``--seed 2`` and ``--seed 3``, and one of the top's draw with
``--seed 2``, could only be seen at the partition's own ports. We added cases to three runs of the partition bench and a sixth run,
``test=window`` (``tests/ttp_lane_tb.sv``, commits 2eea1b6, 072d31e and 7eb64ac), and four statements
to the interface specification (commits 70f1ecb, a9ba20a and 7eb64ac). The window run is listed in both partition
configurations and in ``bench-lane`` (commits 2f56fa1 and 7e3942e). No RTL was changed.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``test=access``
     - A template write straight after a read of ``0x0BADF00D``, and a ``DESKEW`` write straight after a
       read of a template word. The access task already checks zero read data at every write's
       ``cfg_ack``, so the case only makes sure the data before it was not zero.
   * - ``test=template``
     - A template read, then a pulse at 0.2 or 0.55 of the period in one of the four cycles after its
       ``cfg_ack``, then a new read at the first edge after the pulse (8 trials). The new read must take
       as many cycles as the undisturbed read (5) and return the word.
   * - ``test=buffer``
     - After the run's words have drained, the lane is reset and, once ``adv_reset`` is high, the bench
       gives four single steps 4 cycles apart. Both pointers are then at zero, so every step meets an
       empty buffer. After the release ``LANE_STATUS`` must read zero.
   * - ``test=window``
     - From a full reset, with ``PREDICT`` at 34 and the template two coefficients long, the lane runs
       and a frame mark is sent, so the window is the one word 18 after the mark. The bench counts the
       steps from the mark's ``adv_frame`` and puts a pulse in each of the 16 cycles from the step that
       reads that word, early and late in the cycle, and drops ``ctl_run`` and ``adv_member`` with it
       (32 trials). ``HIST_DATA_LO`` must then be answered with record 0, and ``FRAME_INDEX`` and, 40
       cycles on, ``LANE_STATUS`` must read zero. A first frame without a pulse must set the clamp and
       edge bits (``0x0C``), which shows that its update ran.

Specification
-------------

The partition boundary now says that ``cfg_rdata`` is zero at a write's ``cfg_ack``. The subsection on
core reset pulses within one cycle says that a request raised at the first edge after a pulse takes its
usual number of cycles, also just after an acknowledge, and that a pulse while the correlator runs leaves
no frame update pending. Credits and the step says that a step while the lane's write side is in reset
never sets ``underflow``. We checked that last rule in the RTL first (``underflow_set`` is
``step & empty & ~lane_down``). ``lane_down`` leads ``adv_reset`` by one cycle, so the sentence leaves out
the last cycle of high ``adv_reset``.

Mutants
-------

We first built the bench by hand in Verilator against the draws' mutated netlists (``mutated.v``,
``nets.v`` and ``rtl12.sv`` from the lane-s2 and lane-s3 folders, sign-off's build options), and against a
copy of the RTL under ``build/`` with ``s1_last`` moved into a flop without reset, since no lane draw holds
that mutant. Every run used seed 1 and random start values, at 7.518 and 6.25 ns. With no mutant on, all
runs passed at both periods. After the last commit we repeated the lane-s2 mutants at 6.25 ns with the
commands of sign-off's ``.cmd`` files, on sign-off's own build of the final bench, and the s1_last copy in
the simulator.

.. list-table::
   :header-rows: 1

   * - Draw: number
     - Change
     - Verdict (7.518 and 6.25 ns alike)
   * - lane-s3: 18
     - ``access_load`` opens for a pending history read instead of a pending template write
     - Caught by access and template. The template run of the bench as committed before this work
       already caught it (``0xC001D00D`` at the write's acknowledge), so its survival in the draw
       predates the partition bench.
   * - lane-s2: 97
     - ``lane_down`` dropped from the underflow term
     - Caught by buffer (``LANE_STATUS`` reads ``0x00000002``)
   * - top-s2: 30, as ``s1_last`` in the partition
     - ``s1_last`` without reset
     - Caught by window (pulse 2 cycles after the step, both simulators)
   * - lane-s2: 15
     - ``ack_d2`` without reset
     - Not reachable. See below.

.. code-block:: text

   ERROR 4708899 read data of a write to 0x0fe: read 0x0badf00d, expected 0x00000000
   ERROR 16602375 read data of a write to 0x0a5: read 0xc001d00d, expected 0x00000000
   ERROR 3422500 LANE_STATUS after steps in a lane reset: read 0x00000002, expected 0x00000000
   ERROR 5114688 access to 0x10a not acknowledged within 16 cycles

The pulse that catches ``s1_last`` falls in the cycle after the window's last word. The history block
treats ``s1_last`` as the window's end, so the mutant keeps ``history_busy`` high after the pulse, and the
core branch's clock stays on because ``s1_last`` is also a term of its enable. The block then waits for a commit that
never comes, and every later read waits behind the ``HIST_DATA_LO`` read.

``ack_d2`` cannot be seen at any port, whatever the reset's shape. It is read only in ``take``, which also
needs ``req``, and ``req`` is cleared by the same reset. The mutant's ``ack_d2`` differs from the RTL's only
from the reset's fall to the next edge, and in that time ``req`` is zero. At that edge it loads ``ack_d1``,
which the reset has cleared, in both designs. The eight new trials pass on the mutant, as expected. They
stay in the bench because they check the new sentence on the acknowledge's timing.

Sign-off's mutant check
-----------------------

After the last bench commit we ran ``signoff run signoff/ttp_lane.toml --only mutants -j 4`` with the
standard draw and with ``--seed 2`` and ``--seed 3``, two at a time. Each ended SIGNOFF PARTIAL with its
mutant check passed, in 223, 367 and 245 s. Number 97 of lane-s2 was caught by ``ttp_lane_tb.test=buffer``
and number 18 of lane-s3 by ``ttp_lane_tb.test=access``. Number 15 of lane-s2 survived, as above.

.. list-table::
   :header-rows: 1

   * - Draw
     - Over all modules, the draw as handed over
     - Bench before this work (today)
     - lanetb-02
     - Control logic, the draw as handed over
     - Bench before this work (today)
     - lanetb-02
   * - lane-s1 (standard)
     - 27
     - not run
     - 28
     - 18
     - not run
     - 20
   * - lane-s2
     - 25
     - not run
     - 26
     - 17
     - not run
     - 18
   * - lane-s3
     - 28
     - 29
     - 29
     - 16
     - 17
     - 17

The counts are mutants caught out of 30 and out of 20, not counting those proved equivalent or set aside.
The draws as handed over predate the partition bench and the cases of mutants-04, so the gains in lane-s1
come from those and not from this work. The only verdicts that this work changed are lane-s2's number 97,
which adds one to both of its counts, and lane-s3's number 18, which now also fails the access run. No mutant of
these three draws is credited to the window run.

Time
----

In Verilator the six runs took 0.1 s of wall time together at each period. The window run simulates
35.6 us at 7.518 ns and 30.5 us at 6.25 ns, the longest of the six, against 19.4 us for the template run. ``make
bench-lane`` ran all twelve runs in the simulator in 2.6 s, compiles included.

Not run
-------

``ttp_lane_160.toml``'s checks (its bench list now names the window run, which passed at 6.25 ns here), gate simulation of the bench, and seeds other than 1. The window run
writes template word 0 but no history record, so in the simulator record 0 reads as unknown values both
before and after the pulses, and there the check of ``HIST_DATA_LO`` rests on its acknowledge alone.
The window run's frames peak on an edge lag, so their updates write no history record. The pulses
cover the read of the oldest record at the window's end and the cycles after it, but no pulse lands in a
record write. A probe with 40 offsets instead of 16 also passed, and was not kept.
