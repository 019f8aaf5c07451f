r133: closure of the grade partition at 7.5 ns
==============================================

The partition of p133 (*after* RTL, E = 0.50 ns for the 2P SRAMs and 0.80 ns for the 256x32) went on from the clock-tree stage through global and detailed routing, the ECO stage on sign-off's extraction, fill and stream, all with ``make gds-ppm_channel_133`` on 4 threads. Sign-off then found one clock pin over its slew limit, which a change to the grade's clock-tree stage cured. Every figure below is at slow_1p08V_125C unless it names another corner.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Stage
     - Setup WNS / TNS (ns)
     - Hold WNS at fast (ns)
     - Other
   * - 1
     - Clock tree (p133), placement parasitics
     - -0.104 / -0.307
     - 0
     - 44 delay cells; FIR products and divisor registers left
   * - 1
     - Global route, estimated from the guides
     - -0.478 / -5.332
     - 0
     - overflow 0, 70 pin diodes
   * - 1
     - Detailed route, extracted
     - -0.076 / -0.076
     - 0
     - 44 slew misses, repaired after routing (52 nets buffered); 0 router violations
   * - 1
     - ECO on sign-off's extraction, final
     - 0
     - 0
     - nothing left to repair
   * - 1
     - Sign-off
     - met
     - met
     - FAIL ``clocks``: 160.48 ps of slew at typ_1p20V_25C on ``u_ccdf.high_word[0]/CLK`` against 150 ps
   * - 2
     - Clock tree with the far-register buffers
     - -0.104 / -0.277
     - 0
     - 4 registers buffered, 47 delay cells
   * - 2
     - Global route / detailed route
     - -0.482 / -5.035, then 0
     - 0
     - overflow 0; 0 router violations; 76 cells repaired after routing
   * - 2
     - Sign-off (so133)
     - +0.084
     - +0.062
     - SIGNOFF PASS

Clock slew on a far register
----------------------------

The tree builder had left ``u_ccdf.high_word[0]``, a read-data register of the upper 2P SRAM, on a level-5 net whose buffer sat 566 um away, above the SRAMs, with four other loads near it. The pin's slew was 160 ps at typ, the only one of 1,647 register clock pins over the limit. In release 1.0's final database the same register sits 28 um from its leaf buffer, so this is the builder's clustering on the grade's placement, not the clock plan. The grade's clock-tree stage now gives every register more than 300 um from its clock driver (``cts_sink_reach``) a buffer of its own beside it, as a leaf. In the second build that took four registers (``u_ccdf.high_word[16]``, ``high_word[0]``, ``low_word[15]`` and ``low_word[16]``, 421 to 484 um from their drivers), and the clock slew at sign-off is 39 ps at worst. The SRAM clock offsets reached moved a little with the new placement of the tree: 0.465, 0.426, 0.461 and 0.406 ns for the four 2P ports and 0.748 ns for the histogram SRAM.

A build that failed for a process error
---------------------------------------

Between the two builds, the top's build (t133, first try) reached its stream stage while the partition was being rebuilt. Its rule for the top's GDS depends on the partition's GDS, so that make started the partition's stages too, and two makes wrote the partition's folder at once. The partition's next sign-off failed ``lvs`` with 3,319 shapes and 3,464 cells of the database missing from the GDS. Both makes were stopped, the partition's databases from the clock tree on were deleted and built again by a single make, and the top was built only after it. Sign-off then passed ``lvs`` (11 of 11 items).

Result
------

.. list-table:: Partition at sign-off (so133) against release 1.1's (so05)
   :header-rows: 1

   * - Figure
     - Release 1.1 at 8.333 ns
     - Grade at 7.5 ns
   * - Setup / hold slack (ns)
     - +0.261 / +0.044
     - +0.084 / +0.062
   * - Cells at synthesis (sign-off's count)
     - 18,481
     - 19,036
   * - Delay cells
     - 217
     - 47
   * - Power in the workload (mW)
     - 12.68
     - 13.33
   * - IR drop, worst rail
     - 0.144%
     - 0.090%
   * - Mutants, control; lines, branches
     - 29 of 30, 16 of 20; 100%, 99.7%
     - 28 of 30, 17 of 20; 100%, 99.0%

The routed partition is in ``runs/ppm_channel_133_route.png``.
