area-01: where the partition's cell area went from release 1.3 to 1.5
=====================================================================

The routed partition of release 1.5 (commit be68ba2) fills 54.4% of its core (2,040 x 532.98 um, 139
rows), against 52.3% in release 1.3 (commit d991c4e). Its standard cells grew by 22,373 um2, from 319,431
to 341,804 um2, and the three SRAMs (238,936 um2) are the same. Release 1.3 was laid out at 7.518 ns,
release 1.5 at 6.25 ns from a netlist synthesized at 7.518 ns. No RTL or layout was changed for this run.

Routed area by unit and kind
----------------------------

``flow/scripts/area_split.py`` reads the routed DEF and the LEF files. Registers and clock gates keep
their unit in their names, and so do the SRAMs' tie cells (counted with the unit that reads each SRAM).
Every other cell takes the unit of the registers that its outputs reach through the fewest cells, the
unit with most of them where two are equally near, and a cell whose outputs reach no register (ports,
SRAM inputs) that of the registers driving its inputs. It left no cell unattributed in either layout
(18,812 cells attributed by their nets in release 1.3, 21,108 in release 1.5). Clock gates, the tree,
the root, the 15 ``present_delay`` registers that open the partition's gates, spares and antenna cells
count as clocking. Kinds go by master and name: repair buffers carry the router's ``rebuffer``,
``fanout``, ``load_slew``, ``input`` and ``output`` names, hold delays its ``hold`` names and every delay
cell, and logic holds the synthesized cells, the ties and the cells that repair remapped (``remap``).
Fill cells are left out, and there are no tap or decap cells in either DEF.

::

  make area-split AREA_DEF=<release 1.3 checkout>/build/lane/final/ttp_lane.def
  make area-split AREA_DEF=<release 1.5 checkout>/build/lane/final/ttp_lane.def

.. list-table:: Standard-cell area by unit, um2
   :header-rows: 1

   * - Unit
     - Release 1.3
     - Release 1.5
     - Change
   * - Capture (``u_capture``)
     - 6,967
     - 6,976
     - +9
   * - Elastic buffer (``u_buffer``)
     - 12,675
     - 12,298
     - -377
   * - Correlator (``u_correlator``)
     - 163,982
     - 183,332
     - +19,350
   * - Peak (``u_peak``)
     - 25,670
     - 25,525
     - -145
   * - History (``u_history_update``)
     - 71,798
     - 71,636
     - -162
   * - Registers (``u_regs``)
     - 27,788
     - 31,610
     - +3,822
   * - Clocking and the rest
     - 10,551
     - 10,426
     - -125
   * - All (22,504 and 24,807 cells)
     - 319,431
     - 341,804
     - +22,373

.. list-table:: Standard-cell area by kind, um2
   :header-rows: 1

   * - Kind
     - Release 1.3
     - Release 1.5
     - Change
   * - Registers (2,045 and 2,114)
     - 130,062
     - 134,434
     - +4,372
   * - Logic
     - 155,440
     - 169,244
     - +13,804
   * - of which remapped by repair
     - 2,248 (207 cells)
     - 21,254 (2,257 cells)
     - +19,006
   * - Repair buffers
     - 20,757
     - 26,360
     - +5,603
   * - Hold delays
     - 4,115
     - 2,763
     - -1,352
   * - Clock tree and gates
     - 4,578
     - 4,545
     - -33
   * - Spares and antenna cells
     - 4,480
     - 4,458
     - -22
   * - SRAMs, apart
     - 238,936
     - 238,936
     - 0

The script's table for release 1.5:

::

  unit                    registers          logic         repair           hold     clock tree spares, diodes            all   cells
  u_capture                    4264           1043            513           1156              0              0           6976     322
  u_buffer                     5746           5581            971              0              0              0          12298     841
  u_correlator                57928         110840          14495             69              0              0         183332   14572
  u_peak                       8510          14887           2105             24              0              0          25525    2061
  u_history_update            37407          27477           5597           1154              0              0          71636    4513
  u_regs                      19626           9070           2553            361              0              0          31610    1650
  clocking                      953            345            125              0           4545           4458          10426     848
  not attributed                  0              0              0              0              0              0              0       0
  all                        134434         169244          26360           2763           4545           4458         341804   24807

The correlator took 19,350 of the 22,373 um2: 13,882 of logic and 5,450 of repair buffers. The
registers unit took 3,822 um2, of which 4,258 in registers. The remap line was counted from the same
DEFs by the ``remap`` name, with the script's readers, and is not part of the script's table.

Synthesized area by unit
------------------------

``tools/synth_units.tcl`` synthesizes the partition as ``make synth-lane`` does, but keeps every
module's border for the report, after optimising over the borders. Both releases' RTL were synthesized
with the constraints of release 1.5, and the step budget stays at 3.268 ns at both periods, as in ``make
synth-lane``. The clocking row holds the partition's clock gates and its own cells, and the SRAM
row the cells that synthesis put into the SRAM wrappers.

::

  git archive d991c4e rtl | tar -x -C build/rel13
  make synth-units NUM_CORES=4 RTL_DIR=build/rel13/rtl UNITS_PERIOD_NS=7.518   # and 6.25
  make synth-units NUM_CORES=4 RTL_DIR=rtl UNITS_PERIOD_NS=7.518               # and 6.25

.. list-table:: Synthesized standard-cell area by unit, um2
   :header-rows: 1

   * - Unit
     - 1.3 at 7.518 ns
     - 1.5 at 7.518 ns
     - 1.3 at 6.25 ns
     - 1.5 at 6.25 ns
   * - Capture
     - 3,932
     - 3,957
     - 3,943
     - 3,942
   * - Elastic buffer
     - 7,909
     - 7,256
     - 8,153
     - 7,692
   * - Correlator
     - 141,836
     - 150,236
     - 144,346
     - 152,196
   * - Peak
     - 23,203
     - 23,196
     - 23,201
     - 23,118
   * - History
     - 55,462
     - 54,357
     - 56,073
     - 54,004
   * - Registers
     - 21,160
     - 23,818
     - 21,490
     - 23,805
   * - Clocking and the partition's own cells
     - 4,709
     - 4,320
     - 4,710
     - 4,621
   * - SRAM wrappers
     - 1,366
     - 1,342
     - 1,362
     - 1,321
   * - All
     - 259,576
     - 268,482
     - 263,278
     - 270,699
   * - Flat synthesis (``make synth-lane``)
     - 258,891
     - 267,767
     - 262,566
     - 270,008

The flat runs took the same files through ``LANE_RTL`` and the period through
``SYNTH_CORE_PERIOD_NS``. Kept borders cost 685 to 715 um2, 0.27% at most. Register area by unit
(``units.txt``) moved only in the registers unit, 11,910 to 15,143 um2 at 7.518 ns, and in the
correlator by 68 um2. The flat netlist of release 1.5 at 7.518 ns is the layout's (267,768 um2 in
release 1.5's own ``counts.txt``), while release 1.3's own synthesis gave 258,483 um2 under its older
script and constraints, 408 um2 under this run's.

What took the area
------------------

The earlier figures of run grade-04 hold in kind but not in size:

- Repair and sizing for 6.25 ns took about 13,100 um2, not 6,300. The routed partition holds 60,948 um2
  more than its synthesized netlist in release 1.3 and 74,036 um2 more in release 1.5. Repair remapped
  2,257 cells into 21,254 um2 (release 1.3: 2,248 um2) and added 5,603 um2 of buffers, less 1,352 um2
  of hold delays. About 10,950 um2 of it is in the correlator (19,350 routed against 8,400
  synthesized), about 1,160 in the registers unit and 940 in the history unit. The grade-04 figure was
  taken on an earlier layout of 336,783 um2, and release 1.5 came out 5,021 um2 larger again.
- The coefficient selection after the template registers costs 8,400 um2 as synthesized at 7.518 ns and
  7,850 um2 at 6.25 ns (correlator, release 1.3 against 1.5), not 9,200. The note on the correlator
  synthesized alone (141,772 and 151,339 um2, +9,567) agrees within 64 um2 for release 1.3 and is
  1,103 um2 higher for release 1.5. The growth is nearly the same at both periods, so it comes from the
  selection's logic, not from timing.
- The read registers are 69 more registers, 4,372 um2 routed, nearly all in the registers unit
  (+3,233 um2 of register area as synthesized), against the 4,600 um2 estimated. The elastic buffer and
  history units came out 653 and 1,105 um2 smaller as synthesized.

Release 1.5 recovers area after the tree's repair, and its remapped cells are still 19,006 um2 above
release 1.3's.

Not run
-------

The correlator with ``keep`` on ``coef_a`` and ``coef_b`` (141,079 um2 in the note) was not
synthesized again. No layout was run, so the split between repair at 6.25 ns and the recovery step is
not measured, and the remapped cells are not split by unit. Note that ``RTL_DIR`` alone does not change
the files of ``make synth-lane``, because the simulator's include sets ``LANE_RTL`` from the design's
file list, so ``synth-units`` takes the files by name from ``RTL_DIR``. The script's refusals were seen
once on each release's DEF: a copy cut at nine tenths of its size (``NETS has no END``) and the DEF read
without the SRAM LEFs (``no LEF holds RM_IHPSG13_...``), both with exit status 2.
