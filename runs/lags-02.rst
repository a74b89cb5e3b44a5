lags-02: both benches at LAGS 4, 6 and 8 with the expected values following LAGS
==================================================================================

``make -f flow/lags.mk lags`` ran on commit bdbf954, with the block bench's and the partition bench's
changes of release 1.8 merged: every expected record, position and pulse placement now follows
``LAGS`` (design review N2; lanetb-04 and bench-04). As in lags-01, it copies ``rtl/`` for each value,
edits the package there, runs the block bench in Verilator as sign-off builds it and the partition bench
in the simulator, both with seed 1 at 7.518 and 6.25 ns, and synthesizes the partition as the flow maps
it at 6.25 ns. From build/lags/summary.txt:

.. code-block:: text

   LAGS  period ns  block bench   cpu s  partition bench
      4      7.518     12 of 12     51.1        6 of 6
      4       6.25     12 of 12     51.1        6 of 6
      6      7.518     12 of 12     48.8        6 of 6
      6       6.25     12 of 12     45.0        6 of 6
      8      7.518     12 of 12     47.1        6 of 6
      8       6.25     12 of 12     50.6        6 of 6

   LAGS    cells  flip-flops   area um2  cells vs first  area vs first
      4    18864        2050     258836              +0             +0
      6    25401        2469     336959           +6537         +78123
      8    32138        2888     415691          +13274        +156855

Every run passes at every value, where lags-01 failed the block bench's ``template`` and ``frames``
and the partition bench's ``window`` at 6 and 8. The syntheses equal lags-01's. The damaged copies
that show each check following ``LAGS`` fail at 6 (lanetb-04 for the partition bench, bench-04 for the
block bench). The CPU times were taken with the machine loaded by mutant runs (a load of about 15 on
15 cores) and say nothing of the bench's time in sign-off. The table judges a run by its log's last
line; the runners now end a run at its first failed assertion or error, so that such a run cannot end
in ``BENCH PASS``.
