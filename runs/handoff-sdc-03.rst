handoff-sdc-03: plain hand-off SDC against the sign-off SDC on signoff-05's layouts
===================================================================================

This repeats handoff-sdc-02 on the layouts of signoff-05 (commit 033e394, RTL of 3ab7077), which are the
release candidates. ``make handoff`` ran on them with the hand-off make file and scripts of commit
aa811dd, unchanged since. It extracted both levels again with sign-off's parasitics check alone (35 s
and 44 s), wrote the twelve SDC files, refused the bad inputs, compared both SDCs in 24 sessions, wrote
the top's timing views again from the same final database and collected both folders with their
manifests. By the times of its files it took about 1 min 50 s. Every session ran in the router on 8
threads.

The plain SDC again gave the same worst setup and hold slack as the sign-off SDC within 0.1 ps in both
modes, at all three corners and on both levels, over all paths, over the port paths and port by port
(``PASS  every figure within 5 ps``). The check fails above 5 ps.

Equivalence
-----------

Worst slack over all paths, each SDC read in a session of its own (``table.rst`` of the check). The last
column is the sign-off SDC's figure on signoff-04's layouts (handoff-sdc-02).

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Sign-off SDC setup / hold (ns)
     - Hand-off SDC setup / hold (ns)
     - Difference setup / hold (ps)
     - signoff-04 layouts setup / hold (ns)
   * - ``ttp_lane``
     - func
     - slow
     - 0.710 / 0.170
     - 0.710 / 0.170
     - -0.1 / +0.0
     - 0.745 / 0.184
   * - ``ttp_lane``
     - func
     - typ
     - 1.990 / 0.138
     - 1.990 / 0.138
     - +0.0 / +0.0
     - 2.298 / 0.170
   * - ``ttp_lane``
     - func
     - fast
     - 2.691 / 0.052
     - 2.691 / 0.052
     - +0.0 / +0.0
     - 2.881 / 0.079
   * - ``ttp_lane``
     - shift
     - slow
     - 4.536 / 0.170
     - 4.536 / 0.170
     - +0.0 / +0.0
     - 4.927 / 0.184
   * - ``ttp_lane``
     - shift
     - typ
     - 5.130 / 0.138
     - 5.130 / 0.138
     - +0.0 / +0.0
     - 5.368 / 0.170
   * - ``ttp_lane``
     - shift
     - fast
     - 5.472 / 0.052
     - 5.472 / 0.052
     - +0.0 / +0.0
     - 5.590 / 0.079
   * - ``ttp_top``
     - func
     - slow
     - 0.748 / 0.318
     - 0.748 / 0.318
     - +0.0 / +0.0
     - 0.648 / 0.325
   * - ``ttp_top``
     - func
     - typ
     - 1.934 / 0.174
     - 1.934 / 0.174
     - +0.0 / +0.0
     - 1.865 / 0.156
   * - ``ttp_top``
     - func
     - fast
     - 2.600 / 0.090
     - 2.600 / 0.090
     - +0.0 / +0.0
     - 2.540 / 0.067
   * - ``ttp_top``
     - shift
     - slow
     - 26.630 / 0.318
     - 26.630 / 0.318
     - +0.0 / +0.1
     - 26.530 / 0.325
   * - ``ttp_top``
     - shift
     - typ
     - 27.816 / 0.174
     - 27.816 / 0.174
     - +0.0 / +0.0
     - 27.747 / 0.156
   * - ``ttp_top``
     - shift
     - fast
     - 28.482 / 0.090
     - 28.482 / 0.090
     - +0.0 / +0.0
     - 28.422 / 0.067

The port paths, from ``summary.txt`` (sign-off SDC, in ns). Each of the 438 port figures of the partition
and 730 of the top differed by 0.1 ps at most.

.. list-table::
   :header-rows: 1

   * - Level, mode, corner
     - Setup from inputs / to outputs
     - Hold from inputs / to outputs
     - Largest port difference (ps)
   * - ``ttp_lane`` func slow
     - 0.710 / 2.311
     - 0.177 / 0.422
     - +0.1 at ``fit_sum_late[12]`` (setup)
   * - ``ttp_lane`` func typ
     - 1.990 / 3.034
     - 0.138 / 0.232
     - +0.1 at ``cfg_addr[5]`` (setup)
   * - ``ttp_lane`` func fast
     - 2.691 / 3.448
     - 0.095 / 0.148
     - -0.1 at ``cfg_wdata[11]`` (setup)
   * - ``ttp_lane`` shift slow
     - 26.915 / 28.050
     - 0.177 / 0.422
     - +0.1 at ``fit_position[0]`` (setup)
   * - ``ttp_lane`` shift typ
     - 27.965 / 28.770
     - 0.138 / 0.232
     - -0.1 at ``cfg_rdata[21]`` (setup)
   * - ``ttp_lane`` shift fast
     - 28.588 / 29.184
     - 0.095 / 0.148
     - -0.1 at ``cfg_addr[1]`` (setup)
   * - ``ttp_top`` func slow
     - 0.748 / 2.627
     - 0.397 / 0.318
     - -0.1 at ``reg_addr[0]`` (setup)
   * - ``ttp_top`` func typ
     - 1.934 / 3.226
     - 0.195 / 0.174
     - +0.1 at ``reg_ack`` (setup)
   * - ``ttp_top`` func fast
     - 2.600 / 3.569
     - 0.091 / 0.090
     - +0.1 at ``core_rst_n`` (setup)
   * - ``ttp_top`` shift slow
     - 26.630 / 27.643
     - 0.374 / 0.318
     - -0.1 at ``reg_wdata[0]`` (setup)
   * - ``ttp_top`` shift typ
     - 27.816 / 28.419
     - 0.195 / 0.174
     - -0.1 at ``reg_addr[4]`` (setup)
   * - ``ttp_top`` shift fast
     - 28.482 / 28.864
     - 0.091 / 0.090
     - +0.1 at ``rmt_data[27]`` (setup)

The top's worst path is still a port path, but it now runs from ``rmt_valid`` into
``u_remote.entry[3][61]``, at all three corners and in both modes. Its least hold slack sits at an
output, ``scan_out[12]`` at the slow corner and ``steer_word[78]`` at the other two.

Against the previous layouts
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-04 layouts (handoff-sdc-02)
     - signoff-05 layouts (this run)
   * - Top, worst setup path (func, slow)
     - ``reg_req`` to ``u_regs.request_wdata[20]``, +0.648 ns
     - ``rmt_valid`` to ``u_remote.entry[3][61]``, +0.748 ns
   * - ``core_clk`` mean arrival at the top's registers, slow / fast
     - 2.756 / 1.168 ns
     - 3.115 / 1.302 ns
   * - ``core_clk`` at the partitions' clock pins, slow
     - 0.941 to 1.057 ns
     - 1.247 to 1.418 ns
   * - Lane clock mean arrival at the registers, slow / fast
     - 0.853 / 0.367 ns
     - 0.775 / 0.346 ns
   * - Partition's mean ``core_clk`` / ``lane_clk`` arrival, slow
     - 1.871 / 0.822 ns
     - 1.792 / 0.730 ns
   * - Pessimism removed at the top's outputs, slow
     - 0.037 to 0.203 ns
     - 0.039 to 0.236 ns
   * - Sign-off's extra slack at the top's outputs, setup / hold
     - up to 101 / 88 ps
     - up to 273 / 273 ps

The later ``core_clk`` arrival follows the top's longer tree in signoff-05 (3.169 ns of insertion over
all levels at the slow corner, against 2.886 ns). Each corner's figures, with the register nearest each
mean, are in the headers of the SDC files and in the integration notes (Clocks).

Against sign-off's own run
--------------------------

We read sign-off's own timing tables of signoff-05 for every mode and corner and compared them with our
sessions on the sign-off SDC, over all paths and output by output. Over all paths the setup figures came
within 0.6 ps at both levels, and the partition's hold figures within 0.2 ps. The top's worst hold in our
sessions is at an output, where sign-off counts from another register, so sign-off's worst hold at the
top is higher by 34.8 ps at the slow corner (0.353 against 0.318 ns), 21.1 ps at the typical corner and
1.3 ps at the fast corner.

At the outputs, sign-off's timer never gave less slack than our sessions by more than 0.5 ps, and gave
up to this much more:

.. list-table::
   :header-rows: 1

   * - Level
     - More setup slack (ps)
     - More hold slack (ps)
   * - ``ttp_lane``
     - 158 (``adv_reset``, slow)
     - 156 (``cfg_ack``, slow)
   * - ``ttp_top``
     - 273 (``reg_rdata[6]``, slow)
     - 273 (``scan_out[6]``, slow)

As before, the reason is the register taken as the reference near the mean arrival. At the top's slow
corner sign-off took ``u_fit.s2_abs_d[6]`` and the router ``u_loop.pair_local[15]``. Their arrivals
differ by less than 1 ps, but they share different lengths of clock path with each output's launching
register, so the pessimism credited differs. For ``reg_rdata[6]``, sign-off reports +3.208 ns of setup slack and our
sessions +2.934 ns. The hand-off SDC holds the router's figures, so it gives the outputs less slack than
sign-off did.

Bad inputs
----------

``make handoff-sdc-bad`` ran before the check and refused all five inputs again. The generator stopped on
the missing database (``missing.odb not found``), on the SDC asking for ``core_clock`` (naming its line
27) and on the clock on ``test_mode`` (``no arrival of test_clk``). The comparison failed the SDC with
every budget from the clock's edge on all six worst figures and port by port, among them ``setup over
inputs paths 0.7101 against 2.5913 ns`` and ``port cfg_addr[4] (setup) differs by +1881.3 ps``, and
failed the report without its hold figure over the outputs (``no hold slack over outputs paths``).

Manifests
---------

The GDS files of this hand-off, from the manifests. They match the files that sign-off of signoff-05
read.

.. code-block:: text

   ttp_lane.gds               26127890  b8428cc98ce289f59f523b9d261c384a16a2980809b0e89fb2306a2f92c7c158
   ttp_top.gds                56829756  778f06800546edb37bf9450857e0bb1838877ae52c36154c30eda6abe5c334b9

Not run
-------

The release run, which rebuilds the layouts from a clean clone and runs ``make handoff`` again, has not
run. The hand-off SDC was read only by the router, not by another timer. The Liberty views were not timed
against each corner's SPEF.
