x02: clock branches round the SRAMs and to the crossings, release 1.4
======================================================================

Two clock items of release 1.4 missed after x01: the partition's clock-slew check read 0.175 ns at slow against 0.165 ns at the input of the ECO stage's repeater ``eco_clock_1``, and, once the top was built again on the new partition, sign-off's port-skew item of ``pclk`` failed. All runs below were made by ``make THREADS=4`` in the project's folder and judged by ``signoff run`` (so16) and ``scripts/check_clock_slew.sh`` with the bounds of ``make signoff-1.4``.

Partition: the repeater's seat
------------------------------

The clock net of ``clkbuf_slew_75948`` (a ``buf_16`` above the histogram SRAM) feeds a leaf buffer in the channel between the two CCDF SRAMs. The SRAMs block Metal1 to Metal4 and Metal5 runs across them only horizontally, so the routed wire leaves the column of SRAMs to its left: west on Metal5, 426 um down on Metal4 beside the SRAMs, and east on Metal3 into the channel, about 990 um in all. x01 seated the repeater at the point of the straight line between driver and leaf nearest halfway that lies clear of the SRAMs, which is in the channel 70 um from the leaf, so the driver still drove about 930 um of wire. The net held about 830 ohm of wire resistance and 190 fF, and the slew at the repeater read 0.175 ns.

The stage now walks the routed wire (``flow/scripts_133fix/wires.tcl`` reads it with the wire decoder into a graph of points and vias) from the driver to the farthest slow load, and seats the repeater at the point nearest halfway along it that is clear of every macro by 5 um. A net with no routed path to its loads keeps the straight line.

=====================  ====================================  ================  =====================================
repeater               routed wire to the far loads          seat (um)         slew at its input, slow
=====================  ====================================  ================  =====================================
``eco_clock_1`` (x01)  about 990 um, seat on the line        482.4, 319.7      0.175 ns (fails)
``eco_clock_1`` (so16) 986.3 um, seat halfway along it       215.5, 474.5      0.085 ns
``eco_clock_0`` (so16) 1,061.4 um, seat halfway along it     914.4, 553.9      0.048 ns
=====================  ====================================  ================  =====================================

Every other rule of the stage is as in x01. The partition gives SIGNOFF PASS (29 checks): setup +0.025 ns, hold +0.034 ns at fast, 8.55 mW, mutants 27 of 30 and 17 of 20. The clock-slew check passes at every corner and mode; its worst pin is now ``clkbuf_far_05940/A`` behind ``eco_clock_0``, 0.164 ns at slow against 0.165 ns, a margin of 1 ps.

Top: the ECO's repair and the crossings' branch
-----------------------------------------------

The new partition's abstract rebuilt the top from the floorplan. Its ECO stage then stopped on RSZ-0074 in the resizer's setup repair: buffer removal merged a net whose global route reached two of its five pins. The repair now keeps to sizing and pin swaps (``-skip_buffer_removal -skip_gate_cloning`` besides ``-skip_buffering``). Sign-off of that top passed every check it reached but ``clocks``: the port-skew item of ``pclk`` read 0.6076 ns against 0.6 ns at ``u_apb_bridge.request_toggle``.

The seven ``pclk`` registers of the crossings (the request toggle, the response synchronizer and the ``pclk`` reset stages) stand beside their ``clk`` partners near the die's centre, about 1.1 mm below the APB block at the top edge. The tree reaches them through a branch of two ``buf_8`` repeaters (``max_length*``, ``wire*``) and a ``buf_2`` leaf each, which arrived 0.59 ns after the branch's parent, 1.84 ns against a mean of 1.21 ns over the 92 ``pclk`` registers at slow on sign-off's extraction. The request toggle is the only one of them that sign-off counts as a port register.

The top's ECO stage now lists the registers whose clock arrives more than ``eco_late_clock`` (0.45 ns) after the mean of their clock's registers at slow, and sizes up by one step every buffer of their clock path whose input arrives after that mean: 3 ``buf_8`` to ``buf_16`` and 7 leaf ``buf_2`` to ``buf_4`` here. Two trials failed before the stage's last form: the hard copies of the channel blockages left the larger repeaters in the channel between partition columns no site (DPL-0036), and locking them in place left six outside the rows (DPL-0033 at the fill stage). The stage now legalizes them in a pass of their own, with every other cell locked and the channels open. On the flow's own extraction the request toggle then reads 1.715 ns against a mean of 1.147 ns.

With the rule, a sign-off of the top passed ``clocks`` and every other check but ``mutants``, but the project's clock-slew check then failed on the top: 0.169 ns at slow at ``wire4890/A``, the first ``clk`` repeater, which stands 380 um below the ``clk`` port and was driven by the port's driving cell (``buf_4``) over that wire. The stage's rule for slow clock drivers sizes cells only, and this net has none to size. The stage now gives a clock port whose load reads over 0.160 ns a ``buf_16`` beside it (``eco_port_clock_0`` here), which drives the port's loads. The top's clock-slew check then reads 0.159 ns at slow, at a register of the descriptor FIFO, and sign-off of that top is so16.

The strict antenna deck passed on the first rebuilt top's GDS (two nets at 200.7 and 200.2, none over 220); so15's failing net, ``sample_data[1]`` of ``u_channel3``, is routed differently here. It passed on so16's GDS as well, with the same two nets.

Pin diodes of the partition
---------------------------

The wire graph also shows why so15's strict antenna deck failed. The partition's pin diodes are placed beside each input pin only after the clock tree, when the rows near the pin cluster at the top-left edge are full, so they were legalized 55 to 145 um away. Of the 70 signal inputs other than the clock, the diode of 36 is joined to the pin only through Metal5, 27 through Metal4 and 7 through Metal3 or below (so16's partition). A top wire that reaches such a pin with more than about 100 um of Metal4 and no diode of the top's below Metal5 leaves the partition's input gate unprotected at the Metal4 step, as in so15. Seating the diodes at the pins before global placement would mend this, which needs a new layout run of the partition; it is an open item.
