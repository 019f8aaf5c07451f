so16: sign-off of release 1.4's development build after x02
============================================================

``signoff run`` with ``--record`` on ``ppm_channel_133fix`` and ``cygnus_ppm_133fix`` of the layout built by ``make THREADS=4`` in the project's folder from the design files of de35e7b, then the project's own scripts with the commands of ``make signoff-1.4``, started by hand side by side. The partition's ECO stage ran again on f06's routed database with the repeater rule of x02, and the top was built again from its floorplan on the new abstract, with the top ECO stage of x02.

Verdicts
--------

======================  =====================================================================
level                   result
======================  =====================================================================
``ppm_channel_133fix``  SIGNOFF PASS: 29 checks pass; the row is recorded
``cygnus_ppm_133fix``   SIGNOFF OPEN on ``mutants`` alone (23 of 30, bar 26); 30 checks pass, ``clocks``, ``frozen``, ``goals`` and ``levels`` included; the row is recorded
======================  =====================================================================

::

  mutants all     76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
  mutants control 90 % (at least 70), 18 of 20 caught

The draw and the seven survivors are so15's (specification, *Repair of release 1.3*, *Top mutants*).

Figures
-------

=========================================  ==================  ==================
figure                                     partition           top
=========================================  ==================  ==================
setup at slow                              +0.025 ns           +0.311 ns
hold                                       +0.034 ns (fast)    +0.009 ns (fast, ``u_sample_path.lanes_q[49]``)
power in the workload                      8.55 mW             40.29 mW with the partitions
IR drop, VDD / VSS                         0.052% / 0.079%     0.150% / 0.172%
coverage, lines / branches                 99.7% / 97.8%       99.0% / 97.2%
mutants, all / control                     27 of 30 / 17       23 of 30 / 18
synthesis cells                            19,807              8,899
=========================================  ==================  ==================

Before the top's last ECO stage, a sign-off of the top with the stage of 6569025 failed ``clocks`` (port skew of ``pclk``, 0.6076 ns against 0.6 ns at ``u_apb_bridge.request_toggle``), and one with the late-branch rule alone passed every check but ``mutants`` while the top's clock-slew check read 0.169 ns at ``wire4890/A``, the first ``clk`` repeater, 380 um from the port. Both are in x02.

Own scripts
-----------

- Four-state reset (``run_xprop.sh``), reset-skew bench (4 cases), long-pulse bench (a 33,560,432-cycle pulse and a short one after it): pass. These read the RTL only and ran on the first rebuilt top's build.
- Scan shift: every chain of both levels, chains of 848 and 847 in the partition, five of 1,838 and one of 92 at the top: pass.
- Floorplan and scan check: partition and top, channel cells and widths, top chains 1,838 x 5: pass.
- IR sum: VDD 0.052% + 0.150% = 0.202%, VSS 0.079% + 0.172% = 0.251%: pass. TopMetal2 spacing: pass.
- Flat timing: pass in every mode and corner; setup +0.025 ns at slow inside the partition instances, hold +0.034 ns at fast, and every budget line passes at all four instances (latest input 41.1%, ``scan_in[0]`` of ``u_channel0``; latest output 31.9%). Excerpts in ``runs/so16/flat``.
- Clock slew: partition worst 0.164 ns at slow (``clkbuf_far_05940/A``), top worst 0.159 ns at slow (``u_desc_fifo.second_hold[31]``): pass.
- Strict antenna deck on the top's GDS: none over 220, two nets at 200.7 and 200.2 (Ant.b, which the deck's own tolerance of 220 lets stand): pass.
