p04: register readout in three steps, CCDF pair centred
=======================================================

Sign-off timing of the routed partition (so01) missed setup by 0.589 ns on three endpoints, all from the register port's address to its read data::

    Startpoint: u_regs.addr[10]$_DFF_PN0_
    Endpoint: u_regs.cfg_rdata[24]$_DFF_PN0_
         8  243.4755    1.5317    1.3052    4.0485 ^ fanout6040/X (sg13g2_buf_1)
         1  224.9595    1.4147    1.1310    6.9041 ^ place4315/X (sg13g2_buf_1)
                                           -0.5887   slack (VIOLATED)

The address decode and the whole read multiplexer lay in one cycle, and the multiplexer's inputs (coefficients, thresholds, three 32-bit counters, two SRAM words) lie all over the partition, on 0.2 to 0.24 pF wires. The same nets broke the slew limit (2.522 ns against 2.507). The readout is now built in three registered steps within the same 4-cycle answer: the address is decoded into registered selects, the register and counter sources are merged a cycle later, and the SRAM word joins in the answer cycle. This was the last RTL change; the RTL is frozen with it.

The first global route of the new netlist stopped with congestion::

    Metal2           73179         28944           39.55%             0 /  1 / 93
    Metal4          183626         23570           12.84%             0 /  1 / 279
    [ERROR GRT-0116] Global routing finished with congestion.

All 372 overflowed gcells lay over the upper CCDF SRAM, where Metal2 and Metal4 have no capacity. With the pair in the south-east corner, its channel was open only to the west, and the placer put the new merge gates (SRAM word and select) north of the pair, between the channel's data registers and the pulse-histogram SRAM's pins; 96 nets ran from the channel to the ground north of the SRAMs (52 in p03), and the router drew some of them straight across. Three placements of the same netlist were taken to global route:

.. list-table::
   :header-rows: 1

   * - Scratch run
     - CCDF pair
     - Overflow
     - Setup after repair (ns)
   * - baseline
     - flush with the east edge
     - 372
     - not reached
   * - A1
     - 60 um from the east edge
     - 0
     - -0.039
   * - A2
     - centred, histogram SRAM at the east edge
     - 0
     - -0.027
   * - A3
     - centred, histogram SRAM at the pair's west end
     - 0
     - -0.011

A1 and A2 leave a pocket east of the pair that the histogram SRAM closes to the north, so we took A3, in which the channel opens at both ends and the ground east of the histogram SRAM stays open down to the channel. The core size was then fixed from the frozen synthesis (specification, Floorplan), which gives the same outline as before.

Result of the routed partition (flow reports, then the sign-off run so02):

.. list-table::
   :header-rows: 1

   * - Figure
     - p03 / so01
     - p04 / so02
   * - Setup at sign-off, slow (ns)
     - -0.589
     - +0.270
   * - Hold at sign-off (ns)
     - met
     - +0.037
   * - Router violations
     - 0
     - 0
   * - DRC (KLayout)
     - 4 rules
     - clean

Still open after this run: slew at slow on two read-data nets that leave the channel (3.40 ns against 2.51) and on the CCDF SRAMs' address and enable pins (up to 0.847 ns against 0.595), which the flow's single post-route repair pass did not reach; so02 fails ``electrical`` on them.
