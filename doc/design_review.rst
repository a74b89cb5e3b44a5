Design review
=============

Before design work, the block's plan was reviewed by reviewers who had no
part in it. They worked concrete cases through it, recomputed its budgets, and
reported only the faults that they could show with a failing case. The plan
was then fixed. The second table holds the cases of a second review of the
plan, each worked the same way, and the one change of the partition boundary
made while the interface specification was written. Each row
gives the failing case, its severity, the fix or the reason for none, and the
testbench run (by its plusarg) or the timing run that covers it. Faults
found later, by our own runs and by a review of the frozen design, are in the
third table.

The status column was first taken from the sign-off runs of commit d6cfc45,
and still holds at RTL freeze: in run signoff-02 (RTL of commit 8ad1f65, bench
of commit 9738fef) all twelve bench runs passed in the sign-off bench check at
both levels, with the four partitions in place, and again on the synthesized
and final netlists from four starts each, and both levels gave SIGNOFF PASS.
It holds again after the two later changes of the RTL, the ``PREDICT`` clamp
(F7) and the split register branches of release 1.1: in run signoff-07 (RTL of
commit 19140ab, with the bench of commit 033e394, which is locked since
release 1.0) both levels gave SIGNOFF PASS. Release 1.2 changes no RTL, and the
status holds again in run signoff-08 on its layouts (RTL unchanged since
commit 19140ab, the same locked bench), where both levels gave SIGNOFF PASS.
Bench runs exercise the built ``LAGS`` of 4 only. In release 1.4 the RTL
changed once more (commit 2dcaccb, SRAM reads into registers with nothing in
front of them), and the locked bench of release 1.3 passed all twelve runs
at 7.518 ns, where both levels gave SIGNOFF PASS (signoff-10). At 6.25 ns it
misjudged three cases (bench-160-01). Release 1.5 opened the bench, fixed those
cases at their cause and added cases for surviving mutants, with the RTL and
layouts of release 1.4 unchanged. In run release-1.5 (commit be68ba2) all four
configurations, at 133 and 160 MHz, gave SIGNOFF PASS, so the status column
holds at both grades.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Ready and step were registered on both sides of the partition
       boundary, four registers where the latency count had two, and the
       deskew was added in core cycles instead of lane words. Lane pins to
       correlator input came to 11.1 core cycles against 10.
     - serious
     - ``adv_ready`` and ``adv_step`` are the only boundary signals not
       registered on both sides, with their own budget. The capture register
       drives the SRAM write port, and the deskew counts lane words of 8 ns.
       Planned at 9.13 core cycles.
     - ``+test=latency``, each lane clock's phase swept in 0.1 ns steps at
       deskew 0, 1, 64 and 192. Flat timing of both boundary paths.
     - fixed in the specification. The bench run passes at 9 cycles, and
       both paths meet flat with at least +1.586 ns (checks-01)
   * - R2
     - At deskew 0 a lane whose valid drops for 10 lane cycles stays ready
       while steps are in flight, reads up to four unwritten words, and then
       reads stale words for good.
     - serious
     - Steps in flight were counted against ready, and a read past the write
       pointer sets ``underflow``. The credit scheme (row 2 below) replaced
       this count.
     - ``+test=gaps``, deskew 0 to 4, valid gaps of 1 to 20 lane cycles,
       swept phases, every correlator input sample against the model.
     - fixed in the specification. The bench run passes
   * - R3
     - Clearing ``run`` in the cycle that ``steer_valid`` was set froze it high
       for the whole idle period. A frozen ``rmt_ready`` lost records after a
       completed handshake, and a loop update was left half done.
     - serious
     - The stop waits for a frame boundary after the frame in flight is done,
       and ``STATUS.stopped`` shows it. The remote queue is on the
       free-running branch and counts and discards records while stopped.
       Queue and loop restart empty. Row 1 below refines the stop.
     - ``+test=runstop``, ``run`` cleared at every offset up to 90 cycles
       after a frame's last sample and at random, with a full, bursty remote
       stream.
     - fixed in the specification. The bench run passes
   * - R4
     - A template could be written only while its lane was stopped, but the
       stop gated the template SRAM's clock, so no template could ever be
       loaded. History reads while idle failed the same way.
     - serious
     - The template and history SRAMs have clock gates of their own on the
       free-running branch, enabled while the correlator runs or a register
       access is pending. A template write while running is acknowledged,
       not performed, and flagged.
     - ``+test=template``, all 256 words of every lane loaded and read back
       while stopped, then correlated. ``+test=idle`` still within 15%.
     - fixed in the specification. Both bench runs pass. The idle power
       ratio misses 15%, see F1
   * - R5
     - The running sums mixed frames whose largest lag differed. A pulse at
       lag 2.5 with noise averaged to an offset of 0, and the fit gave lag 2
       or 3 in turn, half a sample off.
     - serious
     - The centre lag is chosen when an average starts and held for its span.
       The average restarts when the largest running sum leaves the centre,
       and ``p`` moves when the new centre would be an edge lag.
     - ``+test=average``, a pulse at lag 2.5 with noise and a pulse drifting
       across a lag boundary, averages of 1 and 256 frames, within 0.05
       sample.
     - fixed in the specification. The bench run passes
   * - R6
     - Edge and dark lanes reached the divider. With ``a = b = c`` it divided
       0 by 0, and an edge frame during acquisition gave offsets of -47 or
       +2.9 samples that steered the timebase.
     - serious
     - A lane counts only with a result and ``a - 2b + c`` negative. An edge
       frame gives no result, the quotient saturates at half a sample, the
       weights are renormalized over the valid lanes, and with none valid the
       loop holds.
     - ``+test=dark``, one lane dark for 10 frames and a pulse starting 4
       samples outside the window.
     - fixed in the specification. The bench run passes
   * - R7
     - With 1,024-sample frames and a 512-sample template, tracking walked
       ``p`` until the window crossed the next frame mark. The window never
       ended and the lane was dead for good.
     - serious
     - ``p`` is clamped so that the window lies inside the frame, with a
       status bit. The top never waits for a lane that gave no result.
     - ``+test=dark``, a pulse drifting through both ends of the frame,
       template 512, frames of 1,024 and 65,536 samples.
     - fixed in the specification. The bench run passes
   * - R8
     - A lane reset alone left the write side running with the read pointer
       held, so the buffer overflowed in 2 us and the lane rejoined from
       corrupt state. One lane with valid low for 1 us stopped the common
       step, and the other three overflowed at deskew 192.
     - serious
     - A lane out of the step drains, with its read pointer moving one word
       a cycle to the write pointer less the deskew and the SRAM disabled. A
       lane without a credit pulse for ``STEP_TIMEOUT`` cycles leaves the
       step with a status bit. It rejoins at a frame mark on the top's frame
       step.
     - ``+test=lanereset``, lane 2 reset alone at the minimum length and
       silent for 1, 10, 100 and 1,000 words, the other lanes against the
       model with no overflow.
     - fixed in the specification. The bench run passes
   * - R9
     - Each lane's 512-word register window held the 256-word template, so
       the 512 words of history and the lane's own registers did not fit.
     - serious
     - The second 256 words hold the lane's registers. The history is read
       through an index register and two data registers, and a read that
       meets the frame's own history access waits for it.
     - ``+test=registers``, every history record and lane register of every
       lane, including a read that meets the frame's history write.
     - fixed in the specification. The bench run passes
   * - R10
     - The lane capture registers on an early 0.8 ns branch, against 2.0 ns
       for the rest of the lane tree, gave 1.2 ns of skew against the 0.5 ns
       limit and moved the hold padding onto the SRAM write pins.
     - serious
     - One balanced lane tree per partition, about 1.5 ns with 0.3 ns of
       skew. The 0.6 ns pin hold is met with a delay cell on each lane input
       bit and the SRAM write hold by hold repair.
     - Partition timing at slow and fast with OCV, lane skew and hold on
       ``lane_data`` and the SRAM write pins. The insertion and skew script.
     - fixed in the specification. The partition's sign-off slack and
       clocks checks pass at slow and fast with 5% OCV. Lane tree 0.47 ns,
       skew 0.005 ns, hold met by +0.67 ns from ``lane_data`` and +0.09 ns
       at the SRAM write pins. The script passes (checks-01)
   * - R11
     - The top's outputs were timed from the clock at the pin. With 4.6 ns of
       insertion they seemed to miss the 3.0 ns output delay by 1.1 ns.
     - not a fault
     - The port budgets count from the mean clock arrival at the port
       registers, as for a block inside a balanced chip tree. Only the lane
       inputs are timed at the pin. Port registers stay within 300 ps of
       their mean arrival.
     - The sign-off ``sdc``, ``slack`` and ``clocks`` checks at the top.
     - no change needed. The top's ``sdc``, ``slack`` and ``clocks`` checks
       pass, with outputs met and port registers within 0.10 ns

Review of the interface changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The stop waited for the frame in flight to give its steering word.
       With the link lost every frame is dark and no steering word ever
       comes, so ``stopped`` never rose, the idle limit was missed and no
       template could be loaded.
     - serious
     - Every frame ends with a done event of the loop, with or without a
       steering word. Clearing ``run`` stops at the first frame step after a
       done event, or at once when no lane is aligned and the loop is idle.
     - ``+test=runstop`` with the link lost and every frame dark,
       ``+test=idle``.
     - fixed in the specification. Both bench runs pass. The idle power
       ratio misses 15%, see F1
   * - 2
     - Two steps for one word. At deskew 0 with a lane going silent, in
       cycle 1 ready was high and the step register still low, in cycle 2
       the step was high and ready still high, and cycle 3 gave a second
       step. The lane read twice, its read pointer passed the write pointer,
       the 9-bit difference became 511 and the timeout never fired.
     - serious
     - ``adv_ready`` is a credit pulse, one per word that becomes available
       beyond the deskew. The top counts credits per lane, steps when every
       member that takes part in the step has one, and takes the credits in
       the cycle that it decides.
     - ``+test=gaps``, no read past the write pointer and every correlator
       input sample against the model.
     - fixed in the specification. The bench run passes
   * - 3
     - The next frame's sums replaced a lane's sums. With 1,024-sample
       frames, template 16 and ``LAGS`` 6, lane 0 at ``p`` = 1005 and lane 3 at
       ``p`` = 10, lane 3's sums of frame k+1 reached the top at about cycle 29
       while its divider slot for frame k started at cycle 50.
     - serious
     - Each lane presents its result 16 cycles after its ``adv_frame`` and
       holds it for the next frame. The top latches all lanes' results into
       a holding bank in one cycle.
     - ``+test=frames``, lane 0 at ``p`` = 994, whose window ends at the
       frame's end, and lane 3 at ``p`` = 36, near the clamp's lower limit, in
       1,024-sample frames, each frame's fit against the model.
     - fixed in the specification. The bench run passes
   * - 4
     - Local and remote times from different frames. With range motion of
       0.2 sample per frame at both ends, the newest remote record, from
       frame 99, was paired with local frame 100, giving 0.1 sample (0.4 ns)
       of false clock offset.
     - serious
     - Remote records are paired with local peak times by frame number, from
       a table of the last four local frames with used flags. The loop
       updates only from a record with the same frame number.
     - ``+test=frames``, both ends moving 0.2 sample per frame, remote
       records late and missing, ``steer_word`` against the model.
     - fixed in the specification. The bench run passes
   * - 5
     - Moving ``p`` without restarting the average. With ``LAGS`` 6, centre 4
       and an average of 256 frames, ``p`` moved every frame while 255 old
       records still favoured the late lag, and lock was lost in about five
       frames.
     - serious
     - Every change of ``p`` (tracking, clamp or register write) restarts the
       average, and the next frame chooses the centre lag again.
     - ``+test=average`` at ``LAGS`` 4, a pulse drifting across a lag
       boundary, and an average of 256 frames.
     - fixed in the specification. The bench run passes
   * - 6
     - The plan's boundary had no signal to tell a lane that it had left the
       step, and none to tell the top at once that a lane was in reset. A
       lane dropped by the top kept its read pointer and overflowed about
       2 us later (256 words of 8 ns), and a lane reset reached the top only
       through the step timeout while the other lanes waited.
     - serious
     - The top owns membership (``out``, ``pending``, ``aligned``) and drives
       ``adv_member``. The partition reports ``adv_reset``, and the top takes
       the lane out in the next cycle.
     - ``+test=lanereset``, ``+test=resets``.
     - fixed in the specification. Both bench runs pass

Findings from the runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - The idle run's standard-cell power came to 28.7% of the workload's
       against the limit of 15% (checks-02). The root gates closed, but the
       settings registers, the remote queue and the elastic buffer's word
       register were clocked on the free-running branch, and 2,563 clock
       pins still toggled while idle.
     - serious
     - The register blocks' clock branches go behind root gates, the remote
       queue's storage is gated, and the word register's sample bits are
       gated.
     - The idle power check, ``+test=idle`` against ``+test=workload`` on the
       final netlists with parasitics.
     - fixed: 14.3% at commit 8ad1f65 (power-01), with the step's counters
       and the pointers' binary copies also taken off the free-running clock
   * - F2
     - The first global route of the partition overflowed by 17,085 tracks,
       nearly all vertical on Metal2 and Metal4, with the layers 28% used.
       Each Metal5 strap over the logic was joined to the Metal1 rail beneath
       it along its length, which built a wall of via stacks every 26 um
       that no vertical wire could cross (lane-02).
     - serious
     - The logic has no Metal5 straps. Its rails join the TopMetal1 straps
       directly where they cross, and the SRAMs keep Metal5 straps across
       their Metal4 supply pins.
     - Global routing of the partition, and sign-off's grid and ir checks.
     - fixed in the specification. The route overflowed by 1 track in
       lane-02 and by none in lane-03 and lane-04. Sign-off's grid and ir
       checks pass with a drop of 0.048%
   * - F3
     - The partition came to 50.4% of its core where the specification asks
       for 52%. The flow sized the core from the scan netlist plus a flat
       15%, while the routed layout grew only 9.2% (signoff-03).
     - minor
     - The core is sized from the growth measured in signoff-02 (9.2% for
       the partition, 10.3% for the top), and the floorplan check holds the
       routed utilization within one row of 52% from both sides.
     - The floorplan check on the routed partition, and sign-off's goal on
       die area at both levels.
     - fixed: 51.9% in 139 rows, 2,040 x 532.98 um (signoff-04)
   * - F4
     - The scan stitcher could end a chain on a register without reset, so
       ``scan_out`` would be unknown after reset in gate simulation whenever
       a layout ordered such a register last. Trial layouts did.
     - minor
     - The stitcher ends every chain on a register whose ``RESET_B`` is
       driven by logic, never on a tied or open one and never on a
       synchronizer's first stage. The floorplan check refuses a chain that
       ends otherwise, and its bad input has such a chain.
     - The floorplan and scan check, the unknown-output check on the final
       netlists.
     - fixed (signoff-04: all 17 chains end on reset registers)
   * - F5
     - The partition's abstract carries no antenna areas, so sign-off's
       antenna check and the kit's standard deck can pass a net that
       crosses a partition edge and breaks the antenna rule in the merged
       GDS. The kit's deck also counts a driver that only a higher metal
       joins as protection.
     - serious
     - The top places a diode beside every partition input and beside every
       top gate that a partition drives. A stricter copy of the kit's deck
       runs on the top's merged GDS in ``make signoff``. With the diodes
       taken out of a copy of the top, it fails 148 gate areas in 73 cells
       (ratios 203 to 338), where the kit's deck fails 24.
     - The antenna check on the top's merged GDS (``make check-antenna``).
     - fixed: no gate over the ratio of 200 on the top of signoff-04
   * - F6
     - The committed constraints source a procedure of the sign-off command
       for the mean clock arrival, so the hand-off SDC could not be read by
       the integrator's timing tool.
     - serious
     - ``make handoff`` writes plain SDC for each level, mode and corner,
       with the arrivals and each output's removed clock pessimism as
       numbers from the final layout. The committed constraints stay for
       sign-off.
     - ``make handoff-sdc-check``: the same worst setup and hold slack as
       the sign-off SDC within 5 ps, per mode and corner.
     - fixed (handoff-sdc-01)
   * - F7
     - A mutant of the centre choice (the peak-ready condition held at 1)
       survived every run. It shows only when the next frame's window ends
       in the cycle of the peak result, which a ``PREDICT`` write below
       ``LAGS/2 + 32`` allowed. The directed test that reached that cycle
       found two faults there: the frame before the write took its
       ``fit_position`` from the written ``p``, and its history record was
       written at the next window's read address.
     - serious
     - ``PREDICT`` writes are clamped to ``LAGS/2 + 32`` and up (and to
       65,535), as the frame-end clamp already did for tracking, so a
       window never opens inside the guard band. The specification states
       what a write landing between a window's last sample and its frame's
       update does.
     - ``+test=registers``: the clamp at both ends, a write placed within a
       few cycles of the peak result, and the case that exposed both faults.
     - fixed in the RTL and the specification (commit 3ab7077)
   * - F8
     - Nothing in the flow held a Gray pointer's bits together. The
       constraints bound only launch to capture (6.0 ns), and the placer put
       each bus's registers where their other loads pulled them, in
       signoff-05 some 0.6 mm east of the buffer SRAM's clock pins.
       Between signoff-04 and signoff-05, with only the ``PREDICT`` clamp
       between them, the write pointers' spread went from 0.656 to
       0.836 ns of the 1.0 ns allowed, so the next clock tree could break
       it.
     - serious
     - The partition's capture and elastic buffer registers, among them
       every pointer's launch registers and synchronizers, are held in one
       placement region above the buffer SRAM's clock and address pins, and
       the flow bounds every path between the lane and core clocks at
       1.5 ns. Sign-off still checks the specification's 6.0 ns and 1.0 ns.
     - The Gray bus check on every layout (``make check-gray-buses``, in
       ``make signoff``).
     - fixed: worst spread 0.357 ns over the twelve buses at the slow
       corner (signoff-07)
   * - F9
     - The README and the release record said that release 1.0 was tagged
       ``v1.0``, but the repository keeps no tags, only the branch.
     - minor
     - Each release is named by its commit in the README's release table,
       and no tag is claimed. The release 1.0 record says so.
     - The release table of the README.
     - fixed
   * - F10
     - Neither level had spare cells, so a late fix, however small, could
       only be made by a new full layout of the level and of the top above
       it.
     - serious
     - Islands of 14 spare cells on three tie-low cells, on a lattice over
       the rows and beside the units that a change is most likely to touch,
       placed after the scan stitching and held from there on. The sizing
       counts them, and every register and gate lies within 200 um of a
       complete island. The specification's Spare cells section gives the
       mix and how a spare register reaches a clock leaf and the reset.
       Sign-off reports nothing for the spares and refuses an
       ``[[allow]]`` entry that names no finding, so its configurations
       list none.
     - The spare cell check on both routed levels (``make check-spares``,
       in ``make signoff``).
     - fixed: 26 islands in the partition and 30 in the top's column,
       with every register and gate within 169.2 and 176.9 um of one
       (signoff-08)
   * - F11
     - The flow's timing and sign-off's differed by about 0.2 ns on the
       partition's read data path, and a 0.5 ns setup margin in repair
       covered it without a known cause.
     - minor
     - The cause was the flow's parasitics (corr-01). Its final extraction
       took a tenth of the LEF's via resistance and ignored the corners'
       capacitance, and the estimates that repair decides on priced Metal5
       at 0.086 fF/um, where the SRAM read buses extract at about
       0.25 fF/um. The final extraction now follows sign-off's rules and
       method with a copy for each corner, the estimates use layer values
       fitted to sign-off's extraction, the top's flow constraints hold
       slews to 1.0 ns, and the repair margins are set from what the
       estimates leave (0.3 ns setup in the partition, 0.15 ns in the top,
       0.1 ns hold).
     - The timing agreement check, the worst 200 setup and hold endpoints
       of each level at the slow and fast corners against sign-off's
       (``make corr``, in ``make signoff``).
     - fixed: the flow's worst setup and hold slack within 3.3 ps of
       sign-off's in the partition and 6.7 ps in the top, at the slow and
       fast corners (signoff-08)
   * - F12
     - Two mutants that survive release 1.1 change behaviour in cases that
       the locked bench does not reach: ``predict_written`` inverted where it
       sets ``predict_pending`` (partition), and a bit of the lost-word
       pointer inverted in the settings branch's enable (top). Both show
       only in cases that the bench stopped reaching when reads no longer
       opened the settings branch.
     - minor
     - Release 1.3 changes function, and the bench is no longer locked, so
       the ``registers`` run gained both cases. Harmless register writes
       land back to back across a lane's window end in eight frames whose
       update moves ``p``, and ``PREDICT`` must keep the moved value. After
       a lane reset with 72 words lost (8 modulo 16), a write to that lane
       comes before ``LANE_OVERFLOW_COUNT`` and the overflow bit are read
       again.
     - The sign-off command's mutant runs on the new RTL, and copies of the
       RTL with each mutant, which fail the ``registers`` run at seeds 1 to
       3.
     - fixed: both killed, survivors 6 in place of 8 (signoff-09)
   * - F13
     - The spare islands and the metal-only change path had never been
       used, so the change stage, the comparison with the base layout and a
       spare register's way onto a clock leaf stood only in the
       specification, and a spare register's skew cost was measured only in
       a scratch session.
     - serious
     - Release 1.3 makes a real change in both levels by the metal layers
       alone: a patch file per level, applied by a scripted stage to
       release 1.2's routed layouts, with every other net held. The
       partition's new flag is a spare register on a leaf of the settings
       branch.
     - Sign-off's ``equiv`` against the new RTL's synthesis and ``frozen``
       against the base DEF, the clock tree check over all levels with the
       spare register on the tree, the spare cell check with the patch
       (eco-01, signoff-09).
     - fixed: 0 cells added, removed, resized or moved at both levels,
       skew over all levels measured on the release layout (eco-01)
   * - F14
     - A metal-only claim rested on the database alone. The masks that a
       chip team orders follow from the merged GDS, which nothing compared
       with the base.
     - serious
     - An own check compares the top's merged GDS with release 1.2's on
       every layer of the kit's layer table. It fails on any difference in
       Metal1 or below and on Via4 and above, and lists the area of change
       of every other layer.
     - ``make check-gds-compare``, in ``make signoff`` and the hand-off,
       with a copy that has one inverter moved, which it must refuse.
     - fixed: only Via1, Metal2, Via2, Metal3, Via3 and Metal4 differ
       (signoff-09)
   * - F15
     - Three faults of the membership and the elastic buffer, found by tests
       at the top's ports and by reading the crossings. A lane that joined a
       group already stepping started at its drain position, while the
       others' read pointers trailed theirs by the credits in flight, so it
       read about two words ahead and set ``misaligned`` at every mark. A
       member's timeout counted only while it held no credit, so two members
       that fell silent together left one ``STEP_TIMEOUT`` after the other,
       and at ``DESKEW`` 148 and 149 with ``STEP_TIMEOUT`` 92 lane 0 lost 76
       words. A
       draining lane's read pointer jumped to its drain position in one
       cycle (from 69 to 255 when ``DESKEW`` went from 186 to 0, six Gray bits
       at once), so the lane side could take a mixed value for ``full`` and
       drop a word.
     - serious
     - The top has a step register per lane, and a joining lane sits out the
       steps that the others had credited and not yet read when its pointers
       were set. The timeout counts cycles without a credit pulse, so members
       that fall silent together leave together, ``STEP_TIMEOUT + 3`` cycles
       after their last pulse. A lane out of the step drains one word a cycle
       and never moves back, and its clear to zero in a lane reset comes
       while the lane side's synchronizer of the read pointer is held in
       reset.
     - ``+test=lanereset``: lanes 3 and 0 rejoin and lane 3 after a reset at
       one lane clock phase, lanes 1 and 3 silent together and apart; the
       partition bench's assertion on ``read_gray`` and its ``buffer`` drains.
       Each fails on the RTL before the fix (member-01).
     - fixed (member-01, release-1.9)
   * - F16
     - Release 1.9's join took the steps to sit out from the lowest-numbered
       settled member's credits. A member on which the step waits, silent
       until its timeout or held for less, holds fewer credits than the
       others, so a lane that joined then started ahead of the group, stayed
       pending with ``misaligned`` set, and while it was a member the others
       kept the stall's backlog (119 words at ``DESKEW`` 9), far over the lane
       latency limit.
     - serious
     - The top takes the largest count of the aligned settled members, or of
       every settled member when none is aligned. The count is found in the
       joining lane's first cycle and brought up to the pointer edge in its
       second, so that the compare tree stays off the late ``adv_ready``.
     - ``+test=lanereset``: lane 3 joins while the step waits on lane 0,
       silent and held, and lane 0 joins while it waits on lane 1 with the
       credits on lanes 2 and 3. Each fails on release 1.9's RTL (member-03).
     - fixed (member-03, release-1.10)
   * - F17
     - Release 1.10's join took the largest count of the aligned settled
       members. When the step waited on every aligned member, a pending
       member that kept up was left out, and the joining lane started ahead
       of the group (``LANE_STATE`` 0x9A). A member whose ``DESKEW`` was
       lowered while it stepped held the cut as credits beyond the others'
       for as long as it stayed, and every later rejoin took them and started
       behind (0x6A), where release 1.9 had aligned such rejoins unless that
       member was the lowest-numbered. A lane still sitting out was not
       counted at all.
     - serious
     - The top counts every member that is settled or sitting out, aligned
       or pending, and a lane sitting out adds the steps it has left. It
       keeps a copy of each lane's ``DESKEW`` from the writes that the lane
       acknowledges and counts a member as at the ``DESKEW`` it had when it
       joined. While a lane is aligned, a lane whose mark has disagreed since
       it joined is left out. At the pointer edge the late ``adv_ready``
       picks one of four sums found from registers.
     - ``+test=lanereset``: joins beside a pending member while every
       aligned one is held, after a member's ``DESKEW`` is lowered, beside a
       lane sitting out, beside a lane that came out behind, across the end
       of a sitting out and across a timeout, and beside lanes that disagreed
       with a deciding lane that then left. Each fails on release 1.10's RTL
       or on a copy of the mend without the part that it tests (member-04).
       Joins after a ``DESKEW`` write to another lane, a write to another
       lane register and a read, which fail on a copy that loads the copies
       from those accesses (bench-06).
     - fixed (member-04, release-1.11)
   * - F18
     - Release 1.11 counted each member as at its join ``DESKEW`` and settled
       a joining lane at once on a count of zero or below. Once every
       counted member's ``DESKEW`` was below its join value, the step had
       read ahead by the smallest cut and every member counted below zero,
       so a lane that joined at the members' join ``DESKEW`` started that
       many words behind (cuts of 10, 8 and 12 at ``DESKEW`` 40: 8 words,
       ``LANE_STATE`` 0xA9), and every retry did the same.
     - serious
     - A count below zero settles the lane as leading. It takes one step at
       each of its own credits while the other settled members hold, until
       it has read the words by which the group was ahead, and the top drops
       the marks of those words. A leading lane counts the words it still
       has to read as below zero for a later join.
     - ``+test=lanereset``: lane 0 joins three times at ``DESKEW`` 40 beside
       lanes 1 to 3 lowered to 30, 32 and 28, the last with a frame mark in
       the words it reads alone. Fails on release 1.11's RTL (member-05).
     - fixed (member-05, release-1.12)

Review of the 160 MHz grade plan
--------------------------------

The plan for the 160 MHz grade was read against the requirements, the locked
limits, the kit's SRAM Liberty and the locked testbench before the work
began, and fixed for each finding (G1 to G5). The last three rows are the
findings of the review of release 1.3 that the grade's work took up.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - The SRAM budget took the single-port macros' clock to output and
       left out the capture register's setup. The buffer's read port
       (5.4 to 5.85 ns derated) reached the word register through a mask and
       a load multiplexer, about 6.2 ns against 6.0 ns.
     - serious
     - Each read is budgeted as clock to output times 1.05 plus setup.
       Every read register takes the SRAM output with no logic in front of
       it, sits over its pin, and its macro's clock leads it by 0.3 ns.
     - grade-01 (the buffer's read -0.221 ns), grade-02 to grade-04, and
       sign-off's slack check at 6.25 ns (signoff-10)
     - fixed: partition +0.223 ns (signoff-10) and top +0.566 ns
       (signoff-11) at 6.25 ns, the buffer's read the partition's worst
       path
   * - G2
     - The plan gave each worst path a 1.27 ns shortfall, the period cut
       alone, which pushed toward added RTL stages that the cycle budgets
       and the locked bench cannot absorb.
     - serious
     - The shortfalls are measured first, and layout fixes come before RTL.
     - grade-01: only the five SRAM read classes missed, by up to
       0.238 ns; the top met with +0.567 ns
     - fixed: no stage added; the RTL change only removes logic in front of
       read registers
   * - G3
     - The bench's latency figures come from fixed offsets after the frame
       step, so a cycle added to a top register read or before the
       correlator would move them unseen.
     - serious
     - The offsets stay. Only lane register accesses through an SRAM gain a
       cycle, within the 16 that the bench allows.
     - Bench figures at both grades: lane latency 9 and 8, fit 75, steering
       94 (signoff-10)
     - fixed
   * - G4
     - The bench is locked, and mutants are drawn again in changed logic.
       A survivor there cannot get a test, so the work would be blocked.
     - serious
     - Sign-off's mutant check runs on each RTL change. A survivor in new
       logic that the bench cannot reach is named with the case that would
       catch it.
     - Mutants at 7.518 ns on the RTL of commit 2dcaccb (signoff-10); at
       6.25 ns the check cannot run, since the bench's ``registers`` run
       fails on the unmutated RTL (bench-160-01)
     - fixed in release 1.5: a partition bench catches both (R1 below)
   * - G5
     - The outline is fixed by the locked goals, and 52.3% to 53% leaves
       about 2.3% of standard-cell area for 6.25 ns.
     - moderate
     - The cost is measured and recovered on paths with slack: synthesis at
       7.518 ns, area recovery after the tree's repair, 139 rows kept.
     - grade-01, grade-04, the floorplan check (signoff-10, area-02,
       release-1.6)
     - fixed in release 1.6: 52.1% in 139 rows (area-02); release 1.5
       read 54.4% (signoff-11), where the read registers and the
       coefficient selection took the rest (grade-04)
   * - V1
     - After release 1.3's change, 648 registers and gates of the top's
       column lay beyond 200 um of a complete island (316.7 um at worst).
     - moderate
     - The new layout places the islands again at both levels.
     - Spare cell check (signoff-11)
     - fixed: 169.0 um in the partition and 176.9 um in the top
   * - V2
     - A mutant draw with another seed caught 24 of 30 in the partition
       and 25 of 30 in the top, under the 85% bar.
     - moderate
     - In release 1.5 the draws with ``--seed 2`` and ``--seed 3`` were
       run at both levels and both grades. Each survivor in reachable
       logic got a case, and each one left standing has its reason in
       mutants-04 and mutants-05.
     - mutants-04, mutants-05
     - fixed: every draw meets both bars at both levels and grades
   * - V3
     - No grade faster than 133 MHz had been closed, and nothing recorded
       which paths and cycle budgets set the speed.
     - moderate
     - Run grade-01 tables the paths by class; the design specification's
       section on core clock grades gives what sets the speed and the cycle
       budgets.
     - grade-01, signoff-10
     - fixed

Review of release 1.4's verification
------------------------------------

Release 1.4 left the 160 MHz grade open on the locked bench, and two of its
mutants without a test. Release 1.5 opened the bench and took each finding
up. The rows below give each case of bench-160-01, the two reset mutants,
the survivors of release 1.3 that were still standing, and the other draws
(V2 above). The RTL and the layouts did not change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - B1
     - The ``PREDICT`` write after a window was placed 513 core cycles
       after the frame step. At 6.25 ns the deskew backlog drains before
       the frame ends, so the write landed 6 cycles before the window and
       moved it, and the model's expectation no longer applied.
     - serious
     - The write is placed from lane 0's own timing, after the later of
       513 steps and the core edge that follows the pins' capture of the
       window's last word. The run fails unless the write lands 1 to 4
       cycles after that word.
     - ``registers``; bench-02 shows it failing with the old placement at
       6.25 ns
     - fixed
   * - B2
     - Lane 3's lost-word count was read 400 core cycles after a hold
       scheduled 320 lane cycles ahead, which is before the hold at
       6.25 ns, so the top-up to 8 modulo 16 came from a stale count.
     - serious
     - The count is read by lane time, a few lane cycles after the hold
       starts, plus the cycles for it to cross. The overflow check before
       it is timed the same way.
     - ``registers`` (72 words lost at both grades, bench-02)
     - fixed
   * - B3
     - The history sweep compared each record with the model's, which
       writes a frame's record up to 14 cycles before the lane does. A
       read that reached the SRAM in between returned the old record, as
       the interface specification allows.
     - serious
     - The bench accepts the old record only for a read requested within
       a bound that the interface specification now states (Where
       requests meet, History SRAM), and fails any later read. Moving the
       model's write would need a tolerance of its own, since the lane's
       access follows a pointer synchronizer of unknown phase.
     - ``average`` and ``registers`` (bench-02); the bound made shorter
       fails both
     - fixed
   * - B4
     - Other delays in the bench might be counted in core cycles for
       events that the lane times.
     - moderate
     - Every such delay of the bench and model was read and is listed in
       bench-02, changed or with the reason it holds from 6.25 to
       7.518 ns. All twelve runs pass with seeds 1 to 8 at 6.25, 6.9 and
       7.518 ns, and on the netlists from zeros, ones and random starts
       at both grades.
     - bench-02, release-1.5
     - fixed
   * - R1
     - ``u_regs.deliver_template`` and ``u_regs.deliver_history`` without
       their reset survive (G4). Only a core reset with no clock edge in it
       shows them, and at the top's ports the partition's reset always
       spans two edges.
     - moderate
     - The interface specification states what the partition's ports do
       after such a pulse (Core reset pulses within one cycle). A
       partition bench drives ``ttp_lane`` alone and pulses the reset in
       every cycle of a template and a history read. It is an extra bench
       of both partition configurations, which sign-off counts outside a
       release only.
     - Partition bench runs ``template`` and ``history`` (lanetb-01),
       mutant check of ``ttp_lane`` and ``ttp_lane_160`` (mutants-05)
     - fixed: both caught at both grades
   * - O1
     - Release 1.3's survivor: ``centre_chosen[3]`` stuck at 0 in the
       partition.
     - minor
     - None. The chosen centre is at most ``LAGS`` - 2 (2 at four lags, 4
       at six), so bit 3 is never set.
     - mutants-04; mutants-10 (the six-lag partition's standard draw, 13)
     - stands
   * - O2
     - Release 1.3's survivor: the peak-ready condition of the centre
       choice stuck at 1.
     - minor
     - None. Tracking reads the chosen centre two cycles after the peak
       result, and its inputs do not change in between, since the next
       window ends 19 cycles or more later.
     - mutants-04
     - stands
   * - O3
     - Release 1.3's survivor: the lane reset synchronizer's first flop
       stuck at 1, whose latency the specification left open.
     - moderate
     - The interface specification now states that the words sampled at
       the first six lane clock edges after ``lane_rst_nN`` rises are
       dropped, and the registers run checks the count of lost words
       after a lane reset to the word.
     - ``registers`` (mutants-04)
     - fixed: caught
   * - O4
     - Release 1.3's survivor: ``member_delayed`` without reset in the
       top's draw.
     - minor
     - None. It is used only together with ``member``, which the same
       reset clears, and it loads the cleared ``member`` at the first edge.
       A pulse with no edge in it while ``adv_member`` changes gave
       identical traces at the partition's ports.
     - lanetb-01
     - stands
   * - O5
     - Release 1.3's survivor: the reset term of a partition's settings
       branch enable stuck in the top's draw. Since release 1.6 also the
       settings gate's test pin inverted (top 15), which holds the gate
       open in functional mode.
     - minor
     - None. The gate then opens more often, and every register on the
       branch loads only under a condition that opens it anyway, or takes
       back its own value.
     - mutants-04, mutants-06; both in the top's standard draw at four and
       six lags (bench-04, mutants-10)
     - stands
   * - O6
     - Release 1.3's survivor: bit 62 of a top history record stuck at 0.
     - minor
     - None at four lags: it is bit 2 of the record's centre, at most 2
       with ``LAGS`` = 4. At six lags the centre reaches 4 and sets it.
     - mutants-04; at six lags the top's standard draw catches it (17,
       ``template``, mutants-10)
     - stands at four lags; caught at six
   * - S1
     - Draws with ``--seed 2`` and ``3``: the history SRAM's read enable
       held high during its writes (lane-s2 12, lane-s3 10, top-s3 21).
     - minor
     - None. The macro then passes the written record to its output, which
       is loaded only in the cycle after a read, and the frame writes its
       record several cycles after its own read while every register read
       is held off.
     - mutants-04
     - stands
   * - S2
     - Clock-gate enables stuck open: the core branch (lane-s2 105,
       lane-s3 104) and the settings branch (lane-s3 96).
     - minor
     - None. The extra edges shift the sample line while stopped, which is
       refilled before any window, and every settings register loads only
       under a condition that opens the gate anyway.
     - mutants-04
     - stands
   * - S3
     - Registers without reset whose input the reset clears at every edge:
       ``ack_d2`` (lane-s2 15), ``s1_last`` (top-s2 30), ``old_ready``
       (top-s2 34) and the step's ``credit_seen`` (top-s2 94).
     - minor
     - None at the top's ports, where the core reset spans at least two
       edges. At the partition's ports, ``s1_last`` shows under a pulse
       with no edge in it, and the partition bench's ``window`` run
       catches it on a copy of the RTL; ``ack_d2`` does not show, since
       the request that it gates is cleared by the same reset.
     - lanetb-02, mutants-04
     - stands in the top's draws
   * - S4
     - The frame-end slot flag ``next_full`` kept at 1 or set on the
       inverted condition (lane-s2 25, top-s2 105).
     - minor
     - None. The next slot is read only at a mark that ends a complete
       window with no update in flight, where ``next_full`` is 1 in both
       designs.
     - mutants-04
     - stands
   * - S5
     - A lane's fit outputs and peak-edge flag loaded on the inverted or
       held presentation condition (top-s3 100, 104 and 107).
     - minor
     - None at the top's ports. The outputs then take the presented values
       a few cycles early, and the top captures them only in the cycle
       after the presentation. The peak-edge flag is read only after both
       designs have loaded it.
     - mutants-04
     - stands
   * - S6
     - The fit's ``s2_negative`` loaded with stage 1 empty (top-s2 107),
       and the lane reset's pointer clear at the first lane edge instead
       of the third (top-s3 1).
     - minor
     - None. The stale sign is read only with ``s2_valid``, which falls with
       it. The core side sees the lane down no later than either pointer
       jump and ignores both from then on. Read in the RTL, not simulated:
       the changed clear holds the pointers at zero only for two lane edges
       after the accept falls, not for as long as it stays low, so at
       power-up, with both registers of the accept synchronizer (which has
       no reset) at 0, the pointers would never be cleared. The mutant check
       starts from all ones, which clears them at the first lane edge, or
       from zeros, where they are already zero, so no run and no pin
       reaches that start (member-04).
     - mutants-04
     - stands
   * - S7
     - The lane reset synchronizer's test-mode multiplexer (top-s2 14).
     - minor
     - None in functional operation: it changes the lane reset only while
       ``test_mode`` is high, for which the specification defines scan
       shift alone.
     - mutants-04
     - stands
   * - S8
     - ``FRAME_INDEX`` bit 10 stuck at 0 in its increment (lane-s2 14).
     - minor
     - None in the bench's time, on the reading that a run would need
       1,025 recorded frames of 512 words, about 4.2 ms simulated. Frames
       of about 20 words still record at the lowest ``PREDICT`` with a
       two-coefficient template, so 1,025 of them take about 0.16 ms, near
       a second of bench time (mutants-09, by reading, not simulated).
       Release 1.8's ``frames`` run keeps lane 3 pending on 20-word frames
       until it has recorded 1,025 and then reads ``FRAME_INDEX``.
     - mutants-04, mutants-09; ``frames`` (bench-04): the copy with bit 10
       stuck at 0 fails at 6.25 and 7.518 ns, and the six-lag partition's
       ``--seed 2`` draw catches the mutant (16, mutants-10)
     - fixed
   * - S9
     - ``end_seen`` set by a restart instead of cleared (lane-s3 105).
     - moderate
     - At the partition's ports the RTL clears the due slot and presents no
       result when ``ctl_run`` falls at a mark that ends a complete window
       and rises again within 12 cycles, and the mutant presents it. The
       specification does not say what so fast a restart does, and the top
       cannot restart that fast. Release 1.7 states the rule in the interface
       specification (Averaging) and the partition bench checks both sides
       of it.
     - mutants-04, lanetb-03: the copy with ``end_seen`` set by a restart
       fails the ``window`` run, and the ``--seed 3`` draw catches lane-s3 105
       with the partition bench. The block bench alone does not: a join at
       the top whose restart reaches the lane before the commit of a window
       that ends on the frame's last words might show it, by one cycle on
       a reading of the RTL (mutants-09). Release 1.8's ``lanereset`` run
       makes that join (bench-04): the earliest join that keeps the lane in
       the fit restarts it in the commit's own cycle, where the restart
       wins in this RTL and in the mutant alike, and an earlier one lands
       in the frame step's own cycle and leaves the lane out of the fit.
       A rise of ``ctl_run`` at the top only follows a stop, whose frame is
       not fitted. A copy in which the commit wins over a restart of the
       same cycle fails the new case.
     - fixed at the partition's ports; closed for the block bench: no
       sequence at the top's ports shows it

Review of release 1.5's area and idle power
-------------------------------------------

Release 1.5 filled 54.4% of the partition's core against the 52% that the
outline was sized for, and its idle power ratio read 12.2% at the slow
corner against the 12% aimed at since release 1.1. Release 1.6 took each
cause up on a new layout of both levels, with the locked bench judging
every RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - A1
     - Synthesis folded the coefficient selection after the template
       registers into each of the eight multipliers that read a
       coefficient: 151,339 um2 for the correlator alone against 141,772 um2
       with release 1.3's registered coefficients, at every period tried.
     - serious
     - A keep attribute on ``coef_a`` and ``coef_b``, so that the selection
       is built once (141,079 um2). Proved equal to release 1.5's RTL.
     - area-01, area-02, rtl-area-01
     - fixed
   * - A2
     - Mapped at 7.518 ns and repaired at 6.25 ns, the partition's
       correlator and update paths took 1,519 upsized cells in the
       global-route repair, which kept 0.3 ns in hand. That margin came
       from release 1.1's estimates (corr-01), which now read at most
       52 ps kinder than the final extraction at the partition's registers.
     - moderate
     - The partition is mapped at the layout's period, and repair keeps
       0.15 ns in hand. Output ports, where the estimate read up to 263 ps
       kinder, are timed at the top with their own budgets.
     - area-02; sign-off's slack check at both grades
     - fixed
   * - A3
     - Each SRAM read landed in registers of its own for the correlator or
       the update and again for the register port: 64 more registers than
       one set needs.
     - moderate
     - One register for each SRAM's read data that both users load. The
       port waits for the correlator's and the update's accesses, so the
       two never load it in one cycle. The odd template's high half is kept
       once the word has been multiplied, since a port read may now load
       the register inside a window.
     - The bench's ``template``, ``average`` and ``registers`` runs, which
       rtl-area-01 shows reaching each new path; mutants-06
     - fixed; judged by the bench alone, since the registers differ from
       release 1.5's
   * - A4
     - The floorplan check had been eased to 53% at most in release 1.4.
     - minor
     - The check holds 52% within one row again, on both sides once
       routed.
     - ``make check-routed``
     - fixed
   * - P1
     - Idle power stayed at 8.57 mW typical while the workload fell. The
       free-running trees took 2.68 mW against 2.31 mW in release 1.1: the
       read registers' own gates hang on the free-running tree, and the
       tree reached each with a branch of its own, or with a chain of
       buffers in front of the gate for its delay.
     - moderate
     - After the tree, the buffers in front of each clock gate move behind
       it, so that the gate stands at the root of its branch and the
       delay runs only while it is open. The word gate and the fit delay
       line behind it join the crossing region, where the free-running
       tree goes anyway.
     - power-05, ``make check-idle-power`` at both grades
     - fixed
   * - P2
     - Thirteen registers of the register block (the request sequence and
       the run and membership state) ran on the free-running branch and
       loaded their own value in almost every cycle of the idle run, each
       behind its own chain of the tree.
     - moderate
     - A clock gate that opens only while a request is up or under way, or
       while run, member or their copies differ.
     - power-05; the bench at both grades, mutants-07
     - fixed
   * - P3
     - Gates placed beside the core clock pin, tried first for P1, took
       the tree builder's delay chains in front of each of them on the
       free-running side and raised the idle power (12.3% at the slow
       corner).
     - minor
     - None kept: only the root gate of the gated branch stands at the
       pin, and P1's step puts every other gate at the root of its own
       branch.
     - power-05
     - closed
   * - P4
     - The tree builder's result moves with small changes of placement: two
       layouts that differed only in the root gate's row read 12.0% and
       12.8% at the slow corner.
     - moderate
     - None in the flow. The ratio is read on every layout, and the figure
       of the released layout is the one that counts.
     - power-05
     - open

Review of the release 1.5 testbench
-----------------------------------

The testbench of release 1.5 was read again after it was locked for the
area and power work of release 1.6. The findings were raised by reading
alone, each checked against the bench's code, and where the finding as
first raised differed from the code, the row gives what the code does.
Release 1.7 opened the bench again and answered every row. Each new or
tightened check was seen to fail on a copy of the RTL with the fault it
aims at, and passes on release 1.6's RTL, whose netlists release 1.7 keeps
byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix wanted
     - Covered by
     - Status
   * - T1
     - The history sweep of the ``average`` run (``check_history``) accepts
       a frame's old record for a read requested up to 4 cycles after the
       core edge that follows the capture of the word crediting the
       window's last word. That is the 9-cycle access bound of the interface
       specification (Where requests meet, History SRAM) less the 4-cycle
       read path, and ``history_collision`` in the ``registers`` run uses
       the same bound. The 9 cycles count a metastable synchronizer cycle
       that simulation never shows, and every queued step adds a cycle,
       counted from the model and with no cap. A lane whose history access
       came one cycle late passes.
     - serious
     - In simulation the bench's bound is the stated bound less the
       metastable cycle. The queued-step term gets a stated maximum in the
       interface specification, and the bench asserts it.
     - ``average`` and ``registers`` with seeds 1 to 3 at 6.25, 6.9 and
       7.518 ns, and every run with seeds 1 to 8 (bench-03, release-1.7).
       A copy of the RTL with the history access one cycle late fails both
       at 6.25 and 7.518 ns.
     - fixed: the bound is 8 cycles, the interface specification caps the
       queued steps at 256 - ``DESKEW`` and the model fails above it, and
       both sweeps aim a read at the first cycle past the bound
   * - T2
     - ``lane_cases_reset_in_template_write`` in the ``resets`` run cuts
       lane 3's template write with a full core reset at 8 points and
       accepts the old or the new word at each of them, without noting
       whether ``reg_ack`` had risen. The points fall from the first to the
       fourth core edge after ``reg_req`` rises, while the write is
       performed at the fifth and ``reg_ack`` rises at the sixth, so no
       point reaches the acknowledge. A design that acknowledges a write
       and then loses it passes.
     - serious
     - The sweep runs on past ``reg_ack``. The case records whether the
       acknowledge came before the reset fell and then requires the new
       word, and keeps old or new for the earlier points.
     - ``resets`` with seeds 1 to 3 at 6.25, 6.9 and 7.518 ns (bench-03).
       Six of the 16 reset points fall after ``reg_ack``. A copy of the RTL
       that performs the write one cycle after ``reg_ack`` fails it at both
       grades.
     - fixed
   * - T3
     - The partition bench's ``buffer`` run (``run_buffer``) allows up to
       6 fewer credits than words after a full core reset, where the
       interface specification (What a reset clears) drops the words of
       4 lane cycles. It allows 6 fewer again after a short pulse, where
       the count is exact. A credit pointer that restarts at word 2 passes.
     - serious
     - At most 5 words dropped after a full reset (4 lane cycles and the
       phase of the release). After the pulse the count must equal the
       credits of the first phase, and it is taken at the pulse, because
       the count taken a cycle earlier can hold one credit from before it.
     - Partition bench ``buffer`` run at both grades (lanetb-03). Copies
       whose credit pointer restarts at word 1 or 2 fail it.
     - fixed after a full reset. After a pulse the count taken at the pulse
       bounds the credits from above but is not required exactly, because
       T5 makes the replay a bound (what a design that credits late only
       after a pulse would do is not caught)
   * - T4
     - ``frames_end_after_commit`` in the ``frames`` run aims at cycles
       read from this RTL's traces. It puts lane 1's mark 12 core edges
       after its window's last word, from the 11-cycle commit, and counts
       records taken 33 to 38 cycles after the step, where they meet the
       fit's multiplier request for its second lane. The lane clocks'
       drift spreads the mark over 11 to 13 edges, so a design that
       commits at 13 cycles, within the 14 of the interface specification
       (Averaging), is never exercised at its edge.
       ``average_count_in_update`` in the ``registers`` run times its
       ``AVERAGE_COUNT`` write from the model's window end and never checks
       that it lands between the window's last word and the commit.
     - serious
     - The mark is swept over the whole stated commit range, and the
       landing cycle of each write is checked against the ports, as
       ``predict_after_window`` already does for its ``PREDICT`` write.
     - ``frames`` and ``registers`` with seeds 1 to 3 at 6.25, 6.9 and
       7.518 ns (bench-03). Lane 1's next mark is swept over 1 to 16
       capture edges after its window's last word, and each
       ``AVERAGE_COUNT`` write must land 1 to 4 cycles after the last word.
       A copy that commits 3 cycles later fails ``frames``, and one that
       takes ``k`` and ``AVERAGE_COUNT`` 2 cycles late fails ``registers``.
     - fixed. Release 1.8 lands the ``AVERAGE_COUNT`` writes in turn in
       the cycle of the window's last word and in the cycle after, and the
       copies that take them one and two cycles late fail ``registers`` at
       6.25, 6.9 and 7.518 ns with seeds 1 to 3 (bench-04)
   * - T5
     - The interface specification (Core reset pulses within one cycle)
       makes a partition's replay of every word written since the last
       full core reset required behaviour after a pulse between two edges,
       and the partition bench's ``buffer`` run asserts it. This is an
       artefact of this RTL. It cannot hold past 256 words, since a lane
       credits only while its credit pointer is at most 256 words behind
       the write pointer, and it sits badly with "the elastic buffers
       restart empty" (What a reset clears). The top's reset synchronizer
       keeps the partition's reset low over at least two edges, so the
       chip never sees such a pulse.
     - moderate
     - The specification states what a partition-level pulse shorter than
       the minimum may do (no port transfer accepted, replay bounded to
       the words still held), and the bench tests only that.
     - Interface specification (Core reset pulses within one cycle),
       partition bench ``buffer``, ``template`` and ``history`` runs
       (lanetb-03). Copies without the 256-word credit term, and with
       ``req`` without reset, fail them.
     - fixed
   * - T6
     - For a frame without a steering word, the lane latency figure
       (``compute_figures``, from the reads of ``probe_frame_step``) places
       the frame step between two ``FRAME_NUMBER`` reads acknowledged 3 or
       4 cycles apart and takes the late end. With seed 8 at 6.25 ns the
       ``workload`` run reads 11 against the limit of 10, where a probe at
       the correlator input saw 8. The figure's error is larger than its
       margin.
     - serious
     - A method whose error at the block's ports is below one cycle, or
       the bracket stated and subtracted, with the figure within the limit
       at every seed and period.
     - ``workload`` and ``latency``, seeds 1 to 8 at 6.25, 6.9 and
       7.518 ns, against a probe at the correlator input in every frame
       (latency-01). Figures 7 and 8, never below the probe and at most a
       cycle above it. One more register stage before the correlator
       input raises the figure by one, three put ``workload`` at 11.
     - fixed
   * - T7
     - The partition bench's ``window`` run (``run_window``) checks that
       ``FRAME_INDEX`` stays 0 after each pulse. The frame without a pulse
       peaks on an edge lag and records nothing either, so this check
       cannot show whether an update ran. The ``HIST_DATA_LO`` value cannot
       either, because record 0 is never written. Only ``LANE_STATUS``,
       read 40 cycles on, and the acknowledge of the ``HIST_DATA_LO`` read
       tell the cases apart.
     - minor
     - The ``FRAME_INDEX`` check is no longer counted as evidence, or the
       run gets a frame that does record, so that an update left pending
       after the pulse would move ``FRAME_INDEX``.
     - Partition bench ``window`` run, whose frames now record
       (lanetb-03). A copy with ``u_peak.half_ready`` without reset fails it
       on ``FRAME_INDEX``, where ``LANE_STATUS`` reads 0.
     - fixed

Review of the release 1.6 RTL change
------------------------------------

The partition's RTL change of release 1.6 (the selected coefficients kept
as nets, the template word and the low half of a history record in one
read register that the correlator or the update shares with the register
port, and the register block's request and run state behind a clock gate of
its own) was read against the design and interface specifications. No
serious fault was found. Release 1.7 answers the three rows below without
a change to the netlists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - L1
     - The shared read registers are correct only because the register
       block starts a template read only when the correlator does not read
       in that cycle, and a history read only outside the window end and
       the update's span. Nothing asserted it, so a change that moved the
       correlator's load by a cycle, or ended the history's busy term before
       the update had used the record, would be seen only by the
       ``template`` run or the ``average`` sweep, if at all.
     - moderate
     - Two assertions in ``ttp_lane``, left out of synthesis:
       ``template_word_turns`` (the correlator's and the port's loads of
       ``template_word`` never share an edge) and ``record_low_turns`` (a
       port load of ``record_low`` never falls in the update's span or on
       its load edge).
     - rtl-assert-01: both benches pass at 7.518 and 6.25 ns with the
       assertions in, and each fires on a copy with the register block's
       wait removed. The partition bench never reaches either.
     - fixed; both netlists byte-identical to release 1.6's
   * - L2
     - Three comments in the partition's RTL still described release 1.5:
       the register block's reads in a register of their own, two
       register-block clock branches where there are three, and one read
       register per SRAM where the high half of a history record lands in
       two.
     - minor
     - Reworded.
     - Reading
     - fixed
   * - L3
     - The design specification said that every clock-gate enable is a
       register or a short decode of registers, except the start of a
       request. The register block's control gate also takes the top's run
       control across the boundary and the core reset, and the enable
       figures quoted there came from a layout before that gate.
     - minor
     - Both terms added to the exception, with the control gate's enable
       slack from release 1.6's sign-off.
     - Design specification (Run, stop and idle), from run release-1.6
     - fixed

Survivors of the ``--seed 1`` draw in the history logic
-------------------------------------------------------

The ``--seed 1`` draw is not the standard one. Run mutants-04 left its survivors in the history logic
unread, and release 1.7 drew it again on release 1.6's RTL at both levels (mutants-08). Each row is one
survivor as drawn on that RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - H1
     - lane 25: ``record_ok`` stuck at 1 in ``history_write``, so a frame skipped on an edge peak writes
       a record.
     - moderate
     - A skipped frame's slot at ``FRAME_INDEX`` is read before and after that frame.
     - ``average`` (mutants-08)
     - fixed
   * - H2
     - lane 105: ``history_index`` loads without ``reg_write``.
     - moderate
     - ``HIST_INDEX`` must survive a restart and a commit after a ``HIST_INDEX`` read with other write
       data.
     - ``average`` (mutants-08)
     - fixed
   * - H3
     - top 25: lane 3's ``sum_late[9]`` stuck at 0 in ``toward_early``.
     - moderate
     - A move toward a late sum of 694 against an early one of 607.
     - ``average`` (mutants-08)
     - fixed
   * - H4
     - top 105: lane 0's result slots not restarted by a join.
     - moderate
     - The interface specification (Averaging) now states what a join does to a presentation still
       due, and a join before the presentation is made at both levels.
     - ``lanereset`` and the partition bench's ``window`` run (mutants-08)
     - fixed
   * - H5
     - top 28: lane 0's ``end_seen`` set in every cycle but the commit.
     - minor
     - None at the top's pins, which stop a lane only at a frame step. The partition bench shows it.
     - Partition bench ``window`` run (mutants-08)
     - closed
   * - H6
     - lane 13, 20, 96 and 103: ``count_after[3]`` inverted after its enable, ``next_full`` kept at 1,
       ``count_before`` loaded at every other edge, ``inflight`` dropped from the due slot's load.
     - minor
     - None: no sequence at the partition's ports shows them (the reason for each in mutants-08; lane
       20 as S4).
     - mutants-08
     - closed

Review of the release 1.7 testbench
-----------------------------------

Release 1.7's testbench (rows T1 to T7 answered, the lane latency figure bounded to the cycle, two
assertions on the shared read registers, the partition bench extended, ``LAGS`` in one package) was
read against the requirements, both specifications and release 1.6's bench. Release 1.8 answers the
five rows below with bench and specification changes only. The RTL and both four-lag layouts are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - N1
     - The lane latency figure counted from the first core edge at or after a word's capture at the
       pins, so it dropped the part of a cycle before that edge, and simulation never shows the
       metastable synchronizer cycle of the design specification's count. A copy with two more stages
       before the correlator input would have read 10 and passed the limit.
     - serious
     - The figure counts from the crediting word's capture at the pins, rounded up to whole core
       cycles, and adds the metastable cycle, so that it is an upper bound of the latency in silicon at
       the phases run. The interface specification states the definition once.
     - Interface specification (Elastic buffer and common step, Lane latency); ``workload`` and
       ``latency`` with seeds 1 to 8 at 6.25, 6.9 and 7.518 ns, and at 7.518 ns at six lags
       (latency-02). The figure reads 9 or 10 and equals the probe at the correlator input in all 64
       runs. One more stage reads 11 and three read 12 or 13.
     - fixed
   * - N2
     - At ``LAGS`` = 6 the partition bench's window, restart and join trials expected the four-lag
       record and position, and the block bench's peak and saturation cases and the frames run's
       window placement assumed four lags.
     - moderate
     - Every expected record, position and pulse placement follows ``LAGS``, and the interface
       specification gives the arithmetic for any even ``LAGS`` from 4 to 8.
     - Interface specification (Number of lags); both benches at ``LAGS`` 4, 6 and 8 (lags-02);
       damaged copies at six lags fail each check that follows ``LAGS`` (lanetb-04, bench-04).
     - fixed
   * - N3
     - The history sweep's guard failed only when no read was aimed at the access bound, not when none
       landed one cycle past it, so with steps queued at the credit edge the access-one-cycle-late
       copy of bench-03 passed.
     - moderate
     - Each sweep fails unless a read with no step queued was requested exactly one cycle past the
       model's bound, and the collision case compares its bound with that cycle.
     - ``average`` and ``registers`` with seeds 1 to 3 at 6.25, 6.9 and 7.518 ns (bench-04). The
       access-one-cycle-late copy fails every one of them.
     - fixed
   * - N4
     - After a core reset pulse shorter than the minimum, the buffer run checked only an upper bound on
       the credits, so a lane that never credits again passed.
     - moderate
     - The interface specification states what restores a lane after such a pulse (every word after
       the pulse, or every word from the write pointer's return to word zero when more than 256 were
       written), and the buffer run holds the credits between that and the words held.
     - Interface specification (Core reset pulses within one cycle); partition bench ``buffer`` run at
       both grades (lanetb-04). A copy whose credit side stays stopped fails.
     - fixed
   * - N5
     - In the team's simulator a failed assertion only printed, and the partition bench's ``BENCH
       PASS`` did not count it.
     - minor
     - A run passes only on the simulator's exit status 0, a last line of ``BENCH PASS`` and a log with
       no failed assertion or error, in both simulators and in the gate-level runs. The partition
       bench's template and history runs now reach the shared read registers' arbitration.
     - lanetb-04: the arbitration copies of rtl-assert-01 fail the partition bench in both simulators,
       and a copy that only fires an assertion fails both benches.
     - fixed

Review of the six-lag derivative plan
-------------------------------------

The plan's section on the six-lag derivative and its locked limits were read against the
requirements, the rest of the plan and the released project's records, specification, flow settings
and file lists. No run was made for the review itself.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - The first bounds allowed 169 rows (1,320,000 um2) against an estimate of 164, and the top
       6,780,000 um2, so they would have admitted a partition near 50%. The plan's single growth factor
       also scaled the scan swap and the fixed spares by area.
     - serious
     - Bounds of 165 rows (1,288,000 um2) and four such partitions in the top (6,621,000 um2). The rows
       come from the derivative's own netlist, mapped at 7.518 ns, by the flow's core sizing, and the
       floorplan check holds 52% within one row.
     - The derivative's floorplan check (162 rows, 51.7% routed, lags6-01) and sign-off's outline
       goals. The mended step logic's partition filled 162 rows to 51.5% only, and the check failed; 161
       rows are now given, filled to 52.0% (member-02)
     - fixed
   * - D2
     - The four-lag build reads its RTL by globs, so a second package beside the first would have been
       read by the release's synthesis and benches, and the partition's rows, views and GDS, which the
       top and the floorplan check read, live in one build tree.
     - serious
     - The derivative's package is ``rtl/lags6/ttp_lane_pkg.sv``, named only by the derivative's design
       descriptions and file lists. The derivative builds under ``build/lags6`` with the settings of
       ``flow/lags6``. ``make signoff`` compares the four-lag netlists and DEFs with release 1.7's
       hashes.
     - ``make check-release-hashes`` in ``make signoff``, with a changed netlist refused; the release
       run
     - fixed
   * - D3
     - The bench time at six lags was taken from a loaded run, and CI with the derivative's checks added
       would read about 24 minutes.
     - moderate
     - Sign-off's simulation time at six lags and 7.518 ns is measured on a quiet machine and kept near
       30 s; CI keeps to about 20 minutes.
     - On a quiet machine sign-off's ``--only design,bench`` read the twelve runs at six lags and
       7.518 ns at 28.8, 35.2 and 29.0 s (lags6-02). The release run's machine was slower throughout
       (its antenna check took 1,427 against 908 s): there the same command, alone after the release
       run, read 40.7 s at six lags and 39.1 s for the four-lag top at 133 MHz, and the whole sign-off
       runs read 36.9 to 41.5 s, and 44.7 s once (the four-lag partition at 160 MHz in ``make
       signoff``). Sign-off notes each sum over 40 s and passes its check (release-1.8). Each run's
       time is its processor time; ``average`` (2 ms simulated), ``latency`` and ``runstop`` (1 ms
       each) take 23 of the 40.7 s at six lags. The CI gate took 20.1 minutes with the derivative's
       steps (ci-12). The bench then drove its lane words and slept through its long waits more cheaply,
       11% fewer instructions in its long runs with every output unchanged (bench-05), and the CI gate
       runs its two mutant-bearing source checks beside each other. In release-1.9's whole sign-off runs
       the sum read 20.1 to 21.5 s over the six configurations on the machine of that run.
     - fixed on the machine of release-1.9: the bench's sum at 20.1 to 21.5 s, and the CI gate at
       6 minutes 43 seconds beside a sign-off run (ci-14). In bench-06's whole sign-off runs the sum
       read 32.1 to 40.4 s, over 40 s at 160 MHz, and 21.6 to 24.6 s alone on the same machine
   * - D4
     - Skew over all levels (0.464 ns of 0.6 at four lags) is set by the SRAM clock lead of 0.3 ns that
       6.25 ns reads needed, and the plan checked only insertion.
     - minor
     - The derivative is built at 7.518 ns, where the reads have over a nanosecond to spare, so its SRAM
       clock pins lead their read registers by nothing. Skew over all levels is read at each layout.
     - The clock tree check on the derivative (lags6-01, release-1.8): 0.553 ns over all levels at
       the slow corner, from the template SRAM's clock pin, which the tree itself reaches 0.14 ns
       before its read registers, to the top's own registers; 0.356 ns on the layouts of release-1.9
     - fixed

Survivors of the ``--seed 1`` draw outside the history logic
------------------------------------------------------------

Release 1.8 read the ``--seed 1`` draw's survivors at the top that lie outside the history logic
(bench-04). That draw is not the standard one, and after release 1.8's cases it reads 25 of 30 over all
modules and 17 of 20 in control logic.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - K1
     - top 18: the multiplier's operand bit 46 stuck at 1 in its first partial product.
     - moderate
     - The ``dark`` run's loop gains now have a nonzero low nibble, which no run had, so that partial
       product is used.
     - ``dark`` (bench-04)
     - fixed
   * - K2
     - top 0: ``busy_hold`` stuck at 0.
     - minor
     - None. The only pulse that needs the edge after ``busy`` falls is ``steer_valid``, and updates
       end while the loop runs.
     - bench-04
     - closed
   * - K3
     - top 8: bit 2 of the remote queue's write index ignored.
     - minor
     - None. Bit 2 is set only with four records queued, when ``rmt_ready`` is low.
     - bench-04
     - closed
   * - K4
     - top 12: lane 2's lost-word synchronizer output without its reset.
     - minor
     - None at the top's pins, as S3.
     - bench-04
     - stands
   * - K5
     - top 30: lane 2's ``s4_valid`` stuck at 1 in ``active``.
     - minor
     - Power only, as S2.
     - bench-04
     - stands
   * - K6
     - top 95: a take while ``ack_d2`` is high.
     - minor
     - None. The top clears ``cfg_req`` after ``cfg_ack``, so the request is low two cycles after the
       acknowledge and a new one rises no earlier than five.
     - bench-04
     - closed
   * - K7
     - top 97: lane 0's ``drop_event`` stuck at 1.
     - minor
     - Power only, as S2: the lost-word registers reload their own values.
     - bench-04
     - stands
   * - K8
     - top 108: lane 0's request register without its reset.
     - minor
     - None at the top's pins, as S3.
     - bench-04
     - stands

Survivors of the six-lag draws
------------------------------

Sign-off's standard, ``--seed 2`` and ``--seed 3`` draws at both levels of the six-lag derivative
(mutants-10) meet both bars with the block bench alone. Their survivors that no earlier row covers:

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - M1
     - top-s2 28: lane 1's peak search drops bit 16 of the second pair's winner where it compares the
       first two pairs. At four lags the negative peak at lag 3 tests that comparison; at six it sits
       at lag 5.
     - moderate
     - A second peak case in ``template`` puts every lane's peak at lag 2, from 2^16 to 2^17 - 1 and
       less than 2^16 above lags 0 and 1.
     - ``template`` at 6.25 and 7.518 ns at four and six lags; the copy fails and the draw drawn again
       catches 28 (bench-04, mutants-10)
     - fixed
   * - M2
     - lane-s3 20: ``frame_predict`` without its reset.
     - minor
     - None. It is loaded at the first word of every window and read only by that window's commit,
       and a core reset leaves no update pending.
     - mutants-10
     - closed
   * - M3
     - top-s3 23: lane 1's ``pick_early`` gives 0x100 where its lag matches none.
     - minor
     - None. Only a centre of 0 does that, and only a frame skipped on an edge peak picks 0, which
       neither writes its record nor adds to the sums.
     - mutants-10
     - closed
   * - M4
     - lane 99 of the standard draw, at four and six lags: ``u_regs.run`` without its reset.
     - minor
     - None at the top's pins, where ``ctl_run`` is low through every core reset and the open control
       gate loads 0 at each edge. With ``ctl_run`` high through a reset at the partition's pins,
       ``restart`` rises one cycle early, while everything that it clears still holds its reset value.
     - signoff-12, mutants-10
     - closed
