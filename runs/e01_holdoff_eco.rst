e01: trigger holdoff as an ECO on the released top
==================================================

Release 1.1 adds ``TRIG_HOLDOFF`` (0x0028) as a functional ECO on release 1.0's final top database (top t07, signed off in so05), with the four partitions as released. ``make eco`` applies ``eco/holdoff.patch`` to a copy of the sources, synthesizes the patched RTL for sign-off's equivalence check, maps the new logic alone, and runs three stages on the released database: the patch (``eco/eco_patch.tcl``), sign-off's extraction of the patched database and a repair of what it shows (``eco/eco_repair.tcl``), and the flow's own final stage and stream. The ECO's sign-off configuration (``signoff/cygnus_ppm_eco.toml``) gave SIGNOFF PASS in run so07, and every own script passed on the ECO top.

New logic and its size
----------------------

The new logic is written once against the released netlist's registers (``eco/holdoff_logic.v``): the ``TRIG_HOLDOFF`` register behind its own clock gate, its decode and read-back into the response registers, the holdoff count and its registered flag, and three hooks into the gate generator. It is taken from the patched RTL's ``ppm_top_regs`` and ``ppm_gate_gen``, and sign-off's ``equiv`` proves the ECO's netlist against the synthesis of the patched RTL.

``eco/synth_logic.tcl`` maps it alone as the top's synthesis maps (area script at the slow corner, the same cells barred). It gives 345 cells, 15 of them buffers that the mapper adds for fanout, which the project leaves out of its cell counts as in release 1.0. So N = 330 (49 scan flops, one clock gate, 280 gates), and the goal ``cells_added`` is at most 2 x N = 660.

How the patch joins the released netlist
----------------------------------------

Every released net is found by query, from the names that synthesis gave the registers:

- The trigger reaches the accept logic through repeaters from the west pins. Its last copy, in front of the NAND with ``acq_active``, now feeds ``trigger & ~holding`` instead, so the released accept logic sees a trigger only outside a holdoff.
- The released ignore gate is found as the NOR that takes that NAND and ``busy`` through an inverter. Its two inputs are fed afresh with ``~(trigger & acq_active)`` and ``~(busy | holding)``, so it counts every trigger in the window or the holdoff.
- The D pins of ``response_rdata[23:0]`` and ``response_error`` take the read-back of word 10 and the refusal without it.
- Clock, reset and scan enable reach the new pins from the nets of their released trees that have a spare load and lie nearest. The ``TRIG_HOLDOFF`` clock gate hangs on the net of the ``GATE_WIDTH`` clock gate and drives its 24 registers through one root and three leaf buffers of that gate's own tree.
- The 49 registers join the five ``clk`` chains where each passes nearest (10, 10, 10, 10 and 9), which brings every chain to 1,774.

New cells are placed at the mean of the pins they join and legalized into free sites with every released cell locked. Fill is taken out while they are placed and put back wherever no new cell stands; the final stage fills the rest. Only the nets whose pins changed (499) lose their wires, and the router draws them again.

.. list-table:: Cells the ECO added
   :header-rows: 1

   * - Kind
     - Cells
   * - New logic (registers, clock gate, gates)
     - 330
   * - Fanout buffers on new nets over the limit of 8 (six nets)
     - 19
   * - Clock buffers: the holdoff gate's root and leaves, and leaves where no released leaf within 60 um had room
     - 12
   * - Reset, scan enable and register-input buffers where the released trees were full
     - 8
   * - Antenna diodes (two new nets; the reset net ``net2975``, ``net3323`` and ``_2718_``, whose wires were drawn again)
     - 21
   * - In all (sign-off's ``cells_added`` leaves the diodes out)
     - 390 (369)

Partition views
---------------

The ECO reads the partition's released database, GDS and timing views. The annotated partition LEF (``make abstract-antenna-ppm_channel``, from the partition's final database) differs from the released abstract by 324 added lines only: 63 ``ANTENNAMODEL`` and ``ANTENNAGATEAREA`` pairs and 198 ``ANTENNADIFFAREA`` lines, and nothing removed (``diff`` of the two files). The patch stage sets the same figures on the partition master in the top's database, since sign-off's antenna check at the top reads that master.

Power grid
----------

The same stage joins the unfed Metal1 VSS rail beside the upper descriptor SRAM to the next VSS rail with via stacks (``eco/pdn_repair.tcl``, 15 links in metal and vias only); run ir01 gives the cause. The floorplan check now admits these short Metal4 links at the top, as it admits via landing pads on Metal5. It was seen to fail on a copy with a 20 um Metal4 piece on VSS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (so05)
     - ECO (so07)
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup / hold at sign-off (ns)
     - +0.394 / +0.035
     - +0.382 / +0.035
   * - Worst setup path
     - ``desc_ready`` to the output stage's clock gate
     - ``trigger_q`` to ``slots_left[24]``, through the new trigger gate
   * - Flat across both levels, setup / hold (ns)
     - +0.261 / +0.035
     - +0.261 / +0.035
   * - Cells added, removed, resized, moved
     - none
     - 369, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - none
     - 731
   * - Static IR drop, VDD / VSS
     - 0.115% / 0.402%
     - 0.116% / 0.155%
   * - Sum over both levels, VDD / VSS
     - 0.260% / 0.490%
     - 0.260% / 0.244%
   * - Scan chains on ``clk``
     - 4 x 1,764 and 1,765
     - 5 x 1,774
   * - Mutants, control; lines / branches
     - 27 of 30, 18 of 20; 99.1% / 98.3%
     - 27 of 30, 18 of 20; 99.2% / 98.3%
   * - DRC, LVS, antennas, strict antenna deck
     - clean
     - clean, no marker

The trigger path into the window's count lost about 0.84 ns against release 1.0: the new gate is an ``sg13g2_nor2b_1`` (0.58 ns with a 0.51 ns slew at its output), and the last trigger repeater now also drives the new logic's trigger inputs (111 fF). At +0.382 ns it is now the top's worst setup path, 0.012 ns below release 1.0's worst.

The patch stage took 11 minutes on 4 threads, most of it the detailed route and two rounds of antenna repair. Sign-off's extraction of the patched database showed no ECO path under the margins (0.05 ns setup, 0.03 ns hold), so the repair stage changed nothing. The flow's own report keeps the four hold figures of -0.092 ns against the budgeted partition views that release 1.0 had, and on sign-off's extraction a fifth, ``u_channel2/scan_in[0]`` at -0.013 ns; flat timing meets every budget at all four instances in both modes. The ECO's sign-off run took 23 minutes. The ECO region is in ``runs/e01_eco_region.png`` (``eco/picture.tcl``, released standard cells left out).

What failed on the way
----------------------

- The first placement put the trigger gate at the trigger register's output by the west pins, and its 0.13 pF wire to the gate generator missed setup by 0.875 ns at ``slots_left[24]`` on the flow's extraction. The gate now sits in front of the last repeater's load.
- Antenna repair could not place its diodes once fill was back (DPL-0036). Fill now goes back after routing.
- Every net of the ``access_addr[1]`` tree already drove eight loads. A new buffer there takes two loads of the nearest net, and the new pins.
- ``frozen`` failed on 62 clock-tree changes, which are the new registers, their clock gate and the buffers that drive them; each is named under ``except`` with its reason.
- The first sign-off run of the ECO database (before the bench joined the patch) failed the bench, as it must, and passed every layout and timing check.

Not done: the literal case of design review E2 (D 0, W 10, W 2 written at t + 3) runs on the reference model only, since an APB write lands in a ``clk`` slot that the bench cannot pin; the design is tested on a scaled copy of it. ``make signoff`` from a clean checkout (so08) rebuilt the ECO byte-identical and gave the same figures.
