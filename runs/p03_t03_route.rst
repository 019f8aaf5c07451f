p03, t03: clock trees, routing and GDS of both levels
=====================================================

The flow was extended past placement: clock tree with the kit's fanout limit of 8 and the SRAM clock pins on the register tree, the SDC read again once the tree is built, repair of setup and hold at the slow and fast corners, global route with per-layer adjustments, antenna repair, detailed route on Metal1 to Metal5, plain fill cells, the final database, netlist and GDS. The partition's abstract for the top was written from the routed partition, one corner per session. The top places its four partitions from that abstract and balances its tree to their ``clk`` pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - p03, ppm_channel
     - t03, cygnus_ppm
   * - Setup WNS, slow, final
     - -0.193 ns (one endpoint)
     - met
   * - Hold WNS, slow and fast, final
     - met
     - met
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Antenna nets after repair
     - 0
     - 0
   * - Clock buffers
     - 392
     - 564
   * - Hold buffers
     - 88
     - 366
   * - Clock latency at the registers or partition pins
     - 1.02 to 1.53 ns
     - 0.98 to 1.33 ns at the partitions' ``clk`` pins

The one failing endpoint of the partition is the recovery check of the reset stage that the RTL added (run p02). Its input budget counts from the mean clock arrival, 1.49 ns, while the stage's own clock arrives at 1.04 ns::

    1.492    1.492   clock network delay (propagated)
    3.750    5.242 ^ input external delay
    0.007    5.577 ^ reset_stage$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
    1.041    9.374   clock network delay (propagated)
            -0.193   slack (VIOLATED)

This is within the 5% of the period that the trial allows, and the cure is a later leaf for that one register. The partition's clock skew of 0.51 ns comes from the tree builder's coarse balancing of gated branches against free ones.

These figures are the flow's own reports with its own extraction. The sign-off command's figures for the same layouts are in the sign-off records; a first sign-off run of the partition (so01) is recorded there. The picture ``cygnus_ppm_route.png`` shows t03.
