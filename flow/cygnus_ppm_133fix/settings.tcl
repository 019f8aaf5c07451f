# VIEWS
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set block_masters {ppm_channel}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set corner slow_1p08V_125C
set block_view budget         ;# repair against the partition budgets, see budget_view.tcl

# FLOORPLAN
set remove_abc_buffers 1
set scan_enable_port scan_en   ;# joined to every scan flop as it is swapped in
set channel_width 49.92        ;# 104 Metal2 tracks, at most 50 um
set die_aspect 1.2             ;# height over width
# The north strip holds the port buffers and APB bridge registers at the pin
# window once the channels stay plain; eleven rows overflowed global route
# there (run t06).
set north_strip 60.48          ;# sixteen rows above the north partitions

# PINS
# Each window: edge, offset of its first pin from the west or south end of
# the die (an expression over die_width, die_height, band_center and window,
# its length), and its ports in order along the edge.
set pin_layers {north {Metal2 Metal4} south {Metal2 Metal4} west {Metal3 Metal5} east {Metal3 Metal5}}
set pin_spacing_tracks 2
set pin_windows {
  {north {($die_width - $window) / 2} {
    apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr
    pclk presetn clk rst_n
    scan_en test_mode scan_in[*] scan_out[*]
  }}
  {west {$band_center - $window / 2} {
    sample_valid sample_data[*] trigger
  }}
  {east {$band_center - $window / 2} {
    trace_valid trace_data[*]
    desc_valid desc_data[*] desc_last desc_ready
  }}
}

# MACROS
# Partitions by instance name fill the south-west, south-east, north-west and
# north-east slots.
set partition_master ppm_channel
set descriptor_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo 10.0

# POWER
set rail_width 0.44
set strap1_width 2.2           ;# TopMetal1, upright
set strap1_pitch 50.4
set strap1_offset 25.2
set strap2_width 3.6           ;# TopMetal2, under 5 um so that TM2.bR never applies
set strap2_pitch 60.48
set strap2_offset 15.12
# TopMetal1 straps over the descriptor SRAMs' supply columns. The columns
# repeat every 11.24 um, but the east half of the array is shifted against
# the west half, so each 2.6 um strap straddles the column positions of both
# halves and still overlaps every column of its net by 1.4 um or more. The
# offset puts the VDD straps 1.2 um west of the west half's VDD columns.
set sram_strap_width 2.6
set sram_strap_pitch 11.24
set sram_strap_spacing 3.0
set sram_strap_offset 10.0
# pdngen keeps the core TopMetal1 straps one TopMetal1 spacing (1.64 um) away
# from the halo it is given. It gets the macro halo less that spacing, so that
# the straps run up to the placement halo and the Metal1 rail beside the halo
# still gets its via stack.
set sram_grid_halo [expr {$macro_halo - 1.64}]
set power_links 0              ;# no Metal4 links, Metal2 to Metal5 hold stack pads only

# GLOBAL PLACEMENT
set place_density 0.60
set timing_driven 1

# SCAN
# Chains 0 to 3 pass through both chains of partition 0 to 3 in RTL and go on
# through top clk flops to their scan_out port, so that they and chain 4, which
# holds the other top clk flops, are balanced. Chain 5 holds the pclk flops,
# so no chain mixes clocks. The partition's chain lengths come from the
# partition being assembled (SCAN_PARTITION_CHAINS), traced in its database.
set scan_chain_plan {clk {0 1 2 3 4} pclk {5}}
set scan_strip_height 15.0
set sync_first_stage {*.stage1$_*}   ;# first register of ppm_sync and ppm_reset_sync

# PLACEMENT REPAIR
set test_ports {scan_en test_mode}
set setup_margin 0.0
set repair_tns_percent 100
set detail_padding 1

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too, so a leaf drives at most 8
# sinks, and the root wire is buffered at a fixed distance.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# After the tree is built, each buffer below the roots is sized down to the
# smallest that keeps its load pins under these slews at slow, as derived in
# the specification (release 1.3, clock tree sizing).
set cts_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_slew 0.14
set cts_trunk_slew 0.10
set cts_slew_bound 0.165        ;# the SDC's clock-path bound, reported after repair
set cts_repeater_buffer sg13g2_buf_8   ;# halfway along a long clock wire
# The feed to an SRAM clock's twin runs around the SRAM once routed, far
# past its placement estimate (0.25 ns at the twin with one buf_8 halfway,
# run lp1), so it is split into stages.
set cts_feed_buffer sg13g2_buf_8
set cts_feed_stages 2
set cts_repeater_slew 0.14            ;# at slow, on placement wires, above which a long wire gets one
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_sink_reach 300           ;# um from its clock driver, beyond which a register gets its own buffer
set cts_cluster_diameter 60
set cts_buffer_distance 150
set hold_margin 0.05
# The SRAM clock pins are clocked early at slow by one offset per macro type,
# derived in the specification (133 MHz grade, SRAM clock offsets).
set sram_clock_offset {RM_IHPSG13_1P_512x64_c2_bm_bist 0.3}
# The partitions' clk pins and the top's registers are balanced at the
# channel mouth in steps of one buffer.
set cts_delay_buffer sg13g2_buf_8
set cts_trunk_wire_length 500     ;# a longer repeater span breaks the 300 fF limit
set cts_balance_tolerance 0.05

# GLOBAL ROUTE
# Metal2 is kept loose for pin access, which speeds up detailed routing.
# Metal4 carries the nets between the APB block at the north edge and the
# crossing registers at the die's centre through the 50 um channel between
# the upper partitions; at 0.15 its mouth overflowed by one track in two
# tiles on the top built with the mended bridge (so19), and 0.10 gives each
# tile there about one more.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.10 Metal5 0.15}
set grt_balance_tolerance 0.07     ;# above half of one delay buffer
set antenna_cell sg13g2_antennanp
# The top's own input pins get no diode: 130 of them crowded the north strip
# at the pin window and overflowed global route there (run t06).
set pin_diodes 0
set antenna_iterations 5

# DETAILED ROUTE
# Post-route repair keeps 20% from the slew and capacitance limits, which
# covers the sign-off extraction at the slow corner on the long top wires
# (it read 11% more than the flow on a 1.5 mm net). A repeater that repair
# adds can still miss the margins once its new wire is routed, and it is
# then repaired in another pass.
set route_antenna_rounds 3
set route_slew_margin 20
set route_cap_margin 20
set route_repair_passes 3
set route_strong_buffer sg13g2_buf_16   ;# beside the driver of a net still over its slew limit
set route_macro_slew 0.50             ;# SRAM inputs, 85% of their 0.595 ns limit at slow
# Sign-off reads long nets with more capacitance than the flow's extraction,
# so setup is repaired here to 0.3 ns.
set route_setup_margin 0.3

# ECO
# Margins against sign-off's own extraction, read on the routed database.
# Setup is repaired to 0.35 ns here: the top's port budgets count from the
# mean flop arrival of the top alone in its own runs, and of both levels in
# flat timing, where that mean is about 0.3 ns later, since the partitions'
# flops arrive 0.32 to 0.46 ns after the top's. desc_ready into the output
# clock gate read +0.015 ns alone and -0.280 ns flat at 7.5 ns.
set eco_setup_margin 0.35
set eco_hold_margin 0.03
# The top's own logic draws 0.13 mW (pw01), so nothing is sized down for
# power here, and the ECO round runs only on a miss, as in release 1.2.
# Sizing down 456 cells before the repairs also broke the global routes of
# a net in incremental repair (RSZ-0074, run lp1).
set eco_recover_power 0
set eco_power_slack 0.3
# A clock buffer whose load reads over this at slow on sign-off's extraction
# goes one size up: the clock-path bound of 0.165 ns less 1%. A net that the
# stage leaves alone keeps sign-off's figure, while sizing routes the
# driver's input net again, and in a channel that route can come out
# longer: on the top rebuilt with the mended handshake, a pclk buffer in the
# channel whose load read 0.162 ns, sized up at the earlier 0.160, left the
# four inputs of its level at 0.166 to 0.169 ns (so18).
set eco_clock_slew 0.163
set eco_clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set eco_slew_margin 5
set eco_cap_margin 5
set eco_split_buffer sg13g2_buf_4
set eco_split_span 400          ;# um from its driver, beyond which a net of a cell moved out of a channel is buffered
set eco_gate_slew 0.5            ;# ns at a clock gate's enable, beyond which its net is buffered
# A register whose clock arrives this much after the mean of its clock's
# registers at slow sits at the end of a long branch, whose buffers go one
# size up: sign-off bounds a port register's arrival to 0.6 ns from the mean
# of the port registers.
set eco_late_clock 0.45
# A clock port whose load reads over eco_clock_slew drives this buffer beside it.
set eco_port_clock_buffer sg13g2_buf_16
# A long-wire clock repeater that is the only load of its driver and drives
# only the next clock buffer, which stands within this many um of that
# driver, is taken out.
set eco_serial_clock_span 150

# FILL
# Plain fill only, since decap cells break Metal1 spacing here.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# REPORT
set report_paths 10
