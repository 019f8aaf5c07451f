so19: sign-off of release 1.4 with the answer word and the held request word safe from the other reset's clears
=============================================================================================================

``make signoff RELEASE=1.4 THREADS=4 SIGNOFF_FLAGS=--record FLAT_EXCERPTS=runs/so19/flat`` in the project's folder, on the layout built there by ``make THREADS=4 repair`` from the design files of 1522dbd. The RTL changes touch only the top (``ppm_apb_receiver``, ``ppm_apb_bridge``), so the partition kept so16's layout and the top was built again from its synthesis.

Builds of the top
-----------------

1. 82a13df (``request_pending`` in the receiver) and 21387d2 (the bridge's ``idle`` a register): both were stopped in the flow once the next change was found; neither was signed off.
2. ad89d6b (a transfer forwarded only while ``clk_up`` is 1): global route stopped on GRT-0116 with an overflow of 8. The mouth of the 50 um channel between the upper partitions was one track over in two tiles on Metal2 and Metal4 (capacity 17, usage 18), and one net, from a placement buffer below the channel to a gate at the north edge, had been pushed onto tiles over ``u_channel3`` whose capacity is 0 (``reports/8_congestion.rpt``). The channel carries the nets between the APB block at the north edge and the crossing registers at the die's centre.
3. 1522dbd: Metal4 derated 0.10 instead of 0.15 in the top's global route (``flow/cygnus_ppm_133fix/settings.tcl``); no overflow, no detailed-route violation, the flow's setup met, and the flow's four known hold misses on the budget views at fast (-0.098 ns, the scan joints, which sign-off and flat timing pass). This is the release's layout. The top took about 5 minutes from the end of synthesis to the clock tree, 2 for global route, 13 for detailed route and 5 for the ECO and final stages.

The same design files built in an empty folder from a clean clone (``make THREADS=4 repair``, folder ``clean42``) gave final netlists and DEF of both levels byte-identical to this build's.

Verdicts
--------

======================  =====================================================================
level                   result
======================  =====================================================================
``ppm_channel_133fix``  SIGNOFF PASS: 29 checks pass; its row is unchanged
``cygnus_ppm_133fix``   SIGNOFF OPEN on ``mutants`` alone (22 of 30, bar 26); 30 checks pass, ``clocks``, ``frozen``, ``goals`` and ``levels`` included; the row is recorded
======================  =====================================================================

::

  mutants all     73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
  mutants control 90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

The draw changed with the receiver: it holds ``request_change`` inverted in ``request_waiting``, which survives and changes no output (specification, *Repair of release 1.3*, *Top mutants*), and no longer holds ``response_toggle`` stuck at 1, which was caught. The other survivors are so18's seven. A stuck bit 1 of channel 0's top-histogram shift, caught by chance in ``reset_pclk`` before, survived once the bridge's timing after ``presetn`` moved that run's random stream; the workload run now sets shifts that put the pulses' tops in distinct bins, and catches it.

Figures
-------

=========================================  ==================  ==================
figure                                     partition           top
=========================================  ==================  ==================
worst setup or recovery at slow            +0.025 ns           +0.303 ns (recovery in shift, ``u_apb_bridge.request_addr[1]``); setup in func +0.324 ns
hold                                       +0.034 ns (fast)    +0.033 ns (fast, ``sample_data[27]`` to ``u_sample_path.lanes_q[25]``)
power in the workload                      8.55 mW             40.47 mW with the partitions
IR drop, VDD / VSS                         0.052% / 0.079%     0.162% / 0.173%
``clk`` / ``pclk`` port skew at slow       (none)              0.326 / 0.186 ns
coverage, lines / branches                 99.7% / 97.8%       99.0% / 97.0%
mutants, all / control                     27 of 30 / 17       22 of 30 / 18
synthesis cells                            19,807              8,850
=========================================  ==================  ==================

Own scripts
-----------

- Four-state reset (``run_xprop.sh``), reset-skew bench (19 cases, rs03), long-pulse bench (a 33,560,432-cycle pulse and a short one after it): pass. These read the RTL only.
- Scan shift: every chain of both levels, chains of 848 and 847 in the partition, four of 1,838, one of 1,837 and one of 97 at the top: pass.
- Floorplan and scan check: partition and top: pass.
- IR sum: VDD 0.052% + 0.162% = 0.214%, VSS 0.079% + 0.173% = 0.252%: pass. TopMetal2 spacing: pass.
- Flat timing: pass in every mode and corner; setup +0.025 ns at slow and hold +0.034 ns at fast, both inside the partition instances, and every budget line passes at all four instances (latest input 40.8%, ``scan_in[0]`` of ``u_channel0``; latest output 33.6%, ``cfg_rdata[17]`` of ``u_channel2``). Excerpts in ``runs/so19/flat``.
- Clock slew: partition worst 0.1638 ns at slow (``clkbuf_far_05940/A``), top worst 0.1606 ns at slow (``u_gate_gen.u_slots_gate.u_cell/CLK``): pass.
- Strict antenna deck on the top's GDS: one net at or over 200, at 212.4 from Metal2 on, inside ``u_channel0`` at (35.18, 1043.87) um, none over 220 and no other marker: pass. The gates lie 26 um below the north edge of ``u_channel0`` as placed; the net was not traced further in this run, and so18's top had none at or over 200.

CI: ``.ci/run`` from a clean clone of 1522dbd with an empty HOME (``CI_JOBS=4``, ``CI_GRADE_JOBS=2``, ``CI_REPAIR_JOBS=2``) passed 45 of 45 in 22 minutes, beside this sign-off run and the clean-folder build.
