Lane datapath, registers and clocking
-------------------------------------

We went through the 24 mutants of the lane's datapath, registers and clocking that survived the draws
already run on the current RTL at 7.518 ns: sign-off's standard draw (s1) and the draws with
``--seed 2`` and ``--seed 3`` (s2, s3) of both levels. For each one we either wrote a case that kills it,
or worked out why no sequence at the ports can show it. No RTL was changed. The new cases are in
``tb/ttp_bench_lane_cases.svh``, which the bench class includes, and each is started by one line in an
existing run: at the end of the template run, after the core reset in traffic of the resets run, and after
the lane reset after losses of the registers run. Those three lines and the include line are the only
changes to the existing bench.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - template
     - Peak of negative sums
     - With the template ``{-1, 0}`` every sum is minus one sample, so a pulse near ``p`` makes all four
       sums negative. Lanes 0 and 2 get a pulse centred exactly between samples ``p - 1`` and ``p``, so
       ``s[3]`` equals ``s[0]`` and the tie must go to lag 0. Lanes 1 and 3 get it 0.2 sample earlier, so
       lag 3 wins with a small negative sum. The run checks from the model that both cases happened.
   * - template
     - Saturation just below -2^30
     - Lane 1 correlates a flat top of 257 samples at 2,047 with 256 coefficients of -32,768 and one of
       -6,000, at ``SUM_SHIFT`` 4. ``S[1]`` is -17,183,762,576, so its shifted value is 243,337 below
       -2^30 and must saturate to -2^19 like the other lags, and the frame peaks at lag 0.
   * - template
     - Accesses inside a window
     - In each lane's window of 100 samples, a ``TEMPLATE_LENGTH`` write that changes the parity, then a
       read of template word 0 or 1 and at once a read of ``SUM_SHIFT``. This runs for three frames on a
       wide template with strong noise, and every record written in them is read back.
   * - resets
     - Core reset in a template write
     - Lane 3's write of template word 5 is cut by a core reset at 8 points, from before the lane takes
       it to after the lane has performed it. Word 5 must then hold its old or its new value, and word 0 its own.
   * - registers
     - First word after a lane reset
     - Lane 0 is a member whose source holds, so no step comes. Lane 3 is reset with its source held,
       then its source sends 282 words from the first lane edge after the release, and the lane joins.
       ``LANE_OVERFLOW_COUNT`` must grow by 20, which is 282 less the 6 dropped words and the 256 that
       the buffer holds.

Specification
~~~~~~~~~~~~~

The interface specification now states three behaviours that the cases check. The first two are in a
new subsection "Lane reset release and template contents" under "Clocks and resets", and the third is a
new paragraph in "Averaging".

* After ``lane_rst_nN`` rises, the words sampled at the first six rising edges of ``lane_clkN`` are
  dropped without being counted, and the first word that can be written is sampled at the seventh edge.
* A core reset keeps the template words. A template write that the reset cuts short before its
  ``reg_ack`` may or may not have been performed, and no other template word changes.
* A ``TEMPLATE_LENGTH`` write that lands while a window is open leaves that window alone, and the new
  length applies from the next window.

Survivors
~~~~~~~~~

"Caught" names the run that fails with the new cases. We showed it by building each draw's mutated
bench with the new bench files, using the build command in the draw's folder, and running the mutant
with the command in its ``.cmd`` file (seed 1, unknown values at 1, 7.518 ns). The same builds passed
with no mutant on.

.. list-table::
   :header-rows: 1

   * - Draw: number
     - Place
     - Change
     - Verdict
   * - lane-s2: 3
     - ``ttp_lane_peak.sv`` 65
     - Bit 4 of ``s[3]`` inverted where it wins the pair of lags 2 and 3
     - Caught by template (peak of negative sums, lane 0 ``PREDICT`` 303 for 297)
   * - top-s2: 28
     - ``ttp_lane_peak.sv`` 82, lane 1
     - Bit 16 of the right half's value stuck at 0 in the last comparison
     - Caught by template (peak of negative sums, lane 1 ``PREDICT`` 347 for 353)
   * - top-s3: 16
     - ``ttp_lane_peak.sv`` 39, lane 1
     - Bit 30 of the shifted sum stuck at 1 in the low saturation test
     - Caught by template (saturation, lane 1 ``PREDICT`` 299 for 297)
   * - lane-s2: 12, lane-s3: 10, top-s3: 21
     - ``ttp_sram_1p256x64.sv`` 15
     - History SRAM read enable held high during its writes
     - Not reachable. The macro then passes the written record through to its output. That output is
       loaded only in the cycle after a read: the oldest record one cycle after the window's end, and a
       ``HIST_DATA_LO`` read one cycle after its own read. The frame writes its record while
       ``history_busy`` holds every register read off, several cycles after its own read.
   * - lane-s2: 14
     - ``ttp_lane_regs.sv`` 410
     - ``FRAME_INDEX`` bit 10 stuck at 0 in the increment
     - Not reachable in the bench's time. It needs 1,025 recorded frames. With 512-word frames that is
       4.2 ms of simulated time, about 21 s at the bench's 200 us a second, and the twelve runs already
       take 35 to 38 of their 40 s.
   * - lane-s2: 15
     - ``ttp_lane_regs.sv`` 239
     - ``ack_d2`` not reset
     - Only a core reset shorter than one clock period at the partition's ports shows it (for the
       partition bench). The register takes ``ack_d1``, which the reset clears, at every edge of the free
       core clock.
   * - lane-s3: 18
     - ``ttp_lane_regs.sv`` 439
     - The access branch opens for a pending history read instead of a pending template write
     - Not reachable at the block's ports. The branch then misses the load of zero into ``cfg_rdata``
       when a template write is acknowledged. The top returns zero for every write itself, and every
       lane read loads ``cfg_rdata`` again. At the partition's ports ``cfg_rdata`` is not zero at such an
       acknowledge, so the partition bench can see it.
   * - lane-s3: 96, top-s1: 4
     - ``ttp_lane_regs.sv`` 446, ``ttp_lane.sv`` 306
     - The settings branch's clock gate always open (lane 1's in top-s1: 4)
     - Not reachable. Every register on that branch loads only under a condition that opens the gate
       anyway, or takes back its own value. The lost-word pipeline changes only while ``drop_event`` is
       high, and the clamp and edge bits are set only at a commit.
   * - lane-s3: 104, lane-s2: 105
     - ``ttp_lane_correlator.sv`` 321, ``ttp_lane.sv`` 280
     - The core branch's clock gate always open
     - Not reachable. The extra edges shift the sample line while stopped, and they let the update
       block see a join while stopped. The line is refilled before any window, which opens at least 32
       samples after the frame's first mark. The run's own restart clears the same flags before any
       frame can use them.
   * - top-s2: 100
     - ``ttp_lane_regs.sv`` 239, lane 3
     - ``op`` not reset
     - Caught by resets (core reset in a template write, lane 3 word 0 reads 0 at point 6). A reset in
       the cycle that holds a template write lets the write happen anyway, with the address and data
       already cleared.
   * - top-s3: 26
     - ``ttp_lane_regs.sv`` 175, lane 2
     - ``take`` ignores ``deliver_template``
     - Caught by template (accesses inside a window). The lane takes the template read a second time,
       and its late acknowledge answers the ``SUM_SHIFT`` read (06080572 for 0000000C).
   * - lane-s3: 106, top-s2: 103, top-s3: 3
     - ``ttp_lane_correlator.sv`` 170
     - ``frame_odd`` or ``frame_count`` loaded outside the window's first word
     - Caught by template (accesses inside a window), on ``LOCAL_TIME_LO``, a history record and
       ``PREDICT``. The ``TEMPLATE_LENGTH`` write then changes the open window.
   * - top-s2: 30
     - ``ttp_lane_correlator.sv`` 180, lane 1
     - ``s1_last`` not reset
     - Only a core reset shorter than one clock period at the partition's ports shows it (for the
       partition bench). Through a longer reset the gate opens, because ``s1_last`` is itself a term of
       the enable, and the register takes the cleared ``window_last``. A case that read
       ``HIST_DATA_LO`` right after the first reset did not catch it, because from unknown values at 1
       the first edges clear it too, so that case was dropped.
   * - lane-s2: 97
     - ``ttp_lane_buffer.sv`` 172
     - ``lane_down`` dropped from the underflow term
     - Open, and probably reachable. It needs a step in the lane's last cycle as a member after a lane
       reset, with the write pointer's jump to 0 already across and no step in the cycle before, which
       sets the read pointer to 0. The lane must hold a banked credit, and the other lanes' credits must
       miss exactly the cycle before, which happens about once in 16 cycles at 7.518 ns. The 16 lane
       resets in traffic of the resets run do not hit it. A case needs a sweep of lane resets with a
       cheap rejoin after each, and a stated rule that a lane reset never sets ``underflow``. We have
       not written it.
   * - top-s3: 1
     - ``ttp_lane_capture.sv`` 117, lane 1
     - ``accept_late`` inverted in ``pointer_clear``
     - Not reachable. In a lane reset the write pointer and the lost-word count then jump to zero at
       the first lane edge instead of the third. ``write_live`` falls at the reset itself, so the core
       side sees the lane down at the same core edge as either jump or earlier. From then on it ignores
       both, and in a core reset the core side is itself in reset.
   * - top-s2: 14
     - ``ttp_reset_sync.sv`` 23, lane 3
     - ``rst_n_in`` stuck at 1 in the test-mode multiplexer
     - Not reachable in functional mode. It changes the lane reset only while ``test_mode`` is high.
       The specification defines no function in test mode beyond scan shift, and the RTL has no scan
       chains yet (``scan_out`` is 0 until they are stitched after placement).
   * - lane-s1: 95
     - ``ttp_reset_sync.sv`` 12
     - First flop of the lane reset synchronizer stuck at 1
     - Caught by registers (first word after a lane reset, 21 words lost for 20). The lane then writes
       the word sampled at the sixth edge after the release.
   * - top-s3: 15
     - ``ttp_clock_gate.sv`` 9, lane 0's operand gate
     - Test enable inverted, so the gate is always open
     - Caught by template (accesses inside a window, ``LOCAL_TIME_LO``). A template read between two
       steps of an odd-length window then replaces the coefficient that the next pair takes from the
       word before.

So 10 of the 24 are caught now. Nine cannot be shown at their level's ports in functional operation, and three more show
only at the partition's own ports, for the partition bench. One needs a longer run than the bench allows,
and one (lane-s2: 97) is still open.

Runs
~~~~

We ran each draw again with the new cases, as
``signoff run signoff/ttp_LEVEL.toml --only mutants [--seed N] -j 4 --out build/mut-LEVEL-sN``, two at a
time. Each passed its mutant check (SIGNOFF PARTIAL, since only that check ran). All ten mutants that
the cases kill by hand were caught there too, by the run named above, and no verdict of another mutant
changed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Over all modules, before
     - After
     - Control logic, before
     - After
   * - lane-s1 (standard)
     - 27
     - 27
     - 18
     - 19
   * - lane-s2
     - 25
     - 26
     - 17
     - 17
   * - lane-s3
     - 28
     - 28
     - 16
     - 17
   * - top-s1 (standard)
     - 28
     - 28
     - 19
     - 19
   * - top-s2
     - 25
     - 26
     - 14
     - 16
   * - top-s3
     - 23
     - 27
     - 15
     - 15

The counts are mutants caught out of 30 over all modules and out of 20 in control logic, not counting
those proved equivalent or set aside. Every draw now meets both bars (26 and 14). The other survivors in these draws were not part of
this work.

The bench's twelve runs at seed 1 and 7.518 ns took 37.8 s of CPU time before the change, on a machine
with a load of about 5 to 8. To compare like with like, we then ran the bench before and after the change
side by side twice. Under two sign-off runs they took 35.3 s and 37.0 s, and after those had ended
35.2 s and 35.4 s. The template run grew by 0.3 to 0.6 s. The resets and registers runs moved by less
than the spread between repeats, and so did the total. It stays under 40 s, with little room left.

.. list-table::
   :header-rows: 1

   * - Run (CPU s)
     - Before
     - After
   * - template
     - 1.36 to 1.49
     - 1.81 to 1.92
   * - resets
     - 1.99 to 2.43
     - 2.14 to 2.35
   * - registers
     - 2.66 to 3.84
     - 2.53 to 2.79
   * - all twelve
     - 35.2 to 37.8
     - 35.4 to 37.0

The template, resets and registers runs passed at seeds 1 to 8 at 7.518 ns and at 6.9 ns in
Verilator. At 6.25 ns the template and resets runs passed at every seed, and the registers run failed at
every seed, in its cases of the ``PREDICT`` write after a window and of the lane reset after losses,
which are being mended apart from this work. The bench before these changes fails the same way at
6.25 ns (seed 1), and no mismatch named a new case.

No case showed the RTL departing from the specification.

Not run: the simulator, the other nine runs at seeds 2 to 8, the 160 MHz
configurations' draws, sign-off's bench and coverage checks, and gate simulation.
