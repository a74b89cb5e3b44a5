bench-160-01: the locked bench at a 6.25 ns core clock
======================================================

Sign-off's ``bench`` check of ``ttp_top_160`` and ``ttp_lane_160`` runs the locked bench with
``+period_ns=6.25``. Eleven of its twelve runs pass; ``registers`` fails with 8 mismatches, on release
1.3's RTL (commit eeda39a) and on the RTL of grade-02 alike, with seeds 1 and 2. At 7.518 ns all twelve
pass with both seeds. We ran the bench in the simulator with a probe module bound beside it (outside the
repository, the bench unchanged) to see where each case goes wrong. Neither is a fault of the RTL: both
come from delays that the bench counts in core cycles and that were set for 7.518 ns.

.. list-table::
   :header-rows: 1

   * - Mismatches (seed 1)
     - Case
     - Cause
   * - ``LOCAL_TIME_LO``, lane 0 ``FRAME_INDEX`` (0x0a for 0x0b), ``LANE_STATUS`` (0x1c for 0x0c), history
       record 10, each twice
     - ``PREDICT`` written after a window (design review F7)
     - The bench writes ``PREDICT`` 513 core cycles after frame 68's step, on the assumption that lane 0
       steps in every cycle until the frame's last word. After ``DESKEW`` falls from 128 to 0, the
       backlog drains at 1 - 7.518/8 = 0.06 words a cycle at 7.518 ns (about 2,100 cycles) but at 0.22
       words a cycle at 6.25 ns (588 cycles), and the frame's last 40 words then come at the lane rate.
       The write lands 6 cycles before the window opens (4 cycles after its last word at 7.518 ns), and
       moves the window as the interface specification allows for a write 4 or more cycles ahead. The
       frame is then short (``short_frame``), gives no result and writes no record, while the model
       expects the write inside the frame-end update.
   * - Lane 3 lost 60 words, not 8 modulo 16
     - Lost words before a lane reset (design review F12)
     - The bench schedules lane 3's hold 320 lane cycles ahead (2,560 ns) and reads the lost-word count
       400 core cycles later, 3,007 ns at 7.518 ns but 2,500 ns at 6.25 ns. Lane 3 is still losing
       words when the count (51) is read, the top-up to 8 modulo 16 is worked out from it, and the
       count ends at 60. The RTL counts one lost word per lane cycle throughout.

A third case fails in sign-off's gate simulation of the 160 MHz configurations, ``average`` started
with every register at one, and in the simulator with seeds 2, 3 and 5 from zeros:

.. list-table::
   :header-rows: 1

   * - Mismatch
     - Case
     - Cause
   * - ``average of 256: lane 0 history 60 is 14b3664c74147de8, expected 14c9024dc6748f7a``
     - The history sweep while the lanes run
     - The bench reads each record (``HIST_DATA_LO``, then ``HIST_DATA_HI``) and compares it with the
       model's record as it stands when the second read returns. The model writes a frame's record at
       its window end, up to 14 cycles before the lane does. At 6.25 ns the read of record 60 reaches
       the SRAM 10 cycles before that frame's own history access (cycle 210494 against 210505) and
       returns the old record, as the interface specification allows, while the model has already
       replaced it. The clock's starting level changes the bench's random gaps, which is why the start
       from ones shows it. With release 1.3's lane registers the same mismatch appears when the sweep
       starts 78 cycles later; a read that meets the frame's access waits and returns the new record.

Probe, lane 0, seed 1, ``registers``:

.. list-table::
   :header-rows: 1

   * - 
     - 7.518 ns (frame 72)
     - 6.25 ns (frame 68)
   * - Word 511 read (the window's start)
     - step + 512
     - step + 522
   * - Write issued
     - cycle 41443
     - cycle 46051
   * - Write performed
     - 41447, 4 cycles after the last word, in the update
     - 46055, 6 cycles before the window

These rows stand on the pending list of the 160 MHz configurations (``bench``, ``coverage`` and
``mutants``, which replay the registers run, and ``gatesim`` for both runs), since the bench is locked.
The mutants are judged at 7.518 ns on the same RTL. Not run: a bench with the two delays taken from the
lane rate, which would need the bench opened.
