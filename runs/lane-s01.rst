lane-s01: first synthesis of the lane partition
===============================================

The first synthesis of ``ttp_lane`` at full size (``LAGS`` = 6, the RTL's value) gives 25,227 cells,
or 24,165 without buffers, against the estimate of 16,000. We swept ``LAGS`` over its allowed range in
trial syntheses with the same script and constraints, to show where the count lands.

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - Cells
     - Without buffers
     - Flip-flops
     - Cell area (um2)
   * - 4
     - 18,703
     - 17,918
     - 2,027
     - 255,710
   * - 5
     - 21,975
     - 21,033
     - 2,248
     - 294,759
   * - 6
     - 25,227
     - 24,165
     - 2,446
     - 332,697
   * - 7
     - 28,388
     - 27,129
     - 2,667
     - 372,123
   * - 8
     - 31,535
     - 30,041
     - 2,865
     - 410,312

Every step of ``LAGS`` adds about 3,200 cells.
``LAGS`` = 4 comes nearest 16,000, still 12% over it. The layout runs keep the RTL's value until it is
changed there, since the top instantiates the partition without a parameter.

At 6 the partition no longer fits the planned 2,040 x 535 um at 52%. With the scan swap (2,446 flops
grow by about 14.5 um2 each, to 369,000 um2 of cells), 15% for the tree, hold and repair, and
238,900 um2 of SRAMs, the core needs 167 rows, so the outline becomes 2,040 x 638.8 um. At ``LAGS`` = 4
the same count gives 537 um, the planned height.

Synthesis met its own estimate of the layout with 0.17 ns to spare. Its latest path runs through the
correlator's accumulator, from ``u_correlator.s4_first`` to ``u_correlator.sums[36]``, 34 stages of
carry logic. It warns once (MAP-008) that the test-mode multiplexer ahead of a reset synchronizer's
clear is built of gates, since the library has no AO222, so it may glitch when ``test_mode`` and the
reset pin change together.
