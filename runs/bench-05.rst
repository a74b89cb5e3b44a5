bench-05: the block bench's processor time
==========================================

Sign-off sums the processor time of the block bench's twelve runs, and reads about 40 s on the release
machine (design review D3). Three commits make the bench cheaper without changing what it checks:

- 27185cf: the lane words go to the pins from ``ttp_tb``'s lane-edge block instead of through the
  virtual interface, which cost the simulator an extra evaluation pass at every lane edge (passes in
  ``idle`` from 1,005,341 to 852,931).
- a41c814: long waits for a frame step, a mid-frame point or a probe time sleep until a time before which
  their condition cannot hold, then poll the core edge as before. The bound is the bench's own: a source
  gives at most one word a lane cycle, so a damaged design cannot move the end of a wait.
- 0d1c889: the core period in picoseconds is worked out once.

Every run's output is identical line for line to the bench before them, in both simulators (all twelve
runs at both designs and both periods in Verilator, five runs in the other simulator). The machine was
shared with layouts and sign-off runs, so instructions were counted with callgrind (four lags, 7.518 ns):

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``average``
     - 46.3 billion
     - 41.1 billion (-11.3%, before 0d1c889)
   * - ``latency``
     - 34.1 billion
     - 30.3 billion (-11.1%)
   * - ``runstop``
     - 33.7 billion
     - 30.2 billion (-10.4%)
   * - ``workload``
     - 4.86 billion
     - 4.30 billion (-11.5%)
   * - ``gaps``
     - 4.25 billion
     - 3.81 billion (-10.5%)

Processor times on the loaded machine moved by up to 20% between repeats and do not show the gain. The
standard mutant draw, ``--only design,bench,mutants`` with 4 threads, reads as before: 27 / 19 for
``ttp_top``, 28 / 19 for ``ttp_lane``, ``ttp_top_lags6`` and ``ttp_lane_lags6``.

The three long runs are at their shortest simulated time: ``average`` needs 262 frames of the minimum
length to test the 256-frame average and then reads all 256 records of every lane, ``latency`` probes 4
deskews at 76 phases, and ``runstop`` needs three frames for each of its 99 clear offsets. About 28% of
the instructions go to the simulator's recomputing of the design's gated-clock triggers in every
evaluation pass, and about 10% to the bench's own model. Tried and dropped: a package-level event in
place of ``wait()`` (more instructions), nonblocking lane drives (17% more), and every port driven
outside the virtual interface (no fewer passes).

The gain is about a tenth, not the quarter that the bench's target of near 30 s needs; design review D3
stays open.
