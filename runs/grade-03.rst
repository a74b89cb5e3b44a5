grade-03: SRAM clock lead and read registers at the pins
========================================================

After grade-02 the buffer's read was still 15 ps short, with ``B_CLK`` 22 ps after its word register
and bits 0 to 15 of the word up to 250 um from their pins. Two layout steps went in (commit 7abb43e):

- ``flow/scripts/capture_regs.tcl``, before legalisation: each register whose D pin an SRAM output
  drives is put in the rows just above the macro's halo, over its pin (102 registers).
- ``flow/scripts/post_cts.tcl``, after the tree: each SRAM clock pin, or the clock gate in front of it,
  is moved up the tree a buffer (or two inverters) at a time until it leads the mean clock of its read
  registers by ``SRAM_CLOCK_LEAD_NS`` = 0.3 ns. One step for ``B_CLK`` (1.350 to 1.162 ns), two for each
  single-port SRAM.

The log of the tree stage:

.. code-block:: text

   [INFO FLW-0918] 102 SRAM read registers moved over their pins.
   [INFO FLW-0919] u_buffer_sram.u_macro/B_CLK: clock 1.350 ns, now 1.162 ns after 1 steps up, read registers at 1.499 ns
   [INFO FLW-0919] u_history.u_macro/A_CLK: clock 1.281 ns, now 1.062 ns after 2 steps up, read registers at 1.428 ns
   [INFO FLW-0919] u_template.u_macro/A_CLK: clock 1.285 ns, now 1.043 ns after 2 steps up, read registers at 1.425 ns

Partition, at the final stage: setup +0.208 ns, hold +0.067 ns. The worst class is the buffer's read
at +0.208 ns (25 endpoints), then the history SRAM to the old record at +0.401 ns; the template and
the register port's reads are at +0.43 ns and more. After routing, ``B_CLK`` stands at 1.065 ns, the
history and template clocks at 0.975 and 0.935 ns, against the partition's registers at 1.210 to
1.390 ns. The top, on these views, met 6.25 ns with +0.438 ns (the remote stream's input into its
queue).
