lanetb-03: exact buffer counts, recording frames and gate runs of the partition bench
=====================================================================================

The design review of the release 1.5 testbench left three rows open on the partition bench (T3, T5 and
T7) and one mutant row without a rule (S9). We tightened the ``buffer`` and ``window`` runs
(``tests/ttp_lane_tb.sv``, commit 9d43fe4), changed the interface specification for T5 and S9 (commit
f8707cb), added a sweep of resets over a history record's write, and added gate simulation of the bench
on the partition's netlists (commits a56e0af and 4c56b8d). No RTL was changed, and the RTL as it stands
passes every new check.

Buffer run
----------

After a full core reset the run now allows at most 5 words dropped, the 4 lane cycles after the release
and its phase, where it used to allow 6. Credits may never exceed the words fed. Because ``DESKEW`` is 0
from the reset on, every word written must be credited, so the last word fed before the drain carries a
frame mark, and its ``adv_frame`` must be seen. This catches a credit pointer that restarts one word
late, which the count alone cannot tell from a fifth dropped word.

The credit count at a pulse is now taken at the fall itself. The count taken at the cycle before, as the
old code did, can hold one credit from before the pulse. We changed the specification so that a pulse
within one cycle only bounds the replay (T5, below), so the run no longer requires every word since the
full reset to be credited again. It requires that the credits after the pulse are no more than the words
the buffer holds at the pulse and the words fed after it. The words held are counted exactly, from the
credits after the full reset and the words fed since. A second pulse follows once 305 words have been
written since the full reset, more than the 256 that the buffer can hold, and the bound there is 256
plus the words fed after the pulse. The drain after each phase now lasts until no credit has come for
16 cycles.

.. list-table::
   :header-rows: 1

   * - Phase (seed 1, both simulators alike)
     - 7.518 ns
     - 6.25 ns
   * - Full reset: credits for words fed
     - 58 for 62, 4 dropped
     - 47 for 51, 4 dropped
   * - First pulse: credits, words held and fed after
     - 129 = 88 + 41
     - 106 = 72 + 34
   * - Second pulse: credits, bound
     - 0 of at most 293
     - 0 of at most 287

The RTL credits exactly the held words again after the first pulse, so the old equality still holds
there. After the second pulse it credits nothing, because the write pointer is more than 256 words
ahead of the restarted credit pointer, and the 37 words fed after it are never credited.

Window run
----------

The window run's frames now record. Template word 0 holds ``{scale, 0}``, and the bench numbers each
word's samples from the last frame mark (``{12'(i), 12'(~i)}`` for word ``i``), so with ``PREDICT`` 34
the sums are ``scale`` times 16, -18, 17 and -19 whatever came before. The peak is at lag 2, every frame
writes a record and gives a result, and the bench predicts both. The frame without a pulse must leave
``FRAME_INDEX`` at 1, ``CENTRE`` at ``0x102`` and record 0 as predicted for a scale of 256.

Each of the 32 pulse trials (16 offsets from the window word's step, at 0.2 and 0.55 of the period) uses
its own scale, so record 0 before the frame and the frame's own record always differ. After the pulse
``FRAME_INDEX`` and ``CENTRE`` must read 0, and record 0 must be either the old or the new record, with
both halves from the same one. The record is written between offsets 10 and 11 at both grades. For
offsets 9 to 12 the trial then restarts the lane with a mark every 24 words, and the next two frames
must each be presented with their own result and leave ``FRAME_INDEX`` at 2. The same 8 trials run
again with a full 16-cycle core reset falling at the same points.

The S9 case drops ``ctl_run`` in the second cycle after the ``adv_frame`` of a mark that ends a
complete window (marks every 20 words, so the mark follows the window's word by two words and meets its
update in flight) and raises it again 1 to 12 cycles later. We first swept 1 to 16 cycles on the RTL. With
``ctl_run`` high again by the 13th cycle after that ``adv_frame`` the presentation shows
``fit_valid`` = 0, and from the 14th on the result is presented, at both grades. The bench holds both
sides of that edge, and that the first frame after the restart presents nothing and the next one its
result.

Specification
-------------

In "Core reset pulses within one cycle" a pulse between two edges is now below the specified minimum.
The register port accepts no access in progress at its fall. A member lane may credit again the words
that the buffer still holds (written since the last full reset and not written over, 256 at most), and
besides these at most the words written after the pulse. Words written after it can go uncredited
without being counted. This replaces the text that required every word since the last full reset to be
credited again. In "Averaging", a restart drops a result that still waits for its presentation, with
the 13-cycle edge above.

Damaged copies
--------------

Each copy is all of ``rtl/`` under ``build/bad-NAME/rtl/`` with one edit, run in the simulator at seed 1
at both periods. The unchanged RTL passes the same runs.

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Run
     - Result at 7.518 and 6.25 ns
   * - credit2
     - credit pointer restarts at word 2 in a reset
     - buffer
     - fails, 6 dropped and no ``adv_frame`` for the last word
   * - credit1
     - the same at word 1
     - buffer
     - fails, no ``adv_frame`` for the last word
   * - replay
     - the 256-word term dropped from the credit
     - buffer
     - fails, 338 and 332 credits after the second pulse
   * - req
     - ``u_regs.req`` without reset
     - template, history
     - both fail, a dropped request is acknowledged
   * - halfready
     - ``u_peak.half_ready`` without reset
     - window
     - fails, ``FRAME_INDEX`` 1 after a pulse at offset 8
   * - peakready
     - ``u_peak.peak_ready`` without reset
     - window
     - fails, record 0 neither old nor new after a pulse at offset 9
   * - endseen
     - ``end_seen`` set by a restart (lane-s3 105)
     - window
     - fails, result presented after a restart 3 to 5 cycles after ``adv_frame``

.. code-block:: text

   -        credit_bin <= read_rest;
   +        credit_bin <= lane_down ? 9'd2 : read_rest;       (credit1: 9'd1)
   -  assign credit = member & ~lane_down & (credit_ahead <= 9'd256) & (credit_ahead > {1'b0, deskew});
   +  assign credit = member & ~lane_down & (credit_ahead > {1'b0, deskew});
   -      end_seen  <= 1'b0;                                  (in the restart branch)
   +      end_seen  <= 1'b1;

``req``, ``half_ready`` and ``peak_ready`` were each moved out of the reset block into a flop of their
own without reset. The first failing line of each copy at 7.518 ns:

.. code-block:: text

   ERROR 1335197 56 credits for 62 words after a core reset: 6 dropped, expected 0 to 5
   ERROR 1335197 0 adv_frame pulses for the last word before the drain, expected 1
   ERROR 6951143 338 credits after a pulse with 305 words written since the full reset and 37 fed after it: at most 293 allowed
   ERROR 3130119 template read, pulse in cycle 1 at 0.20 of the period: cfg_ack high 4 cycles on, read data 0xxxxxxxxx
   ERROR 24633479 window, pulse 8 cycles after the window word's step at 0.20 of the period: FRAME_INDEX: read 0x00000001, expected 0x00000000
   ERROR 27437693 window, pulse 9 cycles after the window word's step at 0.20 of the period: record 0 reads 0x0ffa3c0052000000, neither the old 0x2fed0001100fee00 nor the new 0x2ff9ea00572ffa3c
   ERROR 66659099 ctl_run high again 3 cycles after adv_frame at a window's end, stopped frame: fit_valid 1, expected 0

The halfready copy leaves ``LANE_STATUS`` at 0, since a recording frame sets no clamp or edge bit, so the
run's evidence of a pending update is now ``FRAME_INDEX`` (and ``CENTRE``), as T7 asked. The endseen copy
differs from the RTL only where the restart comes before the in-flight update commits. A later restart
clears the due slot in both.

Gate simulation
---------------

``make check-lane-gates`` runs the six runs on the partition's final netlist at 7.518 and 6.25 ns, once
with every flip-flop, clock-gate latch and SRAM word at zero and once at one, and passes only when all 24
logs end with ``BENCH PASS``. The same netlist serves both grades. A probe of the access run read an
unwritten history word as ``0x00000000`` and ``0xffffffff`` in the two starts. We ran it on release 1.6's
layout, with ``FINAL_lane`` pointing at that layout's results on the command line.

.. list-table::
   :header-rows: 1

   * - Run
     - 7.518 ns, zeros
     - 7.518 ns, ones
     - 6.25 ns, zeros
     - 6.25 ns, ones
   * - access, reset, template, history, buffer
     - pass, under 2 s each
     - pass, under 2 s each
     - pass, under 2 s each
     - pass, under 2 s each
   * - window
     - pass, 9.0 s
     - pass, 8.3 s
     - pass, 9.7 s
     - pass, 9.2 s

The whole check took 62 s. ``make check-lane-gates-bad`` swaps the driver of the acknowledge register's D
pin (``_23815_``, an OR for an AND) and requires the access run to fail, which it did
(``ERROR 325905 access to 0x100 not acknowledged within 16 cycles``). ``make check-lane-gates-synth``
runs the same 24 runs on the synthesized netlist, all of which passed in 51 s on release 1.6's synthesis.
It needs no layout, so CI could run it after its flow step.

Sign-off's mutant check
-----------------------

``signoff run signoff/ttp_lane.toml --only mutants --seed 3 -j 4`` passed in 345 s with the final bench.
It caught 29 of 30 over all modules and 18 of 20 in control logic, one more in control logic than in
lanetb-02, because number 105 (``end_seen`` set by a restart) is now caught by
``ttp_lane_tb.test=window``. The survivors are 11, 96 and 104, as before. With no mutant on every run of
both benches passed. The standard draw and ``--seed 2`` were not run again.

Time
----

Simulated time and wall time per run, before and after, at seed 1. Verilator built the bench with
sign-off's options and models, and its times are the longest of seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Run
     - 7.518 ns before
     - 7.518 ns after
     - 6.25 ns before
     - 6.25 ns after
   * - access
     - 5.4 us, 13 ms, 0.10 s
     - 5.4 us, 15 ms, 0.08 s
     - 4.5 us, 13 ms, 0.07 s
     - 4.5 us, 13 ms, 0.07 s
   * - reset
     - 2.7 us, 11 ms, 0.06 s
     - 2.7 us, 12 ms, 0.07 s
     - 2.2 us, 11 ms, 0.06 s
     - 2.2 us, 12 ms, 0.06 s
   * - template
     - 19.4 us, 27 ms, 0.10 s
     - 19.4 us, 26 ms, 0.15 s
     - 16.1 us, 26 ms, 0.09 s
     - 16.1 us, 25 ms, 0.11 s
   * - history
     - 20.2 us, 28 ms, 0.11 s
     - 20.2 us, 26 ms, 0.11 s
     - 16.8 us, 28 ms, 0.12 s
     - 16.8 us, 26 ms, 0.13 s
   * - buffer
     - 4.1 us, 12 ms, 0.06 s
     - 5.1 us, 13 ms, 0.07 s
     - 3.4 us, 14 ms, 0.06 s
     - 4.5 us, 13 ms, 0.07 s
   * - window
     - 35.6 us, 44 ms, 0.19 s
     - 78.0 us, 76 ms, 0.30 s
     - 30.5 us, 43 ms, 0.13 s
     - 68.4 us, 77 ms, 0.38 s

Each cell gives the simulated time, Verilator's wall time and the simulator's wall time with its compile.

The six runs together take 0.17 s in Verilator at either period, against 0.14 s before. The window run's
simulated time more than doubled, from the reads of record 0 in every trial, the eight full-reset
trials with their frames and the restart sweep.

Checked and not checked
-----------------------

All six runs passed at both periods with seeds 1 to 3 in the simulator (36 runs) and in Verilator built
as sign-off builds it (36 runs), and ``make bench-lane`` passed. ``signoff run signoff/ttp_lane.toml
--only design,bench`` passed, but it runs only the block bench. The partition bench's runs appeared and
passed in ``--only coverage`` (six runs at 7.518 ns, 100% of lines and 98.6% of branches as before). The
damaged copies ran in the simulator only. The specification does not say in so many words that a reset in
a record's write leaves the old or the new record, which the window run now checks. The S9 case
does not sweep the cycle of the stop, which is the second after ``adv_frame`` in every trial.
``ttp_lane_160.toml``'s checks were not run.
