pw02: clock trees sized to their load, judged at the clock-tree stage
=====================================================================

We judged each change of release 1.3 at the clock-tree stage before routing, at 7.5 ns with scan flops, clock gates, 5% OCV and 250 ps of setup uncertainty, as the flow sees it: placement-estimated wires, slow and fast corners loaded side by side. Power is ``scripts/stage_power.tcl`` at the typical corner on the stage database, with the activity of release 1.2's sign-off workload (so09's ``activity.tcl``), matched by pin name. Pins that it does not name get their activity from the timer, which propagates it from the clock and the named pins. On so09's own partition this stage reads 1.1% below sign-off (pw01).

Runs
----

- **so09 (release 1.2).** The grade's clock-tree stage as released: every tree buffer a ``buf_16``.
- **e2.** Release 1.2's placed partition through the first version of ``flow/scripts_133lp/cts.tcl``: the same tree without dummy loads, then each buffer below the root sized to the smallest that keeps its load pins under 0.15 ns (leaves) or 0.10 ns (trunk) at slow. It had neither the long-wire repeaters nor the SRAM feeds of lp1.
- **lp1.** Release 1.3's partition as built (``make lowpower``): the patched RTL (clock gates and SRAM read enables), release 1.2's placement settings, the sized tree with a ``buf_8`` halfway on each long clock wire and on the feed to each SRAM clock's twin, and the SRAM clock offset measured against the earliest capture register.
- **e3.** Release 1.2's placed top through the same script, against release 1.2's partition views.

Partition
---------

================================  ===========  ===========  ===========
Clock-tree stage, partition       so09         e2           lp1
================================  ===========  ===========  ===========
setup WNS at slow (ns)            -0.104       -0.057       met
failing setup endpoints           9            10           0
hold WNS at fast (ns)             -0.025       met          met
delay cells                       47           31           45
clock buffers                     455          438          440
``buf_16`` / 8 / 4 / 2            455/0/0/0    4/8/84/330   1/22/71/323
SRAM clock offsets at slow (ns)   0.41 to 0.75 0.43 to 0.76 0.50 to 0.77
clock power (mW)                  6.50         2.39         2.45
total power (mW)                  13.18        9.00         9.09
================================  ===========  ===========  ===========

The clock network's power falls by 4.1 mW, 31% of the partition, with setup and hold no worse than release 1.2's at the same stage. Most of the tree now ends in ``buf_2`` leaves, which drive eight clock pins at 0.10 to 0.15 ns of slew at slow. The insertion delay at slow stays near 1.5 ns: the SRAMs' capture registers are reached at 1.48 to 1.53 ns in lp1, against 1.47 to 1.63 ns for the registers around the SRAMs in release 1.2.

lp1's figure carries release 1.2's activity only where names survived. Its synthesis renamed most internal nets, so 23,199 of 67,061 pins took the timer's propagated activity, and its new clock gates show no saving here. Sign-off's power run, which simulates the workload on the final netlist, is the measure for the gates and the SRAM enables.

Top
---

================================  ===========  ===========
Clock-tree stage, top             so09         e3
================================  ===========  ===========
setup WNS at slow (ns)            -0.219       -0.229
hold WNS at fast (ns)             -0.112       -0.112
hold buffers                      591          459
partition delay buffers           21           33
clock power, own cells (mW)       6.52         3.77
own cells (mW)                    10.17        7.36
================================  ===========  ===========

The one setup endpoint and the four hold endpoints at the top are the scan joints that the partition's budget view reads short (release 1.2's open item, in both runs). The sized top tree is slower, so its registers are reached about 0.3 ns later at slow (3.19 ns at the descriptor SRAMs' capture registers against 2.61 ns for the top's flops in so09), and the partitions' pins need 12 more delay buffers at the channel mouth. Those are ``buf_8`` stages of about 0.1 ns. At release 1.2's 12.8 uW for each (pw01), the 12 more draw about 0.15 mW.

What went wrong on the way
--------------------------

- Repeaters put on every clock net longer than 250 um (``repair_clock_nets``) after the SRAM taps were chosen added 0.4 ns to the SRAM clocks and left the CCDF SRAMs 0.05 to 0.10 ns early instead of 0.5 ns, and the descriptor SRAMs 0.66 to 0.79 ns late. The same command before sizing added 0.5 ns of insertion delay to the register tree. Both were dropped for one ``buf_8`` halfway on a net that sizing cannot bring under 0.15 ns, and a ``buf_8`` halfway between an SRAM clock's tap and its twin, chosen with the tap.
- The first reference for the SRAM offset was the mean of the capture registers. The earliest capture register is the one that the read is timed against, so it is the reference now (finding K2).
