handoff-sdc-01: plain hand-off SDC against the sign-off SDC (previous layouts)
==============================================================================

This run used the previous signed-off layouts, those of run signoff-03 (recorded at commit 52e47f1).
handoff-sdc-02 repeats it on the layouts of signoff-04, which the release rebuilds, and its figures
replace these in the integration notes. ``make -j2 handoff-sdc-check`` ran at commit 5d5938d with the
hand-off inputs pointed at a copy of those layouts: both levels' final databases, sign-off's extraction
of each corner from its last run on them, and the partition's Liberty views for the top. Every session
ran in the router on 4 threads, and the whole target took 11 s with all twelve SDC files written afresh.
The plain SDC gave the same worst setup and hold slack as the sign-off SDC in both modes, at all three
corners and on both levels, within 0.1 ps, over all paths, over the port paths and port by port.

The make line was ``make -j2 handoff-sdc-check HANDOFF=build/handoff-dev`` with ``HANDOFF_FINAL_lane``,
``HANDOFF_FINAL_top``, ``HANDOFF_SPEF_lane``, ``HANDOFF_SPEF_top`` and ``HANDOFF_LANE_VIEWS`` set to the
copy.

What at_mean_arrival computes
-----------------------------

The committed constraints call the sign-off command's ``at_mean_arrival`` for each clock. On a layout
with its clock tree, it first sets every clock with a source propagated. It then finds the mean arrival
of the clock's rising edge over the level's registers (clock gates and macros left out), and returns
``-clock CLOCK -reference_pin PIN``, where PIN is the clock pin of the register nearest that mean. A clock
that reaches no register of the level, such as a lane clock at the top, gets ``-clock CLOCK`` alone, so
its budgets count from the clock's edge at the port.

With a reference pin the timer counts an input's delay from the clock's arrival at that pin, late for
``-max`` and early for ``-min``, and an output's from it too, early for setup and late for hold. That much
is a number of each corner, and the generator writes it in. The timer also removes the pessimism of the
clock path that the reference register shares with an output's launching register, and no delay from
the clock's edge can carry that.

The first trial wrote the arrivals alone. The lane's worst slack was unchanged, but its output paths lost
up to 113 ps and the top's worst hold moved to an output path:

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Sign-off SDC hold, all paths / to the outputs (ns)
     - Arrivals alone (ns)
     - Arrivals and each output's removed pessimism (ns)
   * - ``ttp_lane`` func slow
     - 0.2149 / 0.4123
     - 0.2149 / 0.2991
     - 0.2149 / 0.4123
   * - ``ttp_lane`` func fast
     - 0.0646 / 0.1481
     - 0.0646 / 0.0944
     - 0.0646 / 0.1482
   * - ``ttp_top`` func slow
     - 0.3402 / 0.4133
     - 0.1923 / 0.1923
     - 0.3402 / 0.4133
   * - ``ttp_top`` func fast
     - 0.0732 / 0.1127
     - 0.0426 / 0.0426
     - 0.0732 / 0.1126

The generator now reads the sign-off SDC in a session of its own, takes the removal on each output's worst
path from that session, and writes it into the output's delay. Outputs with the same delay share a line.
At the top's outputs the removal was 0.047 to 0.246 ns at the slow corner and 0.021 to 0.085 ns at the
fast one.

The top of a generated file, ``ttp_lane.func.slow.sdc``:

.. code-block:: text

   # clock          mean    early     late  register
   # core_clk     1.7955   1.7057   1.8853  u_correlator.pair_sum[100]$_DFFE_PP_/CLK
   # lane_clk     0.7662   0.7278   0.8045  u_capture.g_read_sync[4].u_sync.q$_DFF_PP0_/CLK
   # Pessimism removed on the outputs of core_clk: setup 0.0309 to 0.1131 ns, hold 0.0309 to 0.1131 ns
   # Pessimism removed on the outputs of lane_clk: setup 0.0640 to 0.0640 ns, hold 0.0640 to 0.0640 ns

Equivalence
-----------

Worst slack over all paths, each SDC read in a session of its own:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Sign-off SDC setup / hold (ns)
     - Hand-off SDC setup / hold (ns)
     - Difference setup / hold (ps)
   * - ``ttp_lane``
     - func
     - slow
     - 0.864 / 0.215
     - 0.864 / 0.215
     - +0.0 / +0.0
   * - ``ttp_lane``
     - func
     - fast
     - 2.748 / 0.065
     - 2.748 / 0.065
     - -0.1 / +0.0
   * - ``ttp_lane``
     - shift
     - slow
     - 4.962 / 0.215
     - 4.962 / 0.215
     - +0.0 / +0.0
   * - ``ttp_lane``
     - shift
     - fast
     - 5.590 / 0.065
     - 5.590 / 0.065
     - +0.0 / +0.0
   * - ``ttp_top``
     - func
     - slow
     - 0.694 / 0.340
     - 0.694 / 0.340
     - +0.0 / +0.0
   * - ``ttp_top``
     - func
     - fast
     - 2.704 / 0.073
     - 2.704 / 0.073
     - +0.0 / +0.0
   * - ``ttp_top``
     - shift
     - slow
     - 26.867 / 0.340
     - 26.867 / 0.340
     - +0.0 / +0.0
   * - ``ttp_top``
     - shift
     - fast
     - 28.586 / 0.073
     - 28.586 / 0.073
     - +0.0 / +0.0

The typical corner, which the hand-off also carries, agreed as closely: the largest difference there was
0.1 ps, in the top's shift setup. Over the paths from the inputs and those to the outputs, and port by
port (438 setup and hold figures on the partition and 730 on the top), no difference exceeded 0.1 ps in any
mode or corner. The check fails above 5 ps.

Against sign-off's own run
--------------------------

Sign-off times in a different program, in which ``at_mean_arrival`` picks its own register near the mean.
With the sign-off SDC, our sessions came within 1.2 ps of sign-off's reported slack at every mode and
corner but the top's typical corner. There the top's worst hold was 0.128 ns in our sessions against
0.164 ns in sign-off's, in both modes, on ``steer_word[26]``. Our sessions took ``u_step.g_lane[2].idle_cycles[4]`` as the reference
register there and sign-off took ``u_loop.theta_error[46]``. With sign-off's register forced in, our
session gave 0.1644 ns, as sign-off did. The register picked thus moves an output's hold budget by tens of
picoseconds through the removed pessimism, while both are equally near the mean. The hand-off SDC holds
the figures of the register that the router picks.

Bad inputs
----------

``make handoff-sdc-bad`` runs before every check, on the partition in the functional mode at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - A missing database
     - The generator stopped: ``handoff_sdc: build/handoff-dev/bad/missing.odb not found``
   * - The sign-off SDC asking for the arrival of ``core_clock``, which the layout lacks
     - The generator stopped while reading the layout and that SDC, naming its line 27
   * - The sign-off SDC with a clock on ``test_mode``
     - The generator stopped: ``handoff_sdc: no arrival of test_clk: it reaches no register and no
       block's clock pin``
   * - The sign-off SDC with every budget from the clock's edge, as with the reference pin dropped
     - The comparison failed on all six worst figures and port by port, among them ``setup over inputs
       paths 0.8964 against 2.7816 ns`` and ``port cfg_addr[0] (setup) differs by +1885.3 ps``
   * - A hand-off report without its hold figure over the outputs
     - The comparison failed: ``no hold slack over outputs paths``

Not run
-------

``make handoff`` did not run here, since it collects the current layouts' files, so the manifest with the
generated SDC files was untested (handoff-sdc-02 ran it). The SPEF files came from the last sign-off run
on these layouts, not from ``make handoff``'s own extraction. The hand-off SDC was read only by the
router, not by another timer.
