pw01: where release 1.2 spends its power
=========================================

Release 1.3 must bring the workload's power 10% below release 1.2 (Cygnus-PPM architecture, section Release 1.3: power recovery of the 133 MHz grade). This record splits release 1.2's signed-off power by group, by unit and through the clock trees, and shows which part of it can give the 10%. Every figure below is read from the build of so09, release 1.2's clean-checkout sign-off run. Nothing was rebuilt and no design or flow file was changed.

Three scripts were added and run:

- ``scripts/clock_tree_levels.tcl`` walks each clock from its port to the register, SRAM and partition clock pins and writes every clock-network cell with its master, class (root, trunk, balance, gate, leaf) and depth.
- ``scripts/power_breakdown.py`` sums an instance power table by sign-off's groups, by unit and by clock-tree class and master, and fails if its total is more than 0.1% away from a given ``report.json``.
- ``scripts/stage_power.tcl`` computes the same instance table and groups on any stage database at the typical corner, with the workload's activity, so that a clock-tree stage can be judged before routing.

Commands, from the checkout with the grade's build in ``build/``::

   SETTINGS=flow/ppm_channel_133/settings.tcl ABSTRACT_DIR=build/ppm_channel_133/abstract \
   POWER_DB=build/ppm_channel_133/final.odb POWER_OUT=build/checks/power/ppm_channel_133_final_tree.tsv \
   openroad -no_splash -no_init -threads 4 -exit scripts/clock_tree_levels.tcl

   scripts/power_breakdown.py --instances build/signoff/ppm_channel_133/power/instances.tsv \
     --groups build/signoff/ppm_channel_133/power/clocks.log \
     --tree build/checks/power/ppm_channel_133_final_tree.tsv \
     --report build/signoff/ppm_channel_133/report.json --run so09

   SETTINGS=flow/ppm_channel_133/settings.tcl ABSTRACT_DIR=build/ppm_channel_133/abstract \
   POWER_DB=build/ppm_channel_133/7_cts.odb POWER_SDC=constraints/ppm_channel_133_func.sdc \
   POWER_ACTIVITY=build/signoff/ppm_channel_133/activity/activity.tcl \
   POWER_OUT=build/checks/power/ppm_channel_133_cts \
   openroad -no_splash -no_init -threads 4 -exit scripts/stage_power.tcl

The top is run the same way with its own settings, SDC and activity, and ``--partition ppm_channel=build/signoff/ppm_channel_133/report.json``, which counts each partition instance at the partition's own sign-off power, as sign-off does. Both breakdowns of so09 match their ``report.json`` to the last digit::

   PASS total 13.3326 mW against 13.3326 mW in build/signoff/ppm_channel_133/report.json (0.0000%, limit 0.1%)
   PASS total 63.5987 mW against 63.5987 mW in build/signoff/cygnus_ppm_133/report.json (0.0000%, limit 0.1%)

Power by group
--------------

Typical corner, each level's own workload, sign-off's ``power_mw`` and its parts. The top's macro group holds the four partitions at 13.333 mW each and the two descriptor SRAMs at 0.301 mW. Internal, switching and leakage power count the cells of that level only.

================  =================  ==========================
mW                partition (so09)   top with partitions (so09)
================  =================  ==========================
clock             6.568              6.538
sequential        4.471              3.297
combinational     1.777              0.132
macro             0.517              53.631
**total**         **13.333**         **63.599**
internal          9.856              7.952
switching         3.471              2.312
leakage           0.005              0.004
================  =================  ==========================

The top's own cells take 10.268 mW (so09), of which 6.538 mW is its clock. Half of the partition's power and nearly two thirds of the top's own power are in the clock network.

Power by unit
-------------

A unit is the first part of an instance name. Clock-network cells are one unit of their own. Cells without hierarchy are grouped by kind: repair buffers (``place``, ``rebuffer``, ``hold``, ``input`` and the like), registers at the level's own top, and cells that synthesis made and named ``_N_`` (unnamed logic, whose unit the netlist no longer shows).

==============  =====  ===========
partition unit  cells  mW (so09)
==============  =====  ===========
clock network   605    6.568
u_fir           308    2.006
unnamed logic   15919  1.155
u_ccdf          624    0.857
repair buffers  2335   0.622
u_regs          336    0.616
u_hist          203    0.470
u_db            54     0.388
u_detect        188    0.269
top registers   19     0.184
u_engine        276    0.179
u_queue         264    0.018
==============  =====  ===========

=====================  =====  ===========
top unit               cells  mW (so09)
=====================  =====  ===========
u_channel0 to 3        4      53.330
clock network          801    6.538
u_gate_gen             261    1.237
u_sample_path          191    1.112
u_desc_fifo            714    0.712
g_capture[0] to [3]    1092   0.215
u_apb_bridge           86     0.098
u_top_regs             144    0.084
repair buffers         2698   0.070
unnamed logic          4516   0.062
u_reset_ctrl           22     0.060
u_apb_receiver         87     0.059
u_desc_merge           102    0.022
=====================  =====  ===========

Fill, antenna diodes and tie cells draw no measurable power and are left out of both tables.

Clock network
-------------

Every tree buffer at both levels is a ``sg13g2_buf_16``, but for the top's partition delay chain and a few repeaters (``buf_8``). The dummy loads that the tree builder adds (``clkload``) are inverters and buffers of every size.

======================  =================  ===========  ==========================  ===========
class                   partition cells    mW (so09)    top cells                   mW (so09)
======================  =================  ===========  ==========================  ===========
root                    buf_16 x1          0.031        buf_16 x6, buf_8 x2         0.209
trunk                   buf_16 x130        2.453        buf_16 x197, buf_8 x5       2.534
balance                 156 cells          0.495        155 cells                   1.089
gate                    slgcp_1 x11        0.027        slgcp_1 x25                 0.052
leaf                    buf_16 x307        3.562        buf_16 x411                 2.654
**all**                 **605**            **6.568**    **801**                     **6.538**
======================  =================  ===========  ==========================  ===========

The partition's balance class holds 6 ``delaybuf`` and 11 ``clkload`` of ``buf_16``, 15 ``clkload`` of ``buf_8`` and 124 ``clkload`` inverters. The top's holds 18 ``delaybuf`` and 12 ``clkload`` of ``buf_16``, 21 ``clkdelay_partition`` and 6 ``clkbalance`` of ``buf_8``, 3 ``clkload`` of ``buf_8`` and 95 ``clkload`` inverters. The ``delaybuf`` pairs alone draw 0.468 mW at the top.

By master, ``buf_16`` draws 6.370 mW in 455 cells at the partition (14.0 uW each) and 5.951 mW in 644 cells at the top (9.2 uW each, since most of the top's trees sit behind clock gates or on ``pclk``). The top's ``pclk`` tree is 51 cells at 0.399 mW. A partition leaf drives 5.4 clock pins on average (1652 sinks on 307 leaves).

Note that the three partition buffers named ``clkbuf_leaf_N_clk`` drive clock gates, delay buffers and a dummy load but no register, so they are counted as trunk here. Class follows connectivity wherever the names disagree with it.

Where 10% can come from
-----------------------

The partition must lose 1.34 mW (13.33 to at most 11.99 mW). With four partitions at 11.99 mW, the top's own cells must then come down to 57.2 - 4 x 11.99 = 9.24 mW, a cut of 1.03 mW from 10.27 mW.

The leaves are the largest single share. The partition's 307 leaves draw 2.691 mW internal and 0.871 mW switching power (so09). A ``buf_4`` takes about 0.04 pJ of internal energy per cycle against 0.15 pJ for a ``buf_16`` (kit typical Liberty), so ``buf_4`` leaves would remove about 0.73 x 2.691 = 1.97 mW. Each leaf's input also falls from 17.0 fF to 3.7 fF. The leaves' inputs toggle 3.7e10 times per second in all, so the trunk nets lose about 0.5 x 13.3 fF x (1.2 V)^2 x 3.7e10 /s = 0.36 mW. Together that is about 2.3 mW, or 1.7 times what the partition needs, before any balance buffer is touched.

At the top, the 411 leaves draw 1.868 mW internal power, and the same change gives about 1.37 mW there plus 0.25 mW on the trunk nets, or 1.6 times the 1.03 mW needed. The ``buf_16`` delay pairs and dummy loads (0.70 mW) come on top of that if balance delay is taken from smaller cells.

These savings are estimates from the so09 figures and the Liberty ratio. A smaller leaf is slower, so the tree builder will add delay elsewhere, and only a rebuilt tree's power run can confirm them.

Clock-tree stage against sign-off
---------------------------------

To judge clock-tree changes before routing, ``scripts/stage_power.tcl`` was run on the partition's clock-tree stage database of so09 (``7_cts.odb``, placement-estimated parasitics, with the so09 workload's activity). The same script on ``final.odb`` with sign-off's typical SPEF reproduces sign-off to within 0.0004% (13.3326 mW), so the remaining gap is the stage itself.

================  =========================  ===================================
mW, partition     so09 sign-off (final.odb)  so09 ``7_cts.odb``, estimated (pw01)
================  =========================  ===================================
clock             6.568                      6.496
sequential        4.471                      4.474
combinational     1.777                      1.695
macro             0.517                      0.516
**total**         **13.333**                 **13.182**
tree root         0.031                      0.031
tree trunk        2.453                      2.346
tree balance      0.495                      0.498
tree leaf         3.562                      3.595
repair buffers    0.622 (2335 cells)         0.533 (2010 cells)
================  =========================  ===================================

The clock-tree stage reads 1.1% below sign-off. The trunk accounts for most of the clock's part (0.107 mW), as its long wires read lower from placement than from extraction, and the combinational part lacks the repair buffers that routing and the ECO add later (0.089 mW). The clock network has the same 605 cells at both stages, and every pin of ``7_cts.odb`` is named in the activity file. A clock-tree change that moves the stage figure by well over 0.15 mW can therefore be judged at this stage, and the sign-off run decides the rest.

What failed or went unchecked
-----------------------------

- Each check was seen to fail on a bad input. ``power_breakdown.py`` stopped on an instance table cut in mid-line (``instances_truncated.tsv:18887: 2 fields, 6 expected``), on one cut at a line end (a group member missing from the table), on a missing file, and on the top without its partitions (``FAIL total 10.2685 mW against 63.5987 mW``). ``clock_tree_levels.tcl`` stopped on a database with a multiplexer put into a clock path (``cannot classify test_clock_mux (sg13g2_mux2_1)``) and on one whose ``clk`` port was disconnected (``clock net clk has no driver``). ``stage_power.tcl`` stopped on a missing activity file. The bad inputs and logs are in ``build/checks/power/bad/``.
- ``stage_power.tcl`` on the top's ``final.odb`` with sign-off's SPEF reads 63.520 mW, 0.079 mW (0.12%) below sign-off, so its breakdown fails the 0.1% check. The partition's and the SRAMs' timing views give their outputs a clock-to-output arc and no function, and the timer then drops the workload's activity on those outputs and on the pins behind them (1,238 pins at the top, 46 at the partition, all SRAM outputs and their loads there). Pins that the workload holds at zero also read as unknown (1,340 and 146), with no effect on power. Sign-off's power run reads these views with the arcs made combinational, which cannot be combined with the propagated clocks of the SDC (the clock then reaches data pins, and the top's own cells read 20.8 mW instead of 10.27 mW). The bias is the same at every stage of a level, so stage-to-stage comparisons hold, but top-level figures from this script are 0.08 mW low.
- The activity of the register clock pins (1,136 at the partition, 1,125 at the top) reads as the clock's own (2/7.5 ns, duty 0.5), which equals the workload's figure for those pins.
- The top's clock-tree stage was also run (63.501 mW with the partitions at their sign-off power) and classified without error, but it was not compared with sign-off further.
- The unnamed logic (1.155 mW in the partition) was not traced back to its units.
