ir01: top VSS drop beside the upper descriptor SRAM
===================================================

The top's VSS drop rose from 0.112% in so03 (top t05) to 0.402% in so05 (top t07), with VDD near 0.12% in both. This run finds the cause on the released database, repairs the grid with metal and vias only, and measures the drop again with sign-off's ``power`` and ``ir`` checks. Every tool ran with at most 4 threads.

Cause
-----

The worst VSS points are not the SRAM's supply pins. Sign-off's line names a hold buffer on the Metal1 rail just below the upper SRAM (``u_desc_fifo.u_beat1_sram.u_macro``), and the cells that follow it in the map are the tie cells of the SRAM's constant inputs, which carry the SRAM's name (``u_desc_fifo.u_beat1_sram.u_macro_464`` is an ``sg13g2_tiehi``)::

    drop/VSS pass 0.40208 % (at most 1.5), 4.83 mV at hold4329 (2041.64, 1436.19)

    u_desc_fifo.u_beat1_sram.u_macro_464,VSS,Metal1,2308.2850,1436.2650,0.004825
    u_desc_fifo.u_beat1_sram.u_macro,VSS!,Metal1,1926.8000,1543.4100,0.000002

The SRAM's own VSS! node sits at 2 uV. Along the rail at y 1436.40 um (the top rail of ``ROW_379``) the drop climbs from 0.39 mV at x 1456 um to 2.08 mV at x 1570 um, 4.06 mV at x 1735 um, and stays at 4.82 to 4.83 mV from x 1940 um to the east edge of the die.

This rail has no via stack along the SRAM. The SRAM sits on a row boundary (y 1447.74 um), so its 10 um halo ends 1.34 um above the rail. pdngen stops the core TopMetal1 straps there 1.64 um short of the halo (the VDD straps end at y 1436.10 um), and a stack on the rail needs TopMetal1 up to y 1437.03 um. The stack is dropped and each VSS strap is cut back to its last stack, on the VSS rail at y 1428.84 um. The rail is then fed only from x 1486.8 um, west of the SRAM, through 830 um of 0.44 um Metal1.

.. list-table::
   :header-rows: 1

   * - Item
     - t05 (so03)
     - t07 (so05)
   * - Upper SRAM origin
     - 1534.56, 1466.64 um
     - 1534.56, 1447.74 um
   * - Rail 1.34 um below the halo
     - VDD, y 1455.30 um
     - VSS, y 1436.40 um
   * - Stacks on it along the SRAM
     - 0
     - 0
   * - Power of its row east of x 1486 um
     - 19 uW, 187 cells
     - 79 uW, 191 cells
   * - Worst drop of the top on that rail
     - VDD 1.42 mV (FILLER_383_4001, 1920.72, 1455.30)
     - VSS 4.83 mV

So the fault was already there in so03, on VDD, and was that build's worst VDD point. The SRAM moved 18.90 um, five rows, when the north strip grew in t06, and an odd number of rows flips the net of the rail next to the halo. The row under it now holds four times the power, so the drop on VSS is about three times larger.

The SRAM's own connections did not change, since the move is along y only and the straps over the columns run along y. In both SRAMs and in both builds, 64 of the 68 Metal4 VSS! columns carry one full-height stack under a TopMetal1 strap, and the four columns at x 1907.37 to 1946.23 um (the array's centre) carry none. The upper SRAM now has three VSS TopMetal2 straps across it instead of four (207 TopVia2 arrays instead of 276), as the lower SRAM has. The lower SRAM has no such rail: the rail above its halo is 2.78 um away and has 16 stacks, and no row lies between it and the south partitions.

Fix
---

``eco/pdn_repair.tcl`` is written for the top's ECO stage, to be sourced with the database loaded and called as::

    pdn_repair::restore_rails RM_IHPSG13_1P_512x64_c2_bm_bist

It finds every instance of the macro by its master, lists the Metal1 followpin rails of each supply net within 15 um of it, and counts the stacks on each along the macro. An unfed rail cannot be given a full stack to TopMetal1, because Metal5 over it carries signal routes from x 1526 to 2011 um. It is linked instead to the next rail of its net away from the macro, beside each stack of that rail. Each link is a copy of the stack's Via1 to Via3 arrays on the unfed rail and a Metal4 wire of 1.84 um down onto the stack's Metal4 pad. Where the pad has no room, the link has its own copy on the fed rail as well. Every position is checked against the signal routing, the other net's special wires and the cells' pins and obstructions at each layer's spacing. A rail left without any link stops the stage. No cell and no signal wire is touched.

Applied to a copy of the released database (``build/ir_vss/apply.tcl``, written to ``build/ir_vss/repaired``), it reports, in 21 to 29 s::

    PDN rail VSS below u_desc_fifo.u_beat1_sram.u_macro at y 1436.40 um, x 1534.56 to 2319.04 um: 0 stacks
    PDN repair: link at x 1987.89 um from the VSS rail at y 1436.40 um to y 1428.84 um, own stack on both rails
    PDN repair: no room for a link at the stack at x 1738.80 um on the VSS rail at y 1428.84 um
    PDN repair: 15 links beside RM_IHPSG13_1P_512x64_c2_bm_bist

Thirteen links land on existing pads (offsets up to 1.47 um), two have their own stacks (x 1631.73 and 1987.89 um), and the stack at x 1738.80 um gets none, so one span of the rail is 100.8 um between links. A layer-by-layer XOR of the repaired GDS against the released one shows only added shapes on Via1, Metal2, Via2, Metal3, Via3 and Metal4 (85 cuts on each via layer, 211 um2 of Metal4) and nothing removed. Metal1, Metal5, TopMetal1 and TopMetal2 are unchanged. The DEF differs only in the VSS special net.

The links put 15 short Metal4 pieces (7.85 um each) of the top's VSS over two rows of cells. The plan keeps top power on TopMetal1 and TopMetal2, and pdngen's own stacks already use Metal2 to Metal5 pads in the same way.

A second call on the repaired database finds no unfed rail and adds nothing. Called with a master that is not placed, or with every position taken, it stops with an error::

    ERROR: pdn_repair: no instance of RM_IHPSG13_1P_512x32_c2_bm_bist
    ERROR: pdn_repair: the VSS rail at y 1436.40 um beside u_desc_fifo.u_beat1_sram.u_macro is still unfed

On t05 the same call finds the VDD rail at y 1455.30 um and links it 12 times (three stacks without room). That database was not measured again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - so05
     - ir01 before
     - ir01 after
   * - Database
     - ``build/cygnus_ppm/final.odb`` (t07)
     - the same
     - ``build/ir_vss/repaired/final.odb``
   * - VSS drop
     - 0.402%, 4.83 mV at ``hold4329`` (2041.64, 1436.19)
     - 0.402%, 4.83 mV at ``hold4329``
     - 0.155%, 1.86 mV at ``partition_diode_762`` (1173.84, 1655.64)
   * - VDD drop
     - 0.115%, 1.38 mV at ``clkdelay_partition_94217`` (1148.6, 1658.97)
     - the same
     - the same
   * - Worst VSS on the rail at y 1436.40 um east of x 1480 um
     - 4.83 mV
     - 4.83 mV
     - 0.51 mV at x 1756.8 um
   * - Stacks or links on that rail along the SRAM
     - 0
     - 0
     - 15
   * - Run folder
     - ``build/signoff/cygnus_ppm``
     - ``build/ir_vss/so_ir_before``
     - ``build/ir_vss/so_ir_after``
   * - Checks and run time
     - whole run
     - ``power``, ``ir``, 201 s (``-j 2``)
     - ``power``, ``ir``, ``grid``, 132 s (``-j 4``)

Total power is 59.27 mW in all three. The worst VSS point now lies at the clock root under the channel mouth, where so03's worst VSS point (1.34 mV) also was. With the partition's 0.088% of so05, the VSS sum across the levels is 0.243% by hand.

On the repaired database and its GDS (``build/ir_vss/so_drc_after``, 770 s with ``-j 4``):

::

    PASS  routing      6 of 6 items passed, 194 s
    PASS  drc          3 of 3 items passed, 768 s
    deck pass ran 862 KLayout rules; markers in .../build/ir_vss/so_drc_after/drc

``routing`` runs the router's checker with the special wires as fixed shapes (0 violations) and finds no short or open. ``grid`` passes with no pin or shape cut off. The GDS was streamed from the repaired DEF with ``flow/scripts/stream.py`` and the Makefile's LEF and GDS lists.

Not checked
-----------

- LVS of the repaired GDS. Only ``routing`` looked for shorts.
- The TopMetal2 spacing script, since no TopMetal2 shape changed.
- Antennas and timing, since no signal wire or cell changed.
- The procs inside the ECO stage with the holdoff logic placed and routed. Cells that the ECO adds to ``ROW_379`` change the rail's load, so ``ir`` must be run on the ECO's own database.
- The cause stays in the flow. A rebuild from the floorplan drops the stacks of that rail again, and only this repair restores them.
