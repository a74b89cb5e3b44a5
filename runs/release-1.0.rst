release-1.0: sign-off and hand-off from a clean clone
======================================================

Release 1.0 is commit fdf4c49. It was cloned afresh, given an empty ``build/``, and
run in this order on the 15-core machine with 8 threads: ``make signoff``, then
``signoff run signoff/ttp_lane.toml --release`` and ``signoff run signoff/ttp_top.toml --release``, then
``make handoff``. Everything passed. The whole run took 61 minutes and 41 seconds.

This record first said that the commit was tagged ``v1.0``. The repository keeps no tags, so releases
are named by their commit, in the release table of the README.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff``: layout, sign-off of both levels, nine own checks
     - ``signoff: 12 passed, 0 failed``
     - 42 min 36 s
   * - ``signoff run signoff/ttp_lane.toml --release``
     - SIGNOFF PASS, 29 checks, ``record`` within 2% of ``runs/signoff.csv``
     - 7 min 34 s
   * - ``signoff run signoff/ttp_top.toml --release``
     - SIGNOFF PASS, 30 checks, ``levels`` and ``record`` included
     - 9 min 36 s
   * - ``make handoff``
     - both levels collected, the plain SDC within 5 ps of the sign-off SDC
     - 1 min 55 s

.. code-block:: text

   SIGNOFF PASS ttp_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: synth_cells=19005 die_area_um2=1.0873e+06 cell_area_um2=3.1449e+05 power_mw=20.477
     setup_slack_ns=0.7095 hold_slack_ns=0.051865
   SIGNOFF PASS ttp_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   figures: synth_cells=20648 die_area_um2=5.6073e+06 cell_area_um2=3.9089e+05 power_mw=101.54
     setup_slack_ns=0.74823 hold_slack_ns=0.090903
   goals: die_area_um2 1.0873e+06 (at most 1.088e+06); 5.6073e+06 (at most 5.65e+06)

The layouts are those of signoff-05. The final DEF files of both levels are byte-identical to the ones
signed off there, and KLayout's layout comparison found the GDS of both levels equal in every cell and
shape (the files differ only in their header dates). Both release runs found the figures within 2% of
``runs/signoff.csv``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets, both routed levels
     - pass: partition 51.9% of the core in 139 rows (52% needs 138.67), every chain ends on a register
       with reset
   * - Flat timing, both modes, slow and fast
     - pass: setup +0.774 ns, hold +0.010 ns (``steer_word[78]``, fast); every ``adv_ready`` and
       ``adv_step`` path met
   * - Clock insertion and skew over all levels
     - pass: ``core_clk`` 3.169 / 0.276 ns, lane clocks 0.751 / 0.174 ns (slow)
   * - Gray pointer buses
     - pass: worst delay 1.464 ns, worst spread 0.836 ns (table below)
   * - TopMetal2 spacing
     - pass: no place in ``ttp_top`` breaks TM2.bR
   * - Antennas, stricter deck on the top's merged GDS
     - pass: no gate over the ratio of 200, 735 s
   * - Scan shift
     - pass: all 17 chains (989, 990, 66 in each partition; 1,495 and 1,495 in the top)
   * - Unknown outputs after reset
     - pass on the RTL, synthesized and final netlists
   * - Idle power ratio
     - pass: 13.9% (11.336 of 81.524 mW, typical corner)

Each check also refused its bad inputs in the same run.

The twelve Gray buses, launch to capture and the spread of the bits' arrivals, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Bus
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - Write pointer, 9 bits, ``lane_clkN`` to ``core_clk``
     - 1.464 / 0.836 ns
     - 1.464 / 0.835 ns
     - 1.464 / 0.834 ns
     - 1.464 / 0.832 ns
   * - Read pointer, 9 bits, ``core_clk`` to ``lane_clkN``
     - 1.096 / 0.727 ns
     - 1.096 / 0.726 ns
     - 1.096 / 0.724 ns
     - 1.096 / 0.722 ns
   * - Lost-word count, 4 bits, ``lane_clkN`` to ``core_clk``
     - 1.008 / 0.572 ns
     - 1.008 / 0.571 ns
     - 1.008 / 0.570 ns
     - 1.008 / 0.568 ns

Hand-off manifest
-----------------

.. code-block:: text

   # ttp_lane for chip integration: file, bytes, SHA-256
   ttp_lane.func.fast.sdc         9591  95e3ed10c3346f6215689e8cb0d7a03eea6623dcfae10e83f44904ddcb40f932
   ttp_lane.func.slow.sdc         9600  061704f0266327f38b8f696e900f9374054d0061567ebc515c823f2d78947e3c
   ttp_lane.func.typ.sdc          9592  58e42934be9d553081c4bcca403fdb39564f35ec49a43e00417053fc6e37ab82
   ttp_lane.gds               26127890  d5a44a1428412786830af4a3a74bafc1a5297b93343fbfdd2b506f9a1835f380
   ttp_lane.lef                 107923  98d3eaf4f8cd3ad5e1fbe6b6c173e67c8d087ede7c0adc5defb00fa59c764232
   ttp_lane.shift.fast.sdc        8550  44a8ff75cb9d733083b5166f16e2e2290ae3830b404e62679c7dc2e7220deff4
   ttp_lane.shift.slow.sdc        8559  fddde32531d88ff3df492e363de3f1286c3ea88110b4ed2affec35245fb37759
   ttp_lane.shift.typ.sdc         8551  b1f70f90fc5c7a8f74778e79d57c2a87ea4697f746670ee71f78f16817377e81
   ttp_lane.v                  2528324  0f2b781e16fb14a8774da59ca2ce604548d8d26f4aeec892d32147e5e9c212d3
   ttp_lane_fast.lib            685942  173bde8bc43f1baf8d6181dd12624ffeda8e74eb4ab0a1a9b52e7a8b9d99ec0a
   ttp_lane_fast.spef         21069857  1ea67aa8c077164281027ff552cc2f969f7eab047aa483a8a8fa397ccb3dcb8a
   ttp_lane_slow.lib            687334  cede00af9eca707c2810324df5f2cfce89ee7f406187a99b3ef9d949b685be12
   ttp_lane_slow.spef         21069857  efa502f71bed8befd89eeb9f1f0f7245f91f2b68a631ea58a4a77a404bed4fd4
   ttp_lane_typ.lib             681426  80bd25677b15ff79bf8bc5d3ce71787cf013796240304e16f2d3b5f87484970f
   ttp_lane_typ.spef          21069854  089873e7e2a8d71290477594c7594c8ac27314833a6f4a8876d905838fc86f7e
   # ttp_top for chip integration: file, bytes, SHA-256
   ttp_top.func.fast.sdc        10073  ceac9bc25aadf229ce91fea07f0457a8bd4e2839cdf46d57d30051e40711e36f
   ttp_top.func.slow.sdc         9965  4307c899edeb29af6bb2d71e341769d386eb04384f32025e422a76bd34e60065
   ttp_top.func.typ.sdc         10081  c8acaee28b3d406eaf5f70a7ee0e737f24583322ef84a66d142420cf90e33167
   ttp_top.gds               56829756  5de2c82c14d2a1f3dd68987c76c0c27d5e548aaca99ad537e1c54fc8b9f32ce2
   ttp_top.lef                 168937  0995341b1afab0a72d49f9076474104fbb4cb65f3b6a0564159e8f5ff1eafaca
   ttp_top.shift.fast.sdc        9650  03526c9ddad6102b2868a44de7f445e5ae03ed473248603f5b3bd8228c467244
   ttp_top.shift.slow.sdc        9538  b60101a1de9e0505ac89dc86bc3d8cdfb2e07516c2f18d0a9b92236e9a44f098
   ttp_top.shift.typ.sdc         9658  d3c7bb50668c041bf3f8a1401d90cbf1f9ce870c5a5f88ff488c1d9854bd21b5
   ttp_top.v                  2875415  31412df4a91e2dc319047c964237f29423c5903f6d4ef44bd7cb29d99b50ce39
   ttp_top_fast.lib           1266712  2cd5cdf5c08f6762543ee0c3f48f46bfa58445350da0f10da61ee378a33c7a56
   ttp_top_fast.spef         25865353  5d694fffada17519d005a688c9a2e2804ee134f9a8ef23ad72eab5edd0e67490
   ttp_top_slow.lib           1263084  b33b23fd2e9b8be086ec7918aec0e7ef32eb4ae5e40546ba2afccd24c9b2ea0c
   ttp_top_slow.spef         25865353  5462cfa6b69bccd71e39c01c27c9103385ef0d039f3ac1953e95c33aa9d7bc91
   ttp_top_typ.lib             1269694  54c7349e079dff6232fd8a05264379e9679d7349f4a28212dc35e3511d04861e
   ttp_top_typ.spef          25865350  f182ebd072720d81514396a1533820f46176027ab08535f3667690e13c2f0d22

The top's GDS holds the partitions' and SRAMs' layout. The SPEF files are sign-off's extraction of
each corner, and the Liberty views are written from the flow's nominal extraction, a corner a session.

Not run or not checked
----------------------

- The ``lock`` check was not applicable in the clean clone, which has no copy of the specification's
  locked files beside it. ``signoff lock`` in the working checkout at the same commit gave LOCK PASS,
  and both levels passed ``lock`` in signoff-05.
- The kit's extra DRC rules: sign-off leaves them out of a release of over 10,000 cells and says so.
- Power at the slow and fast corners, and the SRAMs' own power split.
- The hand-off SDC was read by the router's timer only.
- ``make ci`` was not part of this run. It passed at commit 95fe63e (ci-03), and the release commit
  changes only the run table, its record and the README since then.
