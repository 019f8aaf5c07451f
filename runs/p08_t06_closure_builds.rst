p08, t06, t07: closure builds of both levels
============================================

These builds carry the flow changes made to close the so03 list: an antenna diode at every partition input pin, the partition budgets as constraints of the top's flow (budgeted timing views), plain channels at the top, and the ECO stage on sign-off's parasitics. The RTL is unchanged since p04. Every run used 4 threads.

Partition (p08)
---------------

Global route put 70 diodes, one beside each input pin but ``clk``. Placement, clock tree and global route were otherwise as in p07. Post-route repair ran its three passes and left the two read-data nets from the SRAMs to ``cfg_rdata[19]`` and ``cfg_rdata[24]`` at 91% of the capacitance limit on the flow's own extraction. Sign-off's extraction reads them higher:

::

    place3923/X                             0.3000    0.3036   -0.0036 (VIOLATED)
    place3928/X                             0.3000    0.3036   -0.0036 (VIOLATED)

Both are sg13g2_buf_1 driving about 750 um. ``repair_design`` in the first ECO attempt found them but changed nothing, since it sizes on its own wire estimate (EST-0027). The ECO stage now puts a buffer halfway between the driver and its loads on every net that sign-off's parasitics put over a limit. On p08 that split both nets, and the ECO's own extraction afterwards shows no slew or capacitance violation.

Top (t06, t07)
--------------

The top took five attempts to reach a routed database. Each attempt was judged at global route.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What was seen
     - Cause
     - Fix
   * - 1
     - Global route overflow, 51 gcells at the channel mouth and over the north partitions' inner corners
     - 130 diodes at the top's own input pins, most of them under the north pin window
     - No diodes at the top's pins (the partitions keep theirs). Overflow 0 in a scratch run of the same database
   * - 2
     - 24 logic cells left in the channels after global placement under the soft blockages, then ``DPL-0036`` for 27 cells
     - The soft blockages alone do not keep every cell out, and hard copies during legalization leave cells up to 550 um from a row outside the channel
     - Hard copies of the channel blockages while the placement stage legalizes, with a reach of 300 by 600 um. No cell in the channels after placement
   * - 3
     - After the clock balance at global route, the partitions' ``clk`` pins at 2.83 to 2.93 ns against the top's registers at 2.54 ns, 55 delay buffers
     - A 0.05 ns tolerance against delay buffers of about 0.1 ns: the four pins leapfrogged one another for all 40 steps
     - Tolerance 0.07 ns, and the flow stops if the latest pin climbs more than 0.3 ns. The balance then took 4 buffers
   * - 4
     - Global route overflow, 54 gcells around the channel mouth (``apb_paddr[15]``, port buffers)
     - With the channels plain, the port buffers and 69 APB bridge registers packed the eleven rows of the north strip under the pin window
     - North strip of 16 rows (60.48 um). A scratch run from the floorplan routed with no overflow
   * - 5
     - Routed (t06). The floorplan check found two synthesis cells in the end rows of the channels
     - Legalization after the placement stage, when the channels are open to repeaters and clock buffers, pushed them in
     - The ECO stage moves such cells past the nearer end of their channel (t07)

In t06 the flow's timing against the budgeted views ended at global route with setup met and 4 hold endpoints at -0.035 ns (fast), and after routing at -0.265 ns setup on ``u_channel1/scan_in[0]`` and -0.092 ns hold on the four ``scan_in[1]`` pins. The ECO read sign-off's parasitics, which gave -0.407 ns at ``u_channel1/scan_in[0]``, and upsized one repeater on that route to reach +0.121 ns. The four hold figures stay in the flow's report. Each ``scan_in[1]`` is wired straight from the same partition's ``scan_out[0]``, and both pins have a hold budget of 0, so the budgeted views leave the top wire nothing to hold against but the hold uncertainty. The partition's own output changes about 0.15 ns after its registers are clocked at fast, and flat timing, which reads the partition's netlist, judges these pins against the budget (run so05).

Not run here: the top was not rebuilt from the floorplan with the ECO change, which touches only the ECO stage.
