Run table
=========

Each row is one run of the flow that decided something. Slack is the worst setup slack at slow_1p08V_125C with 5% OCV and 250 ps uncertainty; with ideal clocks until the clock tree is built. Hold, overflow and DRC are given once the run reaches the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - s01
     - ppm_channel
     - synthesis, FIR_TAPS 4, 6, 8
     -
     -
     -
     -
     -
     - 17,150 / 20,984 / 24,822 cells
     - ``s01_fir_taps.rst``
   * - p01
     - ppm_channel
     - placement, FIR_TAPS 6
     - +0.069
     - 0
     - not run
     - not run
     - not run
     - 1,177 x 1,108 um, 52.5%
     - ``p02_partition_place.rst``
   * - t01
     - cygnus_ppm
     - placement, on p01's abstract
     - +0.803
     - 0
     - not run
     - not run
     - not run
     - 2,404 x 2,884 um
     - ``t02_top_place.rst``
   * - p02
     - ppm_channel
     - placement, FIR_TAPS 4
     - +0.044
     - 0
     - not run
     - not run
     - not run
     - 1,132 x 1,066 um, 52.4%
     - ``p02_partition_place.rst``
   * - t02
     - cygnus_ppm
     - placement, on p02's abstract
     - +0.583
     - 0
     - not run
     - not run
     - not run
     - 2,315 x 2,778 um
     - ``t02_top_place.rst``
   * - p03
     - ppm_channel
     - routed, GDS
     - -0.193
     - -0.193
     - met
     - 0
     - 0 (router)
     - 1,132 x 1,066 um
     - ``p03_t03_route.rst``
   * - t03
     - cygnus_ppm
     - routed, GDS, on p03's abstract
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - 2,315 x 2,778 um
     - ``p03_t03_route.rst``
   * - so01
     - ppm_channel
     - sign-off, every check
     - met at sign-off
     -
     - met
     -
     - 4 rules (KLayout)
     -
     - ``so01_partition_signoff.rst``
   * - p04
     - ppm_channel
     - routed, GDS; readout in three steps, CCDF pair centred, outline fixed
     - met
     - 0
     - met
     - 0 (372 with the pair in the corner)
     - 0 (router)
     - 1,135 x 1,070 um
     - ``p04_readout_floorplan.rst``
   * - t04
     - cygnus_ppm
     - routed, GDS, on p04's abstract
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - 2,319 x 2,782 um
     - ``so02_signoff_both.rst``
   * - so02
     - both
     - sign-off, every check, and flat timing
     - +0.270 / +0.255 at sign-off; flat +0.237
     - 0
     - +0.037 / +0.041; flat +0.037
     -
     - clean (KLayout) at both levels
     -
     - ``so02_signoff_both.rst``
   * - p05
     - ppm_channel
     - routed, GDS; up to three post-route repair passes
     - met
     - 0
     - met
     - 0
     - 0 (router); 19 slew violations in the flow's extraction
     - 1,135 x 1,070 um
     - ``so03_signoff_both.rst``
   * - p06
     - ppm_channel
     - routed, GDS; a strong buffer on each net over its slew limit (as scratch run S1)
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - 1,135 x 1,070 um
     - ``so03_signoff_both.rst``
   * - p07
     - ppm_channel
     - routed, GDS; SRAM inputs held below 0.50 ns (as scratch run S2)
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - 1,135 x 1,070 um, 53.1%
     - ``so03_signoff_both.rst``
   * - t05
     - cygnus_ppm
     - routed, GDS, on p07's abstract; partition clocks balanced at global route
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - 2,319 x 2,782 um
     - ``so03_signoff_both.rst``
   * - so03
     - both
     - make signoff: sign-off, every check, and the own scripts
     - +0.264 / +0.147 at sign-off; flat +0.147
     - 0
     - +0.043 / +0.032; flat +0.032
     -
     - clean (KLayout) at both levels
     -
     - ``so03_signoff_both.rst``
   * - p08
     - ppm_channel
     - routed, ECO on sign-off's parasitics, GDS; a diode at every input pin
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - 1,135 x 1,070 um, 52.3% placed, 54.8% final
     - ``p08_t06_closure_builds.rst``
   * - t06
     - cygnus_ppm
     - routed, GDS, on p08's budgeted views; plain channels, north strip of 16 rows (five attempts judged at global route)
     - -0.265 against the budgets at route, met after ECO
     - -0.265 at route
     - -0.092 against the budgets (four chain loop-back pins)
     - 0 (51 and 54 in two attempts)
     - 0 (router); 2 cells in the channels
     - 2,319 x 2,782 um
     - ``p08_t06_closure_builds.rst``
   * - t07
     - cygnus_ppm
     - t06 with the ECO stage moving channel cells out; GDS
     - met
     - 0
     - -0.092 against the budgets (as t06)
     - 0
     - 0 (router); no cell in the channels
     - 2,319 x 2,782 um
     - ``p08_t06_closure_builds.rst``
   * - so05
     - both
     - make signoff: sign-off of p08 and t07, every check, and the own scripts; SIGNOFF PASS at both levels
     - +0.261 / +0.394 at sign-off; flat +0.261
     - 0
     - +0.044 / +0.035; flat +0.035
     -
     - clean (KLayout) at both levels; strict antenna deck: no marker
     -
     - ``so05_signoff_both.rst``
   * - so06
     - both
     - make signoff from a clean checkout of 2e7bfaf (release 1.0): every stage rebuilt, SIGNOFF PASS at both levels, every own script passing
     - +0.261 / +0.394 at sign-off; flat +0.261
     - 0
     - +0.044 / +0.035; flat +0.035
     -
     - clean at both levels; strict antenna deck: no marker
     -
     - ``so06_release_clean.rst``
   * - h01
     - ppm_channel
     - hold study of the released partition on sign-off's extraction of so05: what the three delay cells on the worst setup path fix
     - +0.261
     - 0
     - +0.044; without ``hold5406`` -0.125 at slow
     -
     -
     -
     - ``h01_partition_hold_cells.rst``
   * - ir01
     - cygnus_ppm
     - IR study of the released top: VSS rail beside the upper descriptor SRAM without via stacks; 15 links in metal and vias on a copy
     -
     -
     -
     -
     - sign-off DRC clean on the repaired copy
     - VSS 0.402% before, 0.155% after
     - ``ir01_top_vss.rst``
   * - e01
     - cygnus_ppm (ECO)
     - release 1.1 ECO on t07's final database: patch, incremental route, repair (nothing to repair), final and GDS
     - +0.382 at sign-off
     - 0
     - +0.035
     - 0 (only changed nets routed)
     - 0 router violations
     - 369 cells added (and 21 diodes), 0 moved
     - ``e01_holdoff_eco.rst``
   * - so07
     - cygnus_ppm (ECO)
     - sign-off of the ECO configuration on e01 with ``--record``: SIGNOFF PASS, ``frozen`` and the ECO's goals met; every own script passing on the ECO top
     - +0.382; flat +0.261
     - 0
     - +0.035; flat +0.035
     -
     - clean; strict antenna deck: no marker
     - IR VDD 0.116%, VSS 0.155%
     - ``e01_holdoff_eco.rst``
   * - so08
     - all three
     - make signoff from a clean checkout of 13d88a9 (release 1.1): both levels and the ECO rebuilt byte-identical to so05's and so07's databases, SIGNOFF PASS for the partition, the 1.0 top and the ECO top, every own script passing on both tops
     - +0.261 / +0.394 / +0.382; flat +0.261
     - 0
     - +0.044 / +0.035 / +0.035; flat +0.035
     -
     - clean at every level; strict antenna deck: no marker on either top
     - IR VSS 0.402% (1.0 top), 0.155% (ECO top)
     - ``so08_release_11_clean.rst``
   * - p133
     - ppm_channel_133
     - release 1.2 trial: placement at 7.5 ns before and after the CCDF and pulse-histogram changes, clock tree with E = 0 and with the planned offsets
     - -0.030 placed (2P reads); -0.104 after the tree
     -
     - 0
     -
     -
     - 20,163 cells placed (19,696 before); 44 delay cells with E, 149 without
     - ``p133_partition_trial.rst``
   * - r133
     - ppm_channel_133
     - grade partition to GDS; sign-off's clock slew on a far register, fixed in the grade's tree stage and rebuilt
     - -0.482 at global route, 0 routed
     - 0
     - 0
     - 0
     - 0 router violations
     - 47 delay cells, 4 far-register buffers
     - ``r133_partition_closure.rst``
   * - t133
     - cygnus_ppm_133
     - grade top: trial placement on the placed partition, then to GDS; ECO stage buffers long nets of moved cells, repairs setup to 0.35 ns and buffers slow clock-gate enables
     - +0.080 placed; 0 routed
     - 0
     - -0.105 in the flow's budget views (four chain joints); met at sign-off
     - 0
     - 0 router violations
     - 591 hold buffers, 25 far-register buffers; SRAM offsets 0.239 and 0.282 ns
     - ``t133_top.rst``
   * - so133
     - both grade levels
     - sign-off of ``ppm_channel_133`` and ``cygnus_ppm_133``: SIGNOFF PASS at both, ``frozen`` and ``equiv`` against release 1.1; every own script passing on the grade top
     - +0.084 / +0.112; flat +0.084
     - 0
     - +0.062 / +0.043; flat +0.037
     -
     - clean; strict antenna deck: one net at 200.6
     - IR VDD 0.231%, VSS 0.254% summed; 63.58 mW
     - ``so133_signoff_grade.rst``
   * - g133
     - cygnus_ppm_133
     - grade top grid: descriptor grid halo less the TopMetal1 spacing, so the rail beside the upper SRAM gets its stacks; floorplan check admits no Metal4 power at the grade top
     -
     -
     -
     -
     - floorplan check passes the grade top, fails release 1.1's links
     - VSS rail at y 1436.40 um: 16 stacks (release 1.0: 0); top VSS drop 0.164%
     - ``g133_top_grid.rst``
   * - pl133
     - cygnus_ppm_133
     - placement stage repeated on one global placement: the mirroring pass in the placement session gave 3,904 or 3,905 mirrored cells; alone on the database read back, 3,904 in 13 runs of 13; the grade's stage now runs it so
     -
     -
     -
     -
     -
     - split stage's ``6_place.odb`` byte-identical to the clean build's at both grade levels
     - ``pl133_placement_repeat.rst``
   * - so133c
     - both grade levels
     - make signoff RELEASE=1.2 from a clean checkout of ac72f6d: partition SIGNOFF PASS, byte-identical to so133's; the top placed differently (pl133) and failed only ``record`` (408 excepted endpoints against 376); stopped by a machine shut-down before the strict antenna deck
     - +0.084 / +0.100
     - 0
     - +0.062 / +0.050
     -
     - clean (sign-off)
     - 63.60 mW
     - ``so09_release_12_clean.rst``
   * - so133d
     - all five
     - make signoff from a clean checkout of 8484101: SIGNOFF PASS at every level, every own script passing on all three tops
     - +0.084 / +0.100; flat +0.084
     - 0
     - +0.062 / +0.050; flat +0.050
     -
     - clean; strict antenna deck: no net at 200 on the grade top
     - IR VDD 0.228%, VSS 0.250% summed (grade)
     - ``so09_release_12_clean.rst``
   * - so09
     - all five
     - make signoff from a clean checkout of 248f683 (release 1.2): final netlists and DEF equal to so133d's at all five levels; SIGNOFF PASS at every level and every own script passing on all three tops, in 207 minutes
     - +0.084 / +0.100; flat +0.084
     - 0
     - +0.062 / +0.050; flat +0.050
     -
     - clean; strict antenna deck: no net at 200 on the grade top
     - IR VDD 0.228%, VSS 0.250% summed (grade); 63.60 mW
     - ``so09_release_12_clean.rst``
   * - so10
     - all five
     - signoff --release on so09's build: SIGNOFF PASS at every level, every figure equal to so09's
     - +0.084 / +0.100
     - 0
     - +0.062 / +0.050
     -
     - clean (sign-off)
     - 63.60 mW
     - ``so10_release_bars.rst``
   * - v01
     - all
     - read of so09's timing views: each written with one corner loaded; fast clock-to-output 2.2 to 2.5 times below slow in every view
     -
     -
     - flat +0.050 (so09)
     -
     -
     -
     - ``v01_views_per_corner.rst``
   * - v02
     - all
     - flat timing of so09's build with the paths inside each partition instance reported: same or better than the partition alone at every level and corner
     - +0.0835 (grade, inside)
     -
     - +0.0628 (grade, inside)
     -
     -
     -
     - ``v02_inside_flat_vs_alone.rst``
   * - pw01
     - both (release 1.2)
     - power of so09 by group, unit and clock-tree level; every tree buffer a buf_16
     -
     -
     -
     -
     -
     - 13.33 / 63.60 mW
     - ``pw01_power_before.rst``
   * - e2
     - ppm_channel_133
     - clock-tree stage of release 1.2's placement with the tree sized to its load
     - -0.057
     -
     - met
     -
     -
     - 9.00 mW (stage estimate)
     - ``pw02_clock_tree_trial.rst``
   * - lp1 to lp4
     - ppm_channel_133lp
     - four builds of release 1.3's partition to sign-off or to the clock-tree stage
     - +0.065 to +0.189 (sign-off)
     -
     - +0.036 to +0.058
     -
     - clean
     - 8.13 to 8.30 mW
     - ``so11_release_13.rst``
   * - e3
     - cygnus_ppm_133
     - clock-tree stage of release 1.2's top placement with the tree sized to its load
     - -0.229
     -
     - -0.112 (budget views)
     -
     -
     - own cells 7.36 mW (stage estimate)
     - ``pw02_clock_tree_trial.rst``
   * - so11
     - both (release 1.3)
     - SIGNOFF PASS at both levels, every own script and the clock-slew check passing (development build)
     - +0.189 / +0.347
     - 0
     - +0.058 / +0.042
     -
     - clean (sign-off)
     - 8.134 / 38.09 mW
     - ``so11_release_13.rst``
   * - so12
     - all seven
     - make signoff from a clean checkout of f69fc7d (release 1.3, design files of 293023e): final netlists and DEF equal to so11's (release 1.3) and so09's (releases 1.0 to 1.2); SIGNOFF PASS at every level and every own script and the clock-slew check passing, in 187 minutes
     - +0.189 / +0.347; flat +0.189
     - 0
     - +0.058 / +0.042; flat +0.042
     -
     - clean; strict antenna deck: no marker on any of the three tops
     - IR VDD 0.175%, VSS 0.203% summed; 8.134 / 38.09 mW
     - ``so12_release_13_clean.rst``
   * - so13
     - both (release 1.3)
     - signoff --release on so12's build: SIGNOFF PASS at both levels, every figure equal to so12's
     - +0.189 / +0.347
     - 0
     - +0.058 / +0.042
     -
     - clean (sign-off)
     - 8.134 / 38.09 mW
     - ``so12_release_13_clean.rst``
   * - dp01
     - ppm_channel_133lp
     - datapath power recovery on so12's routed partition, measured apart without rerouting: 207 cells sized down
     - +0.189 -> +0.094
     -
     - +0.058 -> +0.058
     -
     -
     - 8.140 -> 8.115 mW (trial session)
     - ``dp01_datapath_recovery.rst``
   * - f06
     - ppm_channel_133fix
     - final, ECO stage: release 1.4's partition, queue at 25 bits, upper age bits in the engine
     - -0.131 (flow); -0.403 (sign-off)
     - -0.316 (flow)
     - +0.180 (sign-off)
     - 0
     - 0
     - 52.8% placed
     - ``f01_repair_builds.rst``
   * - so14
     - ppm_channel_133fix, cygnus_ppm_133fix
     - sign-off of the development build and the own scripts: partition fails slack (dB converter), top fails mutants (22 of 30) and levels
     - -0.403 / +0.383
     - -1.813 / 0
     - +0.180 / +0.043
     - 0
     - 0
     - 8.49 mW / 40.14 mW
     - ``so14_release_14.rst``

   * - x01
     - ppm_channel_133fix
     - ECO stage on f06's routed database: series buffers removed, failing registers clocked later, clock repeaters clear of the SRAMs
     - +0.023 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - 0
     - 8.54 mW
     - ``x01_partition_eco.rst``
   * - so15
     - ppm_channel_133fix, cygnus_ppm_133fix
     - sign-off of the development build and the own scripts: partition passes; top open on mutants (23 of 30); partition clock slew and the top's strict antenna deck fail on one pin and one net
     - +0.023 / +0.383
     - 0 / 0
     - +0.034 / +0.003
     - 0
     - 0
     - 8.54 mW / 40.28 mW
     - ``so15_release_14.rst``
   * - x02
     - ppm_channel_133fix, cygnus_ppm_133fix
     - far clock repeater halfway along the routed wire; top ECO: sizing and pin swaps only, late clock branch sized up, a buffer beside the clk port
     - +0.025 / +0.311 (sign-off)
     - 0 / 0
     - +0.034 / +0.009 (sign-off)
     - 0
     - 0
     - 8.55 mW / 40.29 mW
     - ``x02_clock_branches.rst``
   * - so16
     - ppm_channel_133fix, cygnus_ppm_133fix
     - sign-off of the development build and the own scripts: partition passes; top open on mutants alone (23 of 30); every own script passes
     - +0.025 / +0.311
     - 0 / 0
     - +0.034 / +0.009
     - 0
     - 0
     - 8.55 mW / 40.29 mW
     - ``so16_release_14.rst``
   * - so17
     - ppm_channel_133fix, cygnus_ppm_133fix
     - ``make signoff RELEASE=1.4`` from a clean checkout of de35e7b: final netlists and DEF equal so16's; same verdicts, every own script passes
     - +0.025 / +0.311
     - 0 / 0
     - +0.034 / +0.009
     - 0
     - 0
     - 8.55 mW / 40.29 mW
     - ``so17_release_14_clean.rst``
   * - so18
     - ppm_channel_133fix, cygnus_ppm_133fix
     - the top laid out again with the APB handshake mended; ECO takes out serial clock repeaters and sizes clock drivers above 0.163 ns only; partition passes, top open on mutants alone (23 of 30); every own script passes
     - +0.025 / +0.364
     - 0 / 0
     - +0.034 / +0.035
     - 0
     - 0
     - 8.55 mW / 40.23 mW
     - ``so18_release_14.rst``
   * - so19
     - ppm_channel_133fix, cygnus_ppm_133fix
     - the top laid out again with the answer word and the held request word safe from the other reset's clears; Metal4 derated 0.10 in the top's global route after an overflow of 8 at the channel between the upper partitions; partition passes, top open on mutants alone (22 of 30); every own script passes
     - +0.025 / +0.303
     - 0 / 0
     - +0.034 / +0.033
     - 0
     - 0
     - 8.55 mW / 40.47 mW
     - ``so19_release_14.rst``
