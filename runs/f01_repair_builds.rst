f01: builds that led to release 1.4's layout
=============================================

Release 1.4 went through four designs of the age and stamp path before its layout. Each was judged at the clock-tree stage or at global route, on 4 or 8 threads, in `build/` or a scratch folder; none was signed off.

=====  ==============================================================  =================================================
build  design                                                          result
=====  ==============================================================  =================================================
f01    partition: ``pulse_data`` 97 bits, age +1 over 48 bits in       clock tree -0.57 ns; a chain of 60 rebuffer
       every stage                                                     cells on ``u_detect.age`` to ``u_engine.age``;
                                                                       global route -3.26 ns, and the repair's
                                                                       incremental route stopped on congestion
                                                                       (GRT-0232)
f02    partition: upper 24 bits step on a flag set a cycle ahead;      partition -1.30 ns after routing
       top: stamp summed by carry select                               (``u_db.table_mantissa``), the ECO stopped
                                                                       on RSZ-0074; top trial on f02's abstract:
                                                                       166 overflows after 50 global-route
                                                                       iterations, stamp path -2.89 ns
f03    ``pulse_data`` back to 74 bits, age bits 47:25 in the cycle     top trial on release 1.3's placed partition:
       before ``pulse_valid``; chained rebuffers removed               no overflow (1.64 m of wire against 1.59 m
                                                                       for release 1.3's top), stamp path -0.54 ns
                                                                       after the tree
f04    top: upper stamp sums registered with the pulse                 top trial: -0.40 ns after the tree
                                                                       (``scan_in[0]`` of ``u_channel0``, a
                                                                       budget path), 0.000 ns after the global
                                                                       route's repair
f05    partition: f03's age path, 48-bit ages in both queue        partition 0.000 ns after the ECO stage by the
       entries; ``repair.tcl`` in its stages                           flow's own extraction, but 53.3% placed, over
                                                                       the outline's 52% +- 1 (floorplan check)
f06    partition: the queue keeps 25 bits, the engine holds the        52.8% placed; -0.131 ns after the ECO stage,
       upper bits with a wrap flag (release 1.4's design)              -0.403 ns at sign-off (so14); an ECO trial at a
                                                                       margin of 0.3 ns sized 65 cells and stopped on
                                                                       the same endpoint
=====  ==============================================================  =================================================

Findings:

- **Pins.** 23 more ``pulse_data`` pins on each partition added 185 mm of wire at the top (1.77 against 1.59 m) and 30% more Metal5 demand, and the top's global route did not converge (f02). The age's upper bits now share ``pulse_data[22:0]`` in the cycle before ``pulse_valid``, so the partition keeps release 1.3's 74 pins and pin plan.
- **Stamp adder.** Two adders behind a select, with the carry of the lower bits as the select, were merged by synthesis into one, which chained the carry through all 48 bits: 43 cells on the path against 25 in release 1.3, and a bitwise increment in their place was folded back the same way (f02, f03). The upper sums are now formed from registers in the cycle of ``pulse_valid`` and held, so the capture cycle adds 25 bits and selects, as in release 1.3 (f04).
- **Repair.** ``repair_timing`` strung 140 rebuffer cells one behind the other at the top after the clock tree (f02) and 318 in f03. Removing them and repairing again by sizing alone took the f02 top from -3.60 to -2.89 ns and the f02 partition from -0.368 to -0.049 ns after the tree, in a session on the saved database. Removing buffers inside the incremental global route of the global-route stage crashed it (exit 139), and the sizing pass on a routed database ran on wire-load estimates, so only the placement and clock-tree stages remove chains, the global-route stage sizes again, and the routed stages repair as in release 1.3.
- **Partition timing.** The partition's worst paths are in the dB converter (``u_db.norm_fraction`` to ``u_db.table_mantissa``, about 38 cells), as in release 1.3, where a rebuild of release 1.3's partition read -0.30 ns after the global route's repair against -0.76 ns for f06. The synthesized cone is the same length in both releases (5.6 ns of cells without wires); the loss comes with placement and repair. f06 misses sign-off by 0.403 ns there (so14), and this stays open.
- **Partition trials after so14.** From f06's global placement, with the stages of release 1.3 (no chain removal, no sizing pass): 0.000 ns after the route stage by the flow's extraction and -0.224 ns by sign-off's before the ECO, whose repair then stopped on RSZ-0074 in the rebuffering move. With a setup margin of 0.15 ns at placement, clock tree and global route: -0.013 ns after the ECO stage by the flow's extraction, -0.293 ns at sign-off, on the same dB converter endpoints. Neither closes the partition; both read better than f06 at sign-off. The ECO of the first trial run again without rebuffering, as the top's, crashed in ``repair_timing`` (signal 11) at its first iteration on the same endpoint, and a setup margin of 0.3 ns read -1.16 ns after the global route's repair, worse than f06.
- **Top.** The top's ECO stage stopped on RSZ-0074 in the rebuffering move of its setup repair; it now repairs by sizing, pin swaps and cloning only (``flow/scripts_133fix/eco.tcl``), and met setup.
