p01, p02: partition placement
=============================

``make place-ppm_channel`` on 4 threads: floorplan from the synthesized area at 52%, SRAMs in the south-east corner, pins in the west end of the north edge, grid on Metal5 and TopMetal1, scan flops swapped in and two chains stitched by location, global placement, repair and detailed placement. Clocks are ideal, so these are estimates ahead of the clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - FIR_TAPS
     - Die (um)
     - Placed cells
     - Utilization
     - Worst setup slack
   * - p01
     - 6
     - 1,177.0 x 1,107.5
     - 23,749
     - 52.5%
     - +0.069 ns
   * - p02
     - 4
     - 1,132.3 x 1,066.0
     - 19,612
     - 52.4%
     - +0.044 ns

In p02 the worst path was the recovery of ``rst_n``: 3.75 ns of input budget, then eight levels of fanout buffers to about 1,900 registers::

    3.750    3.750 ^ input external delay
    0.591    4.341 ^ rst_n (in)
    ...
    0.436    7.709 ^ fanout2060/X (sg13g2_buf_1)
    0.002    7.711 ^ u_detect.pending_sum[11]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
            0.044   slack (MET)

The fix was in the RTL: the partition now registers ``rst_n`` once more, so its reset tree has a whole cycle. The worst data path was the CCDF update loop, from the registered bin compare through the forwarding mux and the 32-bit saturating increment (6.5 ns of logic), with slack to spare.

Not run: clock tree, hold, routing.
