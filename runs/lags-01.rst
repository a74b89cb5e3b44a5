lags-01: the partition and both benches at LAGS 6 and 8
=======================================================

``LAGS`` now has one home, the lane package ``rtl/ttp_lane_pkg.sv`` (commit d63051d). ``ttp_lane`` and
its units take their default from it, the top instantiates the partition with that default, and the
reference model imports it, so the block bench and the partition bench judge a build at another value
with the same files and no parameter override. The package comes first in every RTL file list.

We built the partition at 6 and 8 to see what a derivative would meet. ``make -f flow/lags.mk lags``
(commit 376dc8a) copies ``rtl/`` to ``build/lags-N/rtl`` for N = 4, 6 and 8, edits the package there,
runs the block bench (all twelve runs, Verilator as sign-off builds it) and the partition bench (all six
runs, in the simulator) at 7.518 and 6.25 ns with seed 1, and synthesizes the partition as the flow maps
it (at 6.25 ns, 8 threads). It writes the table below to ``build/lags/summary.txt`` and fails if any run
failed or any result is missing. These runs are outside sign-off, and ran on the RTL and benches of commit 376dc8a.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``LAGS``
     - Block bench, 7.518 / 6.25 ns
     - Partition bench, 7.518 / 6.25 ns
     - Cells
     - Flip-flops
     - Standard-cell area (um2)
     - Against ``LAGS`` = 4
   * - 4
     - 12 / 12 of 12
     - 6 / 6 of 6
     - 18,864
     - 2,050
     - 258,836
     -
   * - 6
     - 11 / 11 of 12
     - 5 / 5 of 6
     - 25,401
     - 2,469
     - 336,959
     - +6,537 cells, +78,123 um2 (+30.2%)
   * - 8
     - 11 / 11 of 12
     - 5 / 5 of 6
     - 32,138
     - 2,888
     - 415,691
     - +13,274 cells, +156,855 um2 (+60.6%)

The counts come from ``counts.txt`` beside each netlist (``flow/scripts/count_cells.py``), without the
three SRAMs. The copy at 4 gave a netlist byte-identical to release 1.6's, so the
copies are synthesized as the flow synthesizes ``rtl/``. Each lag adds about 3,300 cells, a little more than
the 3,000 of lane-s01's trial syntheses (24,559 and 31,034 cells without buffers at 6 and 8, against
24,165 and 30,041 there). By synthesis's own estimate the partition still maps at 6.25 ns at both values,
with 0.03 and 0.05 ns to spare. At 6 the standard cells alone grow by about 78,000 um2, so the partition
would not keep 52% of release 1.6's core, and a derivative needs its own floorplan.

Failures at 6 and 8
-------------------

Two runs fail at 6 and 8 at both periods and pass at 4. Neither is a fault of the RTL. Both come from
checks whose stimulus or expected value is set for ``LAGS`` = 4, and every other check in those runs
passed.
They are listed for the derivative and were not changed here.

``template`` (block bench) fails five of the bench's own checks on its stimulus, for example at 6 and
7.518 ns:

.. code-block:: text

   MISMATCH t=304839.864 ns cycle 40548: bench: lane 0 frame 73 is not a tie of lags 0 and 3 (lag 0)
   MISMATCH t=304839.864 ns cycle 40548: bench: lane 1 frame 73 does not peak at lag 3 below zero
   MISMATCH t=329461.314 ns cycle 43823: bench: lane 1 frame 79 has S[1] -17177241744 and lag 0

The peak case in ``tb/ttp_bench_lane_cases.svh`` places its pulse for ``s[j] = -x[p - 2 + j]`` and four
lags, so that lag 3, the last one, ties with lag 0 or wins below zero. With six or eight lags the last lag
is 5 or 7 and the window starts one or two samples earlier. The saturation case picks its flat top so that
``S[1]`` shifted by 4 lands just below -2^30. That bracket also assumes the window starts at ``p - 2``, and
at 6 and 8 ``S[1]`` reads -17,177,241,744 and -17,159,481,488, outside it.

``access`` (partition bench) expects a ``PREDICT`` write of 5 to read back 34:

.. code-block:: text

   ERROR 1876493 PREDICT after writing 0x5: read 0x00000023, expected 0x00000022

The interface specification clamps a written ``p`` at ``LAGS/2 + 32``, which is 35 at 6 and 36 at 8, and
the RTL does so. The bench's 34 is that bound at 4.

Other places that assume 4
--------------------------

- The partition bench's window run writes ``PREDICT`` 34 and sends its short core reset pulses in the 16
  cycles from the step that reads word 18 after the mark, the window's last word at 4. At 6 and 8 the
  write stores 35 and 36 and the window ends at word 19 and 20, so the sweep starts one or two steps
  early and covers fewer cycles after the end. The run still passes.
- The partition bench has no ``LAGS`` of its own. It takes the package only through ``ttp_lane``'s
  default, so the constants above do not follow it.
- The block bench's note ``LAGS is the built value`` prints the package's value, and its other uses of
  ``HALF_LAGS`` follow it.
- The peak search in ``ttp_lane_peak`` has a tree of eight leaves, so it serves every even value up to 8
  and no more. Nothing else in the RTL holds 4.
- The interface specification gives its arithmetic for ``LAGS`` = 4 only.

Not run
-------

Only seed 1 ran, and only at 7.518 and 6.25 ns. Nothing at 6 or 8 went past synthesis: no layout, no
timing, no mutant draw and no gate-level run. The block bench's runs in the simulator, and the values 5
and 7, were not tried.

On the release 1.7 testbench
----------------------------

``make -f flow/lags.mk lags`` ran again on commit 75711cc, whose testbenches hold the release 1.7 cases
and whose partition bench takes ``LAGS`` from the package (its lowest ``PREDICT``, the window's word and
the presented position follow ``LAGS / 2 + 32``). Synthesis gave the same cells and area as above.

.. code-block:: text

   LAGS  period ns  block bench   cpu s  partition bench
      4      7.518     12 of 12     50.1        6 of 6
      4       6.25     12 of 12     48.3        6 of 6
      6      7.518     11 of 12     61.6        5 of 6
      6       6.25     10 of 12     57.2        5 of 6
      8      7.518     11 of 12     51.9        5 of 6
      8       6.25     10 of 12     44.0        5 of 6

The partition bench's ``access`` run now passes at 6 and 8. Three runs fail there, each on a check or a
stimulus that was set for ``LAGS`` = 4, and none on a fault that 4 has too:

- ``template`` (block), as above: the peak and saturation cases place their pulse for four lags.
- ``frames`` (block) at 6.25 ns: ``lane 1's mark never came 1 edges after its window``. The sweep of
  the window-ending mark places lane 1's window from the window length at 4, so at 6 and 8 the window
  ends a step or two later and the nearest distances are never reached.
- ``window`` (partition): ``CENTRE after a window without a pulse: read 0x00000104, expected
  0x00000102`` at 6, and ``0x00000106`` at 8. The run's expected ``CENTRE`` comes from the
  sums of its sample pattern at four lags (peak at lag 2). With more lags the same pattern peaks
  further on (lag 4 at 6, lag 6 at 8, as read), so the expected value must be worked out from ``LAGS``.
  We did not check the rest of the run's expectations at those values.

The derivative at 6 needs these three checks to follow ``LAGS``. They are left for it, as is the
interface specification's arithmetic.
