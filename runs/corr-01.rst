corr-01: the flow's timing against sign-off's, endpoint by endpoint
====================================================================

We timed release 1.1's routed layouts (signoff-07) with the flow's timer and extraction and compared
the worst 200 setup and 200 hold endpoints of each level and corner one by one with sign-off's own
slacks (``sta.tsv`` of its timing folder), in the functional mode at the slow and fast corners. Sign-off's
reports list only five paths a group, so the stage-by-stage trace comes from a second session: the flow's
timer on sign-off's SPEF and its constraints as read (``effective.sdc``). That session matched sign-off
within 3 ps at the worst endpoints (see below for the exceptions), so nearly every difference lay in the
parasitics. ``make corr`` (``flow/corr.mk``, ``flow/scripts/corr_paths.tcl``, ``scripts/compare_timing.py``)
repeats all of this in about 20 s on 4 threads, and ``make corr-stages`` does the same for the estimates
that repair decides on.

Cause
-----

The flow's final extraction differed from sign-off's in three ways. The platform's ``setRC.tcl`` sets
2 ohms a via cut where the technology LEF has 20, the router keeps those values in the database, and its
final extraction took them up, so the extracted nets had a sixth of sign-off's resistance. The SPEF was
read at nominal at both corners, where sign-off takes 12% more capacitance at the slow corner and 12% less
at the fast one. And the router's own extraction, with the via values put right, still read 3.4% more
capacitance in all than sign-off's OpenRCX (6% at the median net, mostly short nets), which left the slow
corner's worst setup slack 61 ps (lane) and 69 ps (top) under sign-off's. These partly cancelled, which
is why the worst figures already sat within 45 ps.

Repair decides on estimates, and there the gap was large. ``setRC.tcl`` prices Metal5 at 0.086 fF/um;
sign-off's routes average 0.11 to 0.13 fF/um, and the SRAM read buses about 0.25. In release 1.1's lane
the read path into ``u_regs.history_high[28]`` (sign-off's worst, 0.735 ns) runs from ``A_DOUT[60]``
through ``max_cap4943``, an ``sg13g2_buf_1`` driving 268 um of Metal5. The global-route estimate gave that
net 30.6 fF and the buffer 0.240 ns; sign-off extracts 78.6 fF and 0.455 ns. The estimate read the path
316 ps kinder (1.051 ns), and the estimate after the tree 154 ps kinder. That is the 0.2 ns that
``SETUP_SLACK_MARGIN = 0.5`` was covering. At the top, the same pattern came from weak cells and the
partitions' outputs driving long wires at 1.4 to 1.9 ns of slew (``u_lane0/adv_ready`` into 490 fF, whose
wire delay the estimate put at 0.17 ns against 0.54).

Fix
---

- Final parasitics: OpenROAD extracts the routed DEF with the kit's rules (``flow/scripts/extract.tcl``),
  and ``flow/flow.mk`` writes a copy for each corner with the capacitance unit scaled by 1.12, 0.88 and 1.
  The stage reports, the partition's and top's views and the own checks read these. The final database
  takes the technology LEF's resistance back (``flow/scripts/final_rc.tcl``).
- Estimates: ``flow/scripts/layer_rc.tcl`` (``LAYER_PARASITICS_FILE`` of both levels) has the LEF's via
  resistance, the rules' wire resistance (0.44 ohm/um in place of 2.5), Metal2 to Metal5 capacitance
  fitted to release 1.1's extracted routes (0.130, 0.146, 0.137 and 0.112 fF/um), 16% more on placement
  estimates, and each corner scaled as sign-off scales it.
- The top's flow constraints hold slews to 1 ns.
- Margins: ``SETUP_SLACK_MARGIN`` 0.3 ns in the lane (was 0.5) and 0.15 ns at the top (was none),
  ``HOLD_SLACK_MARGIN`` 0.1 ns in both.

Final figures
-------------

The flow's slack less sign-off's over the worst 200 endpoints of each side by either, in ps: mean and
range, and the worst-slack difference. Before is release 1.1 as the flow reported it; after is the same
layouts with the new final parasitics; release 1.2 is both levels laid out again with all the settings
above and the spare islands, the layouts of signoff-08, as ``make corr`` compared them in that run.

.. list-table::
   :header-rows: 1

   * - Level, corner, check
     - Before: mean (range), worst
     - After: mean (range), worst
     - Release 1.2: mean (range), worst
   * - lane slow setup
     - +20.5 (-27 to +115), +23.7
     - -3.4 (-16 to 0), -3.0
     - -5.4 (-15 to 0), -3.3
   * - lane slow hold
     - -27.7 (-88 to +35), -43.1
     - -8.5 (-61 to +1), +0.3
     - -8.6 (-61 to +1), +0.1
   * - lane fast setup
     - -10.7 (-34 to +9), -21.9
     - 0.0 (0 to 0), -0.1
     - -0.2 (-1 to 0), -0.3
   * - lane fast hold
     - +3.0 (-20 to +32), -2.5
     - -1.7 (-20 to +1), +0.3
     - -5.0 (-27 to +1), -0.1
   * - top slow setup
     - +33.7 (-33 to +349), +9.9
     - -0.3 (-1 to +1), -0.3
     - -0.6 (-2 to 0), 0.0
   * - top slow hold
     - -16.6 (-132 to +26), +14.6
     - -18.4 (-127 to +1), -0.6
     - -8.8 (-59 to +3), -6.7
   * - top fast setup
     - -13.2 (-21 to -8), -14.3
     - -0.3 (-1 to 0), -0.1
     - -0.1 (0 to 0), -0.1
   * - top fast hold
     - -3.1 (-38 to +27), +2.0
     - -2.1 (-52 to 0), -0.5
     - -4.2 (-47 to +2), -0.3

Largest differences before: lane slow setup ``u_buffer.read_gray[7]`` +114.5 ps and
``u_buffer.credit_bin[5]`` +102.8 (clock arrival 55 ps earlier at launch and 49 at capture, cells
+83 to +94 ps, every stage 8 to 11 ps faster on about 1 fF less load); lane slow hold
``u_history.u_macro/A_DIN[10]`` -87.8; top slow setup ``u_access_gate.u_cell/GATE`` +349.1 and
``u_multiplier.operand[7]`` +345.8 (``rebuffer700`` 70 ps and a ``nor4_1`` 151 ps faster on 25 and 8 fF
less). Over the 200 traced endpoints the clock arrival at launch and capture each moved 60 ps (lane) and
100 ps (top) at the slow corner and cancelled, and cells and wires gave the rest.

What is left after the fix is the timer. For a hold check at an output port whose delay counts from a
``-reference_pin``, the router takes the reference pin's late clock arrival with the 1.05 derate, where
sign-off takes the early one, so those ports read up to 127 ps (top, slow) and 52 ps (top, fast) worse
than sign-off; the ports' hold slack is 0.4 ns or more, so this costs nothing. The router also reads the
SRAMs' data outputs with a slower edge (0.129 against 0.097 ns on ``u_template.u_macro/A_DOUT[8]``), 15 ps
on the lane's read paths. Both are on the safe side.

Sign-off's figures on release 1.2's layouts (signoff-08): partition 0.761 / 0.203 ns (slow setup and
hold) and 2.837 / 0.072 ns (fast), top 0.874 / 0.315 and 2.744 / 0.086 ns. The flow's final reports read
0.758 / 0.203 and 2.837 / 0.072, and 0.874 / 0.308 and 2.744 / 0.086. Before the spares, a trial layout
with the same settings read 0.588 / 0.215 and 2.804 / 0.068 in the partition, and 0.945 / 0.275 and
2.773 / 0.082 at the top, with differences of the same size.

Where repair decides
--------------------

The same comparison of each stage's estimate, from the database saved after that stage's repair,
against sign-off's final figures (worst 200 of each side, release 1.1's layouts against signoff-07, then
release 1.2's layouts against signoff-08 by ``make corr-stages``). Mean and largest kindness in ps.

.. list-table::
   :header-rows: 1

   * - Level, corner, stage
     - Release, old estimates: setup / hold
     - Release, new estimates: setup / hold
     - Release 1.2: setup / hold
   * - lane slow, after the tree
     - -41 (+411) / -36 (+242)
     - -1 (+429) / -36 (+216)
     - -129 (+288) / +27 (+309)
   * - lane slow, global routing
     - +14 (+316) / -20 (+129)
     - +38 (+242) / -9 (+90)
     - -15 (+50) / -17 (+59)
   * - lane fast, global routing
     - -53 (+2) / +10 (+112)
     - -3 (+21) / +1 (+32)
     - -6 (+16) / -8 (+24)
   * - top slow, global routing
     - -97 (+157) / -33 (+135)
     - -6 (+386) / -33 (+101)
     - -44 (+307) / -27 (+39)
   * - top fast, global routing
     - -61 (-35) / -3 (+85)
     - -12 (+28) / -12 (+48)
     - -8 (+57) / -11 (+18)

The estimate after the tree still reads long paths several hundred ps kinder, since placement knows no
routes and the repair at global routing follows. The global-route estimate is where repair last decides,
and the margins cover it. Its kindness grows with the endpoint's slack, so the margins were set from the
endpoints that it puts near the edge. Setup: over endpoints it put under 1 ns, it read at most 242 ps
kinder (release 1.1's lane, the read path above, whose weak buffer the earlier estimates had left in
place), 104 ps on the new lane and 69 ps on any top run with the slew limit. The lane's 0.3 ns leaves a
58 ps guard over the 242 ps, the top's 0.15 ns an 81 ps guard. Hold: over endpoints under 0.2 ns at the
fast corner, at most 38 ps (lane) and 61 ps (top) kinder, so 0.1 ns keeps 39 ps or more. At the slow
corner the hold estimate reads up to 106 ps kinder, but hold slack there is 0.18 ns or more in every run.

On release 1.2's layouts the global-route estimate stayed inside those guards. Over setup endpoints that
it put under 1 ns it read at most 33 ps kinder in the partition (``u_regs.cfg_rdata[9]``, 0.794 against
0.760 ns) and 36 ps at the top (``u_fit.u_divider.remainder[29]``). Over hold endpoints under 0.2 ns at
the fast corner it read at most 25 ps (partition) and 18 ps (top) kinder. The largest kindness in the
table, 307 ps at the top, is on ``u_regs.reg_rdata[8]``, which the estimate put at 1.503 ns and sign-off
at 1.196 ns.

Lane runs from placement on release 1.1's floorplan (``build/exp-base`` and ``build/exp-corr``, stock
stages with ``WORK_HOME``, 4 threads) gave these worst slacks in ns (slow setup / hold, then fast):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 settings
     - New settings
   * - Placement (ideal clocks)
     - 0.406 / -0.598, 2.596 / -0.241
     - 0.725 / -0.601, 2.880 / -0.251
   * - After the tree
     - 0.707 / 0.219, 2.617 / 0.101
     - 0.648 / 0.240, 2.838 / 0.100
   * - Global routing
     - 0.683 / 0.220, 2.768 / 0.100
     - 0.822 / 0.193, 2.897 / 0.087
   * - Final
     - 0.759 / 0.152, 2.809 / 0.068
     - 0.836 / 0.201, 2.911 / 0.066
   * - Sign-off
     - 0.735 / 0.195, 2.831 / 0.070
     - 0.837 / 0.201, 2.911 / 0.065

Area
----

The smaller margin gives back nothing that we could measure. With the new estimates, lane runs from the
same floorplan that differed only in the margin ended at 314,421 um2 (0.5 ns), 314,818 (0.3) and 314,327
(0.15), and with the old estimates 310,974 (0.5), 313,193 (0.3) and 312,815 (0.15): the spread between
margins is within the 0.7% that the flow moves from run to run. The new estimates themselves cost area,
because repair at global routing now sees the long wires that the old ones priced low. Both levels laid
out again: lane 313,967 um2 of cells in 22,240 instances against 310,974 in 21,986 (+1.0%), top 383,782
um2 in 24,778 against 378,039 in 24,207 (+1.5%, of which about 1% is the slew limit).

What was not done
-----------------

- Power of the trial layouts: the idle power check needs the gate-level runs of both levels and was not
  run on them. A vectorless estimate with default input activity moved by 20% between layouts of the
  same settings, so no power figure is given for the margin alone. Release 1.2's layouts, with the spares
  and every setting above, read an idle ratio of 11.8%, 11.5% and 11.5% (signoff-08).
- Only the functional mode at the slow and fast corners was compared, not shift or the typical corner.
- The trial layouts had no whole sign-off run: their sign-off figures are from ``--only timing``.
  Release 1.2's layouts passed the whole sign-off and every own check in signoff-08.
- Top experiments ran on release 1.1's partition views; only the final ``make layout`` run used views
  from the new partition.
- The typical corner of the idle power check read the router's own extraction until commit 60fd0e5. It
  now reads the flow's final extraction at nominal, as sign-off extracts.
- A global-route factor of 1.10 on layer capacitance (the estimate's total was 10% low) was tried and left
  out, because it made the fast corner's hold estimate kinder (up to 47 ps against 32). A slew limit of
  0.75 ns in the lane cost 1.0% area and made the estimate no less kind.
