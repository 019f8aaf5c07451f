so133: sign-off of the 133 MHz grade
====================================

``signoff run`` on the grade's two levels, built from the design files of commit ac72f6d in the project's folder with 4 threads, then the project's own scripts on the grade top with the grade's settings, SDC and folders (the commands of ``make signoff RELEASE=1.2``). Both levels end in SIGNOFF PASS, and every own script passes.

Three top runs led there. The first failed ``electrical`` on one reset net that the ECO stage had lengthened (t133); the second passed sign-off at +0.015 ns, but flat timing read ``desc_ready`` into the output clock gate at -0.280 ns, because flat timing counts the top's port budgets from the mean flop arrival of both levels, about 0.3 ns later than the top alone. A setup margin of 0.35 ns in the grade top's ECO stage took that to -0.221 ns, and a buffer beside the driver of each clock-gate enable slower than 0.5 ns (four of them, the output gate's among them, whose ``sg13g2_nand3_1`` drove 48 fF at 0.677 ns) to +0.084 ns, where the partition's own worst path sets the figure. These are the runs below.

.. list-table::
   :header-rows: 1

   * - Figure
     - ppm_channel_133
     - cygnus_ppm_133
   * - Verdict
     - PASS (29 checks, 5 not applicable)
     - PASS (32 checks, 2 not applicable), ``frozen`` against release 1.1's outline and pins, ``equiv`` against release 1.1's synthesis
   * - Setup / hold at sign-off (ns)
     - +0.084 / +0.062
     - +0.112 / +0.043
   * - Worst setup path
     - ``u_db.norm_fraction[11]`` to ``u_db.table_mantissa[9]``
     - descriptor SRAM read into ``u_desc_fifo.read_first[15]``
   * - Worst hold path
     - ``u_hist.write_word[7]`` into the histogram SRAM (rests on E)
     - ``u_desc_merge.write_desc[92]`` into the upper descriptor SRAM
   * - Mutants, control
     - 28 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - Lines / branches
     - 100% / 99.0%
     - 99.2% / 97.9%
   * - Power in the workload
     - 13.33 mW (release 1.1: 12.68 mW)
     - 63.58 mW with the partitions (release 1.1: 59.62 mW)
   * - IR drop, worst rail
     - 0.090%
     - 0.164% (VSS)
   * - ``record`` against ``runs/signoff.csv``
     - figures written by this run (``--record``)
     - 20 of 20

Own scripts on the grade top, each passing:

- four-state reset check on the grade's RTL (``XPROP PASS``, 2,000 cycles after reset);
- scan shift through every chain of both levels (2 partition chains of 823 and 824 flops, 5 top chains of 1,742 to 1,774 flops on ``clk`` and one of 92 on ``pclk``; 0 wrong, 0 unknown);
- flat timing across both levels (``runs/so133/flat/``): setup +0.084 ns at slow, hold +0.118 ns at slow and +0.037 ns at fast in ``func``, shift setup +4.038 ns; all 792 pins of the four instances meet their budgets in both modes, the latest input at 38.1% (``scan_in[0]`` of ``u_channel0``) and the latest output at 33.0% (``cfg_rdata[30]`` of ``u_channel2``);
- the IR sum across the levels: VDD 0.090% + 0.141% = 0.231%, VSS 0.090% + 0.164% = 0.254%, against 3%;
- the floorplan check of both grade levels with their own settings; at the top it admits no Metal2 to Metal5 supply shape but the pads of single stacks (6,273 of them, all on Metal5) and finds no Metal4 power;
- the TopMetal2 spacing check (92 shapes, no wide part);
- the strict antenna deck on the top's GDS: one net at a cumulative ratio of 200.6 (``u_channel1``, from Metal4 on), none over 220, which the deck's note allows.

Power at 7.5 ns is 6.7% above release 1.1's at 8.333 ns. Of the top's 63.58 mW, 53.63 mW are the macros, the four partitions included, and 6.52 mW the clock. The plan had estimated about 11%.

The worst sign-off paths of both levels are in ``runs/so133/worst_paths.txt``. Not run here: the hand-off views come from ``make handoff-1.2`` (``runs/handoff_manifest_1.2.rst`` now lists those of so09), and the clean-checkout runs are so133c, so133d and so09 (``so09_release_12_clean.rst``). so09 rebuilt the grade top with the placement stage of pl133, which gives another top than this run's; the release's figures are so09's.
