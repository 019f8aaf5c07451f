so18: sign-off of release 1.4 with the APB handshake mended
============================================================

``signoff run`` with ``--record`` on ``ppm_channel_133fix`` and ``cygnus_ppm_133fix`` of the layout built by ``make THREADS=4`` in the project's folder, then the project's own scripts with the commands of ``make signoff-1.4``, started by hand. The RTL change touches only the top (``ppm_apb_receiver``, ``ppm_apb_bridge``, ``ppm_reset_ctrl``, ``cygnus_ppm``), so the partition kept so16's layout, and the top was built again from its synthesis. The partition's row was recorded at 4fe0524, whose partition files are those of the design commit bc75a4b.

Builds of the top
-----------------

1. 4fe0524, the mended RTL with so16's flow. Sign-off failed ``clocks``: ``clk`` port skew 0.57044 ns against 0.5 at ``u_desc_fifo.desc_valid`` (3.712 ns against a mean of 3.142), four of 180 port registers over. Its clock path holds three long-wire repeaters of the tree stage in a row (``clkbuf_slew_14809``, ``34811``, ``54813``) within 80 um of their driver ``max_length4777``: the tree stage gives the loads of a slow clock net a repeater halfway to their centre, and these loads lie on all sides of the driver. The ``lvs`` check stopped with an error on ``ppm_channel`` because the partition's sign-off, started beside it, had emptied its folder; it passed in build 3.
2. 6c96997: the ECO stage takes out a long-wire repeater that is its driver's only load and drives only the next clock buffer within 150 um (two taken out here). ``clocks`` passed (0.441 ns), but the own clock-slew check failed at slow: the ECO stage had sized ``clkbuf_3_4_0_pclk_regs``, in the channel, from ``buf_4`` to ``buf_8`` for a load at 0.162 ns (threshold 0.160), and the new route of its input net left the four inputs of that level at 0.1662 to 0.1690 ns. A trial that also sized the driver of a sized clock buffer to the same size read 0.2635 ns at ``clkbuf_1_1_1_pclk_regs/A``, one level up, after its net was routed again at about twice its length; it was not kept.
3. bc75a4b: the ECO stage sizes a clock driver only above 0.163 ns on sign-off's extraction, so it sized none here. This is the release's layout.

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
  mutants control 90 % (at least 70), 18 of 20 caught (5 others proved equivalent)

The draw and the seven survivors are so15's. A first mutant run on the mended RTL caught 22: the request synchronizer's lost reset survived, because the waiting channel write of ``reset_test_mode``, now accepted a ``clk`` cycle sooner, gave its repeated answer at clock phases where the next read had not yet started. The run now also waits with a top register read, whose two answers come one ``clk`` cycle apart; it catches the mutant with and without Verilator's random initial values, and sign-off's mutant run caught it again.

Figures
-------

=========================================  ==================  ==================
figure                                     partition           top
=========================================  ==================  ==================
setup at slow                              +0.025 ns           +0.364 ns
hold                                       +0.034 ns (fast)    +0.035 ns (fast, ``u_desc_fifo.u_beat1_sram.u_macro/A_DIN[62]``)
power in the workload                      8.55 mW             40.23 mW with the partitions
IR drop, VDD / VSS                         0.052% / 0.079%     0.157% / 0.203%
``clk`` / ``pclk`` port skew at slow       (none)              0.441 / 0.146 ns
coverage, lines / branches                 99.7% / 97.8%       99.0% / 97.2%
mutants, all / control                     27 of 30 / 17       23 of 30 / 18
synthesis cells                            19,807              8,915
=========================================  ==================  ==================

Own scripts
-----------

- Four-state reset (``run_xprop.sh``), reset-skew bench (seven cases, rs02), long-pulse bench (a 33,560,432-cycle pulse and a short one after it): pass. These read the RTL only.
- Scan shift: every chain of both levels, chains of 848 and 847 in the partition, four of 1,838, one of 1,837 and one of 96 at the top: pass.
- Floorplan and scan check: partition and top, channel cells and widths, top chains 1,837 to 1,838: pass.
- IR sum: VDD 0.052% + 0.157% = 0.209%, VSS 0.079% + 0.203% = 0.282%: pass. TopMetal2 spacing: pass.
- Flat timing: pass in every mode and corner; setup +0.025 ns at slow and hold +0.034 ns at fast, both inside the partition instances, and every budget line passes at all four instances (latest input 39.0%, ``scan_in[0]`` of ``u_channel0``; latest output 32.6%, ``pulse_data[13]`` of ``u_channel2``). Excerpts in ``runs/so18/flat``.
- Clock slew: partition worst 0.1638 ns at slow (``clkbuf_far_05940/A``), top worst 0.1622 ns at slow (``u_apb_bridge.apb_prdata[5]``): pass.
- Strict antenna deck on the top's GDS: no net at or over 200, no marker: pass.
