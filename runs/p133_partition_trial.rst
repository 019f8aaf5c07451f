p133: trial placement of the partition at 7.5 ns
================================================

The partition was taken through placement and the clock-tree stage at 7.5 ns before anything of the grade's top was built. Both builds use the grade's flow settings (synthesis mapped for 7.5 ns, scan flops, clock gates, 5% OCV, 250 ps setup uncertainty) and differ only in their RTL:

- *before*: release 1.1's sources (the released RTL with the holdoff patch), built in ``build/trial/before``;
- *after*: the same with the grade's patch (``grade133/rtl.patch``), which removes the CCDF forwarding loop and registers the pulse-histogram write word, built as ``build/ppm_channel_133``.

Placement is timed with ideal clocks, so the SRAM clock offset E plays no part there. Slacks of named paths come from ``scripts/path_slack.tcl`` on ``6_place.odb`` (placement parasitics, slow_1p08V_125C). Every run had 4 threads.

Placement
---------

.. list-table:: Worst setup slack at placement, ideal clocks (ns)
   :header-rows: 1

   * - Path group
     - before
     - after
   * - CCDF loop, ``u_ccdf.last_written[*]/D``
     - +0.052 (``last_written[30]``)
     - no such register
   * - CCDF write data, ``B_DIN`` of both 2P SRAMs
     - +0.651
     - +2.774
   * - Pulse-histogram increment into ``A_DIN`` of the 256x32
     - +1.119
     - +6.934
   * - Pulse-histogram increment into the write word, ``u_hist.write_word[*]/D``
     - no such register
     - +2.891
   * - 2P read into ``u_ccdf.low_word`` / ``high_word``
     - +0.001
     - -0.030
   * - Pulse-histogram read into ``u_hist.count``
     - +1.494
     - +1.180
   * - Whole partition
     - +0.001, 0 failing
     - -0.030, 3 failing (all 2P reads)
   * - Standard cells
     - 19,696
     - 20,163
   * - Delay cells (``sg13g2_dlygate*``)
     - 0
     - 0

Before the change the loop ran from ``match_before`` through the forwarding multiplexer and the 32-bit saturating increment back to ``last_written``, about 20 gate levels::

    Endpoint: u_ccdf.last_written[30]$_DFFE_PN0P_
     2    0.010    0.169    0.215    6.674 ^ _19429_/X (sg13g2_xor2_1)
     1    0.004    0.093    0.150    6.824 v _33261_/Y (sg13g2_a21oi_1)
                                     6.877   data required time
                                     0.052   slack (MET)

A first version of the patch kept a single saturating add behind the bin's word multiplexer. It placed with ``B_DIN`` at +0.276 ns and the write word at +0.127 ns: the bin bit ``update_bin[9]`` drove 64 multiplexer inputs through five placement buffers (2.1 ns), and the mapper had folded both prefix ANDs into chains of 15 to 30 gates. The patch as committed updates both words and picks one after the adders, and keeps each prefix AND as a five-level tree (``(* keep *)`` on its levels). That costs 467 cells over the four units of a partition and gives the figures in the *after* column.

After the change the partition's worst paths at placement are the 2P reads into ``low_word`` and ``high_word`` (6.94 ns clock-to-output), which the early SRAM clock is there to serve.

Clock tree and the offset E
---------------------------

The *after* placement was given the released clock-tree stage (E = 0, in ``build/trial/after_e0``) and the grade's (``flow/scripts_133/cts.tcl`` with E = 0.50 ns for the 2P and 0.80 ns for the 256x32). The grade's stage hangs each SRAM clock pin's buffer on the tap above it whose slow arrival is nearest to the registers' less E, so the offset reached is that of a whole tree level.

.. list-table:: After the clock-tree stage and its repair, placement parasitics
   :header-rows: 1

   * - Figure
     - E = 0
     - E as planned
   * - SRAM clock offsets reached at slow (ns)
     - 0
     - 0.438, 0.591 (high A, B), 0.445, 0.394 (low A, B), 0.777 (histogram)
   * - Worst setup slack (ns)
     - -0.235 (2P read into ``high_word[0]``)
     - -0.104 (FIR product into ``held_lower[21]``)
   * - Worst hold slack, slow / fast (ns)
     - 0 / 0
     - 0 / 0
   * - Hold delay cells (``sg13g2_dlygate4sd3_1``)
     - 149
     - 44

Release 1.0's partition had 217 delay cells in its final database (run h01). E takes the count to 44 at the clock-tree stage, and the routed database still has 44. With E the SRAM reads pass, and what is left at -0.104 ns are FIR products and the fit engine's divisor registers, 9 endpoints within 1.4% of the period. That is inside the 5% that routing is started with, so the partition went on to routing as built.

What was not run: the *before* build was not taken through the clock-tree stage with E, and neither trial build was routed.
