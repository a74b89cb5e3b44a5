handoff-sdc-02: plain hand-off SDC against the sign-off SDC on signoff-04's layouts
===================================================================================

This repeats handoff-sdc-01 on the layouts of signoff-04 (commit 30e1069, RTL of 8ad1f65). It is
superseded by handoff-sdc-03, which repeats it on the layouts of signoff-05. ``make handoff`` ran on the
layouts of signoff-04 with the hand-off make file and scripts of commit aa811dd, unchanged since. It
extracted both levels again with sign-off's parasitics check alone, wrote the twelve SDC files, refused
the bad inputs, compared both SDCs in 24 sessions, wrote the top's timing views again from the same final
database (their stamp saw changed inputs) and collected both folders with their manifests, all in 1 min
27 s. Every session ran in the router on 8 threads.

The plain SDC gave the same worst setup and hold slack as the sign-off SDC within 0.1 ps in both modes,
at all three corners and on both levels, over all paths, over the port paths and port by port. The
check fails above 5 ps.

Equivalence
-----------

Worst slack over all paths, each SDC read in a session of its own (``table.rst`` of the check):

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
     - 0.745 / 0.184
     - 0.745 / 0.184
     - +0.0 / +0.0
   * - ``ttp_lane``
     - func
     - typ
     - 2.298 / 0.170
     - 2.298 / 0.170
     - +0.0 / +0.0
   * - ``ttp_lane``
     - func
     - fast
     - 2.881 / 0.079
     - 2.881 / 0.079
     - +0.0 / +0.0
   * - ``ttp_lane``
     - shift
     - slow
     - 4.927 / 0.184
     - 4.927 / 0.184
     - +0.0 / +0.0
   * - ``ttp_lane``
     - shift
     - typ
     - 5.368 / 0.170
     - 5.368 / 0.170
     - +0.0 / +0.0
   * - ``ttp_lane``
     - shift
     - fast
     - 5.590 / 0.079
     - 5.590 / 0.079
     - +0.0 / +0.0
   * - ``ttp_top``
     - func
     - slow
     - 0.648 / 0.325
     - 0.648 / 0.325
     - +0.0 / +0.0
   * - ``ttp_top``
     - func
     - typ
     - 1.865 / 0.156
     - 1.865 / 0.156
     - -0.1 / +0.0
   * - ``ttp_top``
     - func
     - fast
     - 2.540 / 0.067
     - 2.540 / 0.067
     - -0.1 / +0.0
   * - ``ttp_top``
     - shift
     - slow
     - 26.530 / 0.325
     - 26.530 / 0.325
     - +0.0 / +0.0
   * - ``ttp_top``
     - shift
     - typ
     - 27.747 / 0.156
     - 27.747 / 0.156
     - -0.1 / +0.0
   * - ``ttp_top``
     - shift
     - fast
     - 28.422 / 0.067
     - 28.422 / 0.067
     - +0.0 / +0.0

The port paths, from ``summary.txt`` (sign-off SDC, in ns). Each of the 438 port figures of the partition
and 730 of the top differed by 0.1 ps at most.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup from inputs / to outputs
     - Hold from inputs / to outputs
     - Largest port difference (ps)
   * - ``ttp_lane`` func slow
     - 1.262 / 2.300
     - 0.256 / 0.398
     - -0.1 at ``adv_ready`` (setup)
   * - ``ttp_lane`` func typ
     - 2.298 / 3.018
     - 0.170 / 0.234
     - -0.1 at ``cfg_addr[2]`` (setup)
   * - ``ttp_lane`` func fast
     - 2.881 / 3.427
     - 0.092 / 0.142
     - -0.1 at ``cfg_addr[7]`` (setup)
   * - ``ttp_lane`` shift slow
     - 26.569 / 28.050
     - 0.256 / 0.399
     - +0.1 at ``fit_sum_late[27]`` (setup)
   * - ``ttp_lane`` shift typ
     - 27.786 / 28.768
     - 0.170 / 0.234
     - +0.1 at ``fit_sum_late[8]`` (setup)
   * - ``ttp_lane`` shift fast
     - 28.468 / 29.177
     - 0.092 / 0.142
     - -0.1 at ``fit_position[15]`` (setup)
   * - ``ttp_top`` func slow
     - 0.648 / 2.298
     - 0.328 / 0.395
     - +0.1 at ``core_rst_n`` (setup)
   * - ``ttp_top`` func typ
     - 1.865 / 3.217
     - 0.156 / 0.199
     - -0.1 at ``reg_wdata[0]`` (setup)
   * - ``ttp_top`` func fast
     - 2.540 / 3.630
     - 0.067 / 0.080
     - -0.1 at ``reg_ack`` (setup)
   * - ``ttp_top`` shift slow
     - 26.530 / 27.298
     - 0.328 / 0.396
     - +0.1 at ``rmt_data[1]`` (setup)
   * - ``ttp_top`` shift typ
     - 27.747 / 28.217
     - 0.156 / 0.199
     - -0.1 at ``scan_out[4]`` (setup)
   * - ``ttp_top`` shift fast
     - 28.422 / 28.748
     - 0.067 / 0.080
     - -0.1 at ``reg_addr[2]`` (setup)

The top's worst path is now a port path, from ``reg_req`` into ``u_regs.request_wdata[20]``, at all three
corners and in both modes.

Against the previous layouts
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-03 layouts (handoff-sdc-01)
     - signoff-04 layouts (this run)
   * - Largest difference, hand-off against sign-off SDC
     - 0.1 ps
     - 0.1 ps
   * - ``core_clk`` mean arrival at the top's registers, slow / fast
     - 2.896 / 1.242 ns
     - 2.756 / 1.168 ns
   * - ``core_clk`` at the partitions' clock pins, slow
     - 1.119 to 1.257 ns
     - 0.941 to 1.057 ns
   * - Lane clock mean arrival at the registers, slow / fast
     - 0.808 / 0.360 ns
     - 0.853 / 0.367 ns
   * - Pessimism removed at the top's outputs, slow
     - 0.047 to 0.246 ns
     - 0.037 to 0.203 ns
   * - Partition's mean ``core_clk`` / ``lane_clk`` arrival, slow
     - 1.796 / 0.766 ns
     - 1.871 / 0.822 ns
   * - Top, worst setup / hold, func (sign-off SDC)
     - 0.694 / 0.073 ns
     - 0.648 / 0.067 ns

The ``core_clk`` and lane clock figures of each corner, with the register nearest each mean, are in the
headers of the SDC files and in the integration notes (Clocks).

Against sign-off's own run
--------------------------

Over all paths, our sessions with the sign-off SDC came within 1.0 ps of sign-off's figures in every mode
and corner but one. The partition's functional setup at the slow corner was 0.745 ns in our session and
0.751 ns in sign-off's, 5.2 ps apart, on the same path from the template SRAM's read data into
``u_regs.cfg_rdata[15]``.

The outputs differed more. Sign-off's timer gave the partition's outputs up to 159 ps more setup slack
(``adv_ready`` at the slow corner) and 74 ps more hold slack, and the top's outputs up to 101 ps more
setup slack (``scan_out[6]``, functional mode at the fast corner) and 88 ps more hold slack. As in
handoff-sdc-01, it took other registers near the mean as the reference, for example
``u_remote.entry[2][45]`` at the top at the slow corner where our sessions took
``u_control.capture_frame[0]``. We did not force sign-off's registers into our sessions this time. The
hand-off SDC holds the figures of the register that the router picks, so it gives the outputs less slack
than sign-off's run did.

Bad inputs
----------

``make handoff-sdc-bad`` ran before the check and refused all five inputs of handoff-sdc-01 again. The
generator stopped on the missing database, on the SDC asking for ``core_clock`` (naming its line 27) and
on the clock on ``test_mode`` (``no arrival of test_clk``). The comparison failed the SDC with every
budget from the clock's edge on all six worst figures and port by port, among them ``setup over inputs
paths 1.2616 against 3.2248 ns`` and ``port adv_member (setup) differs by +1964.4 ps``, and failed the
report without its hold figure over the outputs.

Manifests
---------

The GDS files of this hand-off, from the manifests:

.. code-block:: text

   ttp_lane.gds               26111814  ab5c1b9515eea1af3657e3c0eb9bb3766712bd811ec8c8d8718aa7f1198a816f
   ttp_top.gds                57150806  cd3bbe2e74ef776e2101867a75104ee096a59b247d52af24a0af53298283c101

Not run
-------

The release run, which rebuilds the layouts from a clean clone and runs ``make handoff`` again, has not
run. The hand-off SDC was read only by the router, not by another timer. The Liberty views were not timed
against each corner's SPEF.
