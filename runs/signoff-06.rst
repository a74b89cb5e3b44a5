signoff-06: first sign-off of the idle power layouts
====================================================

The layouts of commit 483ce05 carry the changes of power-04 (the crossing region, the clock trees built
from cells up to 8x drive, the 1.5 ns bound between the clocks in the flow, and the split register
branches of RTL commit 19140ab), with partition repair aiming at 0.5 ns of setup slack. We ran
``signoff run --record`` on the partition and then on the top, and then the own checks of ``make signoff``
one by one on the same layouts.

An earlier sign-off of these layouts without the setup margin (commit be8c4b1) passed at both levels, but
the partition's worst setup slack had fallen from +0.710 ns in release 1.0 to +0.257 ns, on the path from
the correlator's word index through the read multiplexer into ``cfg_rdata``. Two weak cells drove long
wires there (an ``a22oi_1`` into 51 fF took 0.72 ns at the slow corner), and the flow's own timing read
the path about 0.2 ns better than sign-off, so repair left it. With ``SETUP_SLACK_MARGIN = 0.5`` the same
path reads +0.649 ns.

Results
-------

===========================  ==============================  ==============================
Item                         ``ttp_lane``                    ``ttp_top``
===========================  ==============================  ==============================
Verdict                      SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
Setup / hold slack           +0.649 / +0.064 ns              +1.021 / +0.093 ns
Cell area                    310,970 um2                     379,810 um2
Die                          2,040 x 532.98 um               2,510 x 2,233.98 um
===========================  ==============================  ==============================

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ttp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks on these layouts:

- Floorplan (``make check-final``) failed: the partition's cells and SRAMs filled 51.5% of a core of
  139 rows, where 52% needs 137.79 rows, more than one row away. The trees and repairs now add 7.8% to the
  cells after the scan swap (288,399 to 310,966 um2), against the 9.2% of signoff-02 that sized the core.
  Commit e38e6d6 sizes the core from the 7.8%, which gives 138 rows. The check stopped there, so the
  top's floorplan was not checked on these layouts.
- Flat timing was not run: its bad input failed first, because the slowed step net at ``u_lane0``'s pin
  no longer reaches ``u_lane1`` in this top. The check now accepts the partition that the net reaches.
- The Gray bus check's bad input passed the delay bound with the read pointer bit at 300 times its load
  (3.378 ns), since the clustered bits have short nets. It now loads that bit a thousand times (9.329 ns,
  refused). The buses themselves passed: worst delay 0.846 ns, worst spread 0.380 ns, slow corner.
- Clock trees: ``core_clk`` insertion 2.053 ns and skew 0.350 ns over both levels, lane clocks 0.457 ns
  and 0.134 ns, slow corner.
- TopMetal2 spacing, antennas in the top's merged GDS (stricter deck), scan shift through all 17 chains
  and unknown outputs after reset passed.
- Idle power (``make check-idle-power``): 11.7% slow, 11.4% typical (8.369 against 73.543 mW), 11.4% fast.

Idle power split
----------------

The split by branch at the typical corner (the split's session on these layouts' final netlists and the
same two activity files as the check, power in mW, partitions summed), against power-03's split of
release 1.0:

=================================  =========  ================  =============  ====================
Part                               Idle, 1.0  Idle, signoff-06  Workload, 1.0  Workload, signoff-06
=================================  =========  ================  =============  ====================
Free-running trees and gate cells  4.750      2.597             4.815          2.670
Free-running registers             3.803      3.818             3.803          3.818
Register branches, trees included  0.845      0.268             0.155          0.059
Other gated branches               0.330      0.303             69.918         64.306
Logic                              1.607      1.384             2.834          2.690
All standard cells                 11.336     8.369             81.523         73.543
=================================  =========  ================  =============  ====================

The next layouts (signoff-07) therefore differ by the core height and by the leaf buffers of power-04.
