t133: the grade top at 7.5 ns
=============================

The top was laid out again from release 1.1's RTL (the released sources with the holdoff patch; the grade's patch touches only the partition), with the grade's SDC, the grid fix in ``flow/scripts_133/pdn.tcl`` and the clock plan in ``flow/scripts_133/cts.tcl`` (E = 0.30 ns for the descriptor SRAMs). Every run had 4 threads.

Trial placement
---------------

Before the partition was routed, the top was placed on an abstract written from the partition's placed database (``build/trial/top6``, abstract in ``build/trial/abs6``), with ideal clocks. It placed 9,176 cells at 83.0% of the core (macros counted) with the worst setup slack at +0.080 ns and no failing endpoint. The plan had expected two misses at the top, and neither showed:

.. list-table:: Paths named in the plan, trial placement, ideal clocks
   :header-rows: 1

   * - Path
     - Expected from release 1.1 less 0.833 ns
     - Trial placement
   * - ``desc_ready`` to the output stage (``u_desc_fifo.out_fields[*]``)
     - about -0.44 ns
     - +0.080 ns (4.2 ns outside, the worst path of the top)
   * - Trigger through the holdoff gate into ``u_gate_gen.slots_left[*]``
     - about -0.45 ns
     - +1.800 ns
   * - Scan inputs of the partitions (``u_channel*/scan_in*``)
     - 43.4% of the period
     - +1.746 ns

Synthesis mapped for 7.5 ns and placement repair took both paths well inside the period, so neither candidate RTL change (a ``desc_ready`` register with a skid stage at the east pins, or the trigger's acceptance from registered terms) has a report behind it, and neither was made. The top's RTL is release 1.1's, and its registers keep their names, so sign-off's ``equiv`` proves the grade top's netlist against the synthesis of release 1.1's patched RTL (``build/cygnus_ppm_133/synth_11``).

Build
-----

.. list-table:: The top's flow stages, slow_1p08V_125C for setup, fast_1p32V_m40C for hold
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Other
   * - Clock tree
     - -0.219
     - -0.112 (4 endpoints)
     - SRAM clock offsets 0.239 and 0.282 ns; 586 delay cells (release 1.0: 639 hold buffers); 25 far registers buffered; 21 partition delay buffers
   * - Global route
     - -0.078
     - -0.100 (4)
     - overflow 0
   * - Detailed route
     - 0
     - -0.105 (4)
     - 0 router violations, 0 antenna nets
   * - ECO, final
     - 0
     - -0.105 (4)
     - five cells moved out of the channels

The four hold endpoints that the flow reports are the chain joints between the partitions' own scan pins (for example ``u_channel0/scan_out[0]`` to ``u_channel0/scan_in[1]``), timed against the partition's budget views, where each input's hold side is the partition's whole internal hold time. Release 1.0's top showed the same four in its flow (-0.092 ns) and passed sign-off, which times the partition's real views. Sign-off and flat timing judge them here too.

The first build
---------------

The first build of the top (on the partition before its far-register fix) and the rebuild with the fixed partition gave the same picture in the flow. Sign-off of the rebuild (so133, first top run) failed one check, ``electrical``: 311.8 fF on ``u_reset_ctrl.u_clk_running.stage2/Q`` against 300 fF at slow. The flop sits in the middle strip, and the ECO stage had moved one of its four loads (``_8390_``) out of the north channel to the channel's north end, so the net ran 1.16 mm. The flow's own extraction read 280 fF there, under the limit, so its report stayed clean. The grade's ECO stage (``flow/scripts_133/eco.tcl``) now gives a net of a moved cell that spans more than 400 um a strong buffer beside its driver. A buffer halfway would stand in the channel, where the stage legalizes no new cell, and the first try of the fix failed there (DPL-0036). On the routed database it buffers two nets, ``_0310_`` (1,158 um) and ``net3674`` (1,198 um).

Repeatability
-------------

The clean-checkout build of ac72f6d (so133c) gave the same partition, byte for byte, and the same top up to global placement, but the top's placement stage mirrored 3,904 cells there against 3,905 in this build, and the tops differ from there on (the clean build's final DEF has 84,647 components against 84,631). Run again on the same global placement, the stage gave either count; run on the database read back, the mirroring pass gave 3,904 every time (run pl133). The grade's placement stage now runs the pass in a session of its own, and the databases that it builds are the clean build's. The figures above are of this build's top, which the release no longer rebuilds; so09 gives the release's.
