lags6-01: first layouts of the six-lag derivative
=================================================

Both levels of the six-lag derivative were built from synthesis to GDS on commit 3d04809 and the flow
changes after it (``make layout-lags6``, eight threads), with the partition's and then the top's pins
fixed at the places of this first layout. Fixing them left both layouts unchanged but for the pins'
``FIXED`` status. Release 1.7's four-lag stages stayed up to date throughout (``make layout`` redid
nothing, and the four netlists and DEFs still match release 1.7's hashes).

Synthesis at 7.518 ns mapped the partition to 25,330 cells (335,095 um2, 2,469 flops), against 18,864
at four lags and 25,401 at 6.25 ns in lags-01. The core sizing gave 162 rows:

.. code-block:: text

   371042 um2 of cells after the scan swap, 7.8% more, 6532 um2 of spares (40 islands at most) and
   238936 um2 of macros at 52% need 162 rows
   export DIE_AREA = 0 0 2040.00 619.92

Three things were changed on the way, each from a stop or a reading of the first run:

* Spare islands, partition. With the four-lag lattice of three lines, placement stopped with a row
  location 191.6 um from its nearest of 28 islands (FLW-0926). The band of logic above the SRAMs is
  87 um taller, so the lattice has four lines and room for 40 islands. Placement made 33.
* Spare islands, top. The column is 348 um taller, and 32 islands left its north-east corner 278.5 um
  from the nearest. Room for 40, of which placement made 33.
* Column width. The top keeps the four-lag column of 440 um (``FLOORPLAN_COLUMN``). Its cells alone
  would give about 390 um at 41%, but each vertical net between partitions is longer by as much as the
  column is taller. The column is filled to 35%.

The SRAM clock pins are brought up only to their read registers' mean arrival (``SRAM_CLOCK_LEAD_NS``
= 0), since the reads have over a nanosecond to spare at 7.518 ns. All three already arrived earlier
(buffer SRAM 1.557 against 1.587 ns, history 1.377 against 1.495, template 1.297 against 1.460 at
the tree stage), so no pin was moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Outline
     - 2,040 x 619.92 um (1,264,637 um2, bound 1,288,000), 162 rows, 51.7% routed
     - 2,520 x 2,581.74 um (6,505,985 um2, bound 6,621,000), channels 20 um
   * - Setup WNS, slow, ``core_clk`` (flow at placement / tree / global route / final)
     - +0.594 / +0.738 / +0.738 / +0.757 ns
     - +0.566 / +0.796 / +0.743 / +0.900 ns
   * - Hold WNS, fast, ``core_clk`` (flow, final)
     - +0.080 ns
     - +0.064 ns
   * - Global route overflow
     - 3 edges over the reduced capacity, all with free tracks
     - 4 to 5 edges over the reduced capacity, all with free tracks
   * - Cells without fill, diodes
     - 29,037, 19
     - 25,455, 884
   * - Router violations, antenna faults
     - 0, 0
     - 0, 0

Sign-off's layout checks, run with ``--only`` and every check but bench, coverage, mutants, gatesim
and record, passed on the partition (25 of 25, setup +0.757 ns and hold +0.080 ns). On the top the
layout checks passed (setup +0.900 ns, hold +0.064 ns), and lvs, drc, power, ir, levels and goals
stopped for want of the partition's full sign-off report, which a ``--only`` run of the partition
does not write. The own checks on the flow's final netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, functional, slow / fast
     - setup +0.757 / +2.694 ns, hold +0.117 / +0.051 ns; shift mode passes
   * - ``core_clk`` over both levels, slow
     - insertion 2.348 ns (limit 5.1), skew 0.553 ns (limit 0.6), from the template SRAM's clock pin in
       ``u_lane1`` at 1.795 ns to a top register at 2.348 ns
   * - Lane clocks, slow
     - insertion 0.538 ns, skew 0.122 ns
   * - Gray buses, slow / fast corner
     - delay at most 0.888 / 0.351 ns, spread at most 0.388 / 0.165 ns
   * - Floorplan and scan targets, routed
     - pass; chains of 1,201, 1,202 and 66 flops in the partition, 1,495 and 1,495 in the top
   * - Scan shift, unknown outputs, TopMetal2, spares
     - pass; spare reach 161.8 um (partition) and 176.9 um (top)
   * - Antennas in the top's GDS, stricter deck
     - no gate over the ratio (790 s)

Skew over all levels is 0.553 ns against 0.464 ns at four lags, with no SRAM lead here against 0.3 ns
there. Its low end is the template SRAM's clock pin, which the tree reaches 0.14 ns before its read
registers. Its high end is the top's own registers, whose tree runs further to the taller stack.

.. image:: lags6-01-lane.png

.. image:: lags6-01-top.png
