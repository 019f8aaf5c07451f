x01: the partition's ECO stage for release 1.4
==============================================

Release 1.4's partition (build f06 of run record f01) missed setup at sign-off by 0.403 ns in the dB converter, from ``u_db.norm_fraction`` to ``u_db.table_mantissa`` (so14), and one clock net read 0.199 ns of slew at slow against the bound of 0.165 ns. The trials below each ran the ECO stage alone on f06's routed database (``9_route``, -0.292 ns by sign-off's extraction before the ECO), in a scratch folder, on 4 threads, and were judged by ``signoff run signoff/ppm_channel_133fix.toml --only parasitics,slack`` and ``scripts/check_clock_slew.sh`` with the bounds of ``make signoff-1.4``.

Cause
-----

The cone is an 8 x 10 bit multiplier and a 22-bit sum in one cycle, about 38 cells deep, with many paths of nearly the same length. On the worst path of so14:

- Three ``buf_1`` cells (``rebuffer6017``, ``rebuffer6089``, ``rebuffer6069``) each drove only the path's next cell, 0.13 to 0.17 ns apiece, left by the repairs of the earlier stages.
- Two ``nand3_1`` cells drove three loads each (29 and 34 fF) at 0.45 and 0.47 ns. The library has no larger ``nand3``.
- The capture register's clock arrived 0.28 ns before the launch register's (0.21 ns after reconvergence), while every path that the capture registers launch has more than 2 ns of slack.

The ECO stage of release 1.3 read sign-off's parasitics but repaired with ``repair_timing``, whose rebuffering builds its trees from global routes that the routed database holds only in part. It stopped on RSZ-0074, and its estimates for the nets that it changed read about 0.3 ns better than sign-off's extraction of the result.

Trials
------

=====  ================================================================  ===========  ==================
trial  ECO stage                                                         setup (ns)   clock slew
=====  ================================================================  ===========  ==================
so14   release 1.3's ECO stage                                           -0.403       0.199, fails
eco1   global route again for the resizer's estimates, then its repair   -0.301
       at a margin of 0.1 ns (0.2 ns: -0.304); the resizer's view
       read +0.035
eco5   series buffers on failing paths removed (8 cells), no repair      -0.259
eco6   as eco5, then the resizer's repair until it stopped on RSZ-0074   -0.197
       again
eco9   eco6 with failing registers clocked later                         +0.008       0.217, fails
       (1 to 3 ``buf_2`` in their clock)
eco10  eco5 with failing registers clocked later, clock repeaters        +0.003       passes
       clear of the SRAMs and their drivers one size up
eco12  eco10 with the resizer's repair until it stopped                  +0.009       passes
x01a   eco10 with one clock stage counted as 0.09 ns instead of 0.12     +0.024       passes
x01b   x01a with clock gates left out of the later clocking              +0.024       passes
x01    x01b with nets within 5% of the capacitance limit split too       +0.023       0.175, fails
=====  ================================================================  ===========  ==================

Two trials that handed every load off the path of a weak cell to a buffer beside it read -0.46 and -0.47 ns: in this cone the other loads sit on paths of nearly the same length, and the buffer cost them its delay. The stage now hands off only loads with 0.3 ns of slack to spare, and in x01 it found none. A second ECO pass on eco6's result read +0.083 ns. Removing buffers with the resizer's ``remove_buffers`` crashed the global router's callback (signal 11), and inserting a buffer after the global route without the placement grid crashed the legalizer (SIGFPE); the stage edits the netlist before any global route and builds the grid with ``check_placement``.

The clock net of so14 runs from a ``buf_16`` above the histogram SRAM to a leaf buffer 510 um below, across two SRAMs. A repeater halfway lies inside an SRAM, and the legalizer put it back beside the driver, where it drove the whole wire (0.217 ns, eco9). The stage now seats the repeater at the point of the line nearest halfway that is clear of every macro, here the channel between the two CCDF SRAMs, about 70 um from the leaf, and sizes the driver up.

Result
------

``flow/scripts_133fix/eco_partition.tcl`` with ``flow/ppm_channel_133fix/settings.tcl``, run by ``make`` in the project's folder from f06's routed database:

- Removed 8 series buffers from failing paths.
- Clocked 6 registers of ``u_db.table_mantissa`` later: bit 10 and bits 6, 7, 8 and 11 by 3 stages, bit 9 by 2.
- Added 2 clock repeaters, sized 3 clock drivers up and split 6 nets at or near their capacitance limit.
- Setup +0.023 ns and hold +0.034 ns at sign-off, every electrical item passes, and the clock-slew check passes but for the input of one repeater, ``eco_clock_1``, at 0.175 ns at slow against 0.165 ns.

x01a had also clocked the queue's clock gate one stage later, since its enable read 0.032 ns of slack against the stage's 0.1 ns margin and the gate's own output has no data slack to check. That moves every register behind the gate, so the rule takes registers only. Sign-off of x01b failed on one capacitance item: ``place4466``, a ``buf_1`` with one load 730 um away, read 300.4 fF against 300 fF, where so14 had read 300.0 fF, since the reroute of its neighbours moved its coupling. x01 splits every net within 5% of the limit as well (six nets). Its reroute left the repeater ``eco_clock_1``, seated in the channel between the CCDF SRAMs about 70 um from its leaf, with 380 um of wire over two SRAMs in front of it, and its input reads 0.175 ns; x01b had read under the bound there. No point between the histogram SRAM and the CCDF SRAM below it is clear for a second repeater, so this stays open.

Each added clock stage measured 0.093 to 0.100 ns at slow. Hold at the later-clocked registers had 0.44 ns or more before the ECO.
