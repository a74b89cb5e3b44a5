signoff-12: first sign-off of release 1.6's layouts
===================================================

We ran ``make signoff`` in the working checkout on commit 3424324 (RTL 6583177, flow a66ddfa, the
testbench of release 1.5 unchanged), on 8 threads, without ``--record``, to read the new layouts before
the release run. Its layout step rebuilt both levels from the release 1.5 build folder.

.. code-block:: text

   SIGNOFF FAIL ttp_lane (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ttp_lane_160 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL ttp_top (not signed off): 17 passed; failed: routing, power, ir, lvs, corners, parasitics, slack,
                clocks, electrical, sdc, constrained, exceptions, levels, record; ...

The partition's only failing check is the record of release 1.5's figures, which the new layout moves
by design (cell area 316,430 against 341,800 um2, 18,864 synthesized cells against 19,541). Both grades
passed everything else, the bench, coverage, the standard mutant draw, gate simulation, equivalence,
DRC, LVS and timing among them.

The top failed because its layout was wrong. Its router reads a copy of the partition's abstract
(``build/top/ttp_lane_routing.lef``), and make had not remade the copy: the abstract comes out of the
slow view's session as a second file, and make does not look at its date again after that session. So
the top was routed to the places of release 1.5's partition pins, and sign-off's routing check found
773 opens and 764 shorts at the partitions' edges. Every check after extraction then failed on a SPEF
that its timer could not read. The copy now also waits for the slow view (commit 0a36080). The same
fault explains why the idle power checks of power-05 rebuilt the top after each ``make layout``.

We stopped the run, rebuilt the top (``make layout``, the partition unchanged) and ran
``signoff run signoff/ttp_top.toml -j 8`` and the own checks again:

.. code-block:: text

   SIGNOFF FAIL ttp_top (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

``levels`` reads the partition's report, which failed on its record only. ``ttp_top_160`` was not run
here. Of the own checks, the Gray bus check's bad input was not refused in the expected way: a thousand
times the load on the read pointer's bit 5 gave 4.745 ns on the new layout, under the 6.0 ns bound, so
the input now takes two thousand times (8.645 ns, commit 383a248). The 160 MHz timing agreement needs
``ttp_top_160``'s run and did not run. Every other own check passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 133 MHz (7.518 ns)
     - 160 MHz (6.25 ns)
     - Release 1.5 (133 / 160 MHz)
   * - Partition setup / hold
     - +1.083 / +0.069 ns
     - +0.257 / +0.069 ns
     - +1.467 / +0.088, +0.223 / +0.088 ns
   * - Top setup / hold
     - +1.641 / +0.089 ns
     - not run
     - +1.684 / +0.082, +0.566 / +0.082 ns
   * - Flat setup / hold across the hierarchy
     - +1.525 / +0.061 ns
     - +0.257 / +0.061 ns
     - +1.487 / +0.067, +0.219 / +0.067 ns
   * - ``core_clk`` insertion, skew over all levels, slow corner
     - 2.068 ns, 0.596 ns with the SRAM clock pins
     - same
     - 2.040 ns, 0.498 ns
   * - Lane clock insertion, skew
     - 0.542 ns, 0.176 ns
     - same
     - 0.532 ns, 0.125 ns
   * - Idle power over workload, slow / typical / fast
     - 11.6 / 11.3 / 11.3%
     - 11.6 / 11.3 / 11.3%
     - 12.2 / 11.9 / 12.0%, 12.2 / 11.9 / 11.9%
   * - Partition utilization (check-routed)
     - 52.1%, 139.16 rows at 52%
     - same
     - 54.4%
   * - Static IR drop, partition / top
     - 0.073% / 0.048%
     - 0.081% / not run
     - 0.069% / 0.050%, 0.074% / 0.061%
   * - Mutants, standard draw (with the partition bench)
     - partition 28 / 19, top 27 / 19
     - partition 28 / 19
     - 28 / 20, 28 / 19

The partition's worst setup path at 133 MHz is now the reset into its access gate's enable
(``core_rst_n`` to ``u_access_gate``), since synthesis at 6.25 ns left every data path with more room
than that. The skew over all levels is 4 ps under its limit: the partition's buffer SRAM clock pin
leads at 1.472 ns, and the latest register is in the top's fit at 2.068 ns.

The top's standard draw catches 27 of 30 where release 1.5 caught 28. Run mutants-06 found the new
survivor (lane 0's settings gate with its test pin inverted, which only opens the gate more often).
The partition's control draw has ``u_regs.run`` without its reset as a survivor: its gate opens while
the core reset is low, and ``ctl_run`` is low then, so the register loads 0 at every edge of the reset.
