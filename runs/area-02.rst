area-02: the partition back at 52% of its core
==============================================

Release 1.5 fills 54.4% of the partition's core (580,740 um2 of cells and SRAMs in 139 rows), and 52%
within one row allows 559,100 um2 at most. Run area-01 put the growth over release 1.3 in the correlator
(19,350 of 22,373 um2), in repair and sizing for 6.25 ns (about 13,100 um2), in the coefficient selection
as synthesis builds it (about 8,400 um2) and in 69 more registers (4,372 um2). We fixed each at its cause
and laid the partition out after each step, in a work tree on the way to commits 7d6f5b2, 6583177 and
a66ddfa, and last with the partition's pins held at release 1.5's places (1effe12), which the first
layouts of this work had moved. Every figure below is from the flow's routed partition at 6.25 ns (slow corner for setup, fast
for hold), and the utilization is the floorplan check's.

Causes and fixes
----------------

- **Coefficient selection.** The selection of ``coef_a`` and ``coef_b`` after the template registers
  feeds the eight multipliers of each coefficient. Synthesis folded it into each multiplier's partial
  products, so it was built eight times: the correlator alone synthesized to 151,339 um2 against
  141,772 um2 with release 1.3's registered coefficients, at any period from 7.518 to 12 ns. With a keep
  attribute on the two nets the selection is built once (141,079 um2). Run rtl-area-01 proved this RTL
  equal to release 1.5's.
- **Repair for 6.25 ns.** With the netlist mapped at 7.518 ns, the global-route repair found 310
  endpoints under its 0.3 ns margin, the worst in the correlator's multipliers, and its first sizing
  pass upsized 1,519 cells. Mapped at the layout's period and with the margin below, it upsizes 766. The margin itself
  came from run corr-01 on release 1.1, where the global-route estimate read up to 242 ps kinder than
  the final extraction. On this layout it read at most 52 ps kinder at the partition's registers with
  under 0.6 ns left, and up to 263 ps at its output ports, where the top times the partition with its
  own budgets, so repair now keeps 0.15 ns in hand.
- **Read registers.** The template's read data landed in the correlator's two halves and, for the
  register port, in ``u_regs.template_hold``; the history's low half in ``old_record`` and in
  ``u_regs.history_low``. The port's access to either SRAM waits for the correlator's and the update's,
  so each SRAM's read data now lands in one register that both users load. The odd template's high
  half from the word before is kept once the word has been multiplied, since a port read may load the
  shared register between two words of a window. That saves 64 registers, and run rtl-area-01 shows
  which bench runs judge it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Layout
     - Standard cells, um2
     - Cells and SRAMs
     - Rows that 52% needs
     - Setup, hold at 6.25 ns
   * - Release 1.5 (signoff-10)
     - 341,804
     - 54.4%
     - 145.51
     - +0.223, +0.088 (sign-off)
   * - Keep attribute on the coefficients
     - 329,087
     - 53.2%
     - 142.33
     - +0.109, +0.071
   * - and synthesis at 6.25 ns
     - 324,979
     - 52.9%
     - 141.30
     - +0.209, +0.074
   * - and a repair margin of 0.15 ns
     - 321,622
     - 52.5%
     - 140.46
     - +0.196, +0.074
   * - and the shared read registers (RTL 7d6f5b2)
     - 317,613
     - 52.2%
     - 139.45
     - +0.216, +0.066
   * - and the idle power changes of power-05 (a66ddfa)
     - 316,428
     - 52.1%
     - 139.16
     - +0.257, +0.069
   * - and the partition's pins at release 1.5's places (1effe12, release 1.6)
     - 317,095
     - 52.1%
     - 139.32
     - +0.248, +0.076

Two other ideas were laid out and left. Synthesis at its high effort gave 490 um2 less netlist but
333,989 um2 after routing, against 329,087. The 0.15 ns margin with the netlist still mapped at
7.518 ns gave 329,406 um2, since the tree's repair then left more for the global-route repair, which
found 0.27 ns misses in the update's sums.

Area by kind
------------

``flow/scripts/area_split.py`` on release 1.5's routed partition and on that of commit a66ddfa (the
row before the last; the last differs from it by 667 um2):

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.5
     - Now
   * - Registers
     - 134,434 (2,114)
     - 130,357 (2,050)
   * - Logic
     - 169,244
     - 155,494
   * - Repair buffers and sizes
     - 26,360
     - 18,300
   * - Hold delays
     - 2,763
     - 2,968
   * - Clock tree
     - 4,545
     - 4,888
   * - Spares and antenna cells
     - 4,458
     - 4,420
   * - All
     - 341,804
     - 316,428

The correlator went from 183,332 to 162,933 um2 and the register block from 31,610 to 27,007 um2. The
two shared registers stand at the partition's level and count with the clocking row there.

Not run or not checked
----------------------

- The steps come from one placement each. Layouts that differ a little also differ in area by up to
  about 5,000 um2, as the synthesis at high effort showed, so a step's gain is known only to that size.
- The 52 ps figure compares the global-route estimate and the final extraction of the layout of the
  fourth row only.
- Sign-off's figures for the final layout are in signoff-12 and release-1.6.
