set stage_corners {slow fast}
source [file dirname [info script]]/../scripts/setup.tcl
source [file dirname [info script]]/wires.tcl

load_stage 9_route
set ::clock_tree_built 1
read_constraints
release_test_ports
set block [ord::get_db_block]

# SIGN-OFF PARASITICS
# Sign-off's own extraction of the routed database, one file a corner.
foreach {name full} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_PARASITICS)/$full.spef
  if {![file exists $spef] || [file size $spef] == 0} {
    puts "ERROR: no sign-off parasitics at $spef"
    exit 1
  }
  read_spef -corner $name $spef
}
report_stage 10_eco_signoff [list "slew violations" [sta::max_slew_violation_count] \
  "capacitance violations" [sta::max_capacitance_violation_count]]

# SERIES BUFFERS ON FAILING PATHS
# An earlier repair left buffers that drive only the next cell of a path
# that now fails. Such a buffer adds its own delay and isolates no load, so
# it is removed and the path's cell drives the next cell directly. Removal
# is an edit of the netlist before any global route, since the resizer's
# removal crashes the global router's callback on a merged net. A merged
# net loses its wire, so that the global route below routes it whole.
# Removing them can bring other paths of the same cone forward, so the search
# runs again until it finds no more, in up to eco_series_rounds rounds.
set series {}
set series_nets {}
for {set round 0} {$round < $eco_series_rounds} {incr round} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_ports -quiet -of_objects [get_nets -of_objects $pin]] ne ""} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {![regexp {^sg13g2_buf_[0-9]+$} [get_property $cell ref_name]] || [string match hold* $name] || $name in $found} continue
      if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} continue
      if {[[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] ne "SIGNAL"} continue
      lappend found $name
    }
  }
  if {![llength $found]} break
  foreach name $found {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    lappend series_nets [$input getName]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} { odb::dbWire_destroy [$input getWire] }
  }
  lappend series {*}$found
}
puts "ECO: [llength $series] series buffers removed from failing paths: $series"

# LOAD ISOLATION ON FAILING PATHS
# A cell of the smallest drive that has no larger size in the library, such
# as nand3_1, o21ai_1 or xnor2_1, and that drives eco_isolate_fanout loads or
# more on a failing path, hands the loads with eco_isolate_slack to spare to
# a buffer beside it. Loads on other failing paths of the cone stay, since a
# buffer in front of them would cost those paths its delay.
set isolated {}
set fresh_cells {}
set masters {}
foreach lib_cell [get_lib_cells */sg13g2_*] { dict set masters [get_name $lib_cell] 1 }
# The stages are listed first, as an edit or a timing query leaves the paths
# stale.
set stages {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  set pins [[$path_end path] pins]
  for {set index 0} {$index + 1 < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {[get_property $pin direction] ne "output"} continue
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![regexp {^(.*)_1$} $master -> family] || [dict exists $masters ${family}_2]} continue
    dict set stages [get_full_name $pin] [get_full_name [lindex $pins [expr {$index + 1}]]]
  }
}
dict for {pin_name next_name} $stages {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getName] in $isolated || [$db_net getSigType] ne "SIGNAL" || [get_ports -quiet -of_objects $net] ne ""} continue
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set off {}
  foreach load $loads {
    if {[get_full_name $load] eq $next_name} continue
    set slack [get_property $load slack_max]
    if {![string is double -strict $slack] || $slack < $eco_setup_margin + $eco_isolate_slack} continue
    lappend off $load
  }
  if {[llength $loads] < $eco_isolate_fanout || ![llength $off]} continue
  lassign [[$db_net getFirstOutput] getAvgXY] found driver_x driver_y
  insert_buffer -buffer_cell $eco_isolate_buffer -load_pins $off \
    -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
    -buffer_name eco_isolate_[llength $isolated] -net_name eco_isolate_net_[llength $isolated]
  set buffer_net [sta::sta_to_db_net [get_nets -of_objects [lindex $off 0]]]
  set buffer [[$buffer_net getFirstOutput] getInst]
  lappend isolated [$db_net getName]
  lappend fresh_cells [$buffer getName]
  lappend series_nets [$db_net getName] [$buffer_net getName]
  if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
  puts "ECO: [get_full_name [get_cells -of_objects $pin]] ([get_property [get_cells -of_objects $pin] ref_name]) hands [llength $off] of [llength $loads] loads to [$buffer getName]"
}

# USEFUL SKEW AT FAILING ENDPOINTS
# A register that still misses setup, while every path that it launches has
# the miss and eco_skew_spare to spare, takes its clock later through a chain
# of eco_skew_buffer cells beside it, one for each eco_skew_step of the miss
# and at most eco_skew_stages, fed from its own leaf. The registers of one
# leaf share a chain, sized for the worst of them. A clock gate keeps its
# clock, which would move every register behind it.
# The misses are listed first, as a timing query leaves the paths stale.
set misses {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
  lappend misses [get_full_name [$path_end pin]] [expr {$eco_setup_margin - [$path_end slack] * 1e9}]
}
set skew_groups {}
foreach {end_name need} $misses {
  set cell [get_cells -of_objects [get_pins $end_name]]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq "" || ![regexp {^sg13g2_s?dfr} [get_property $cell ref_name]]} continue
  set spare 1e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {[string is double -strict $slack]} { set spare [expr {min($spare, $slack)}] }
  }
  if {$spare < $need + $eco_skew_spare} continue
  set leaf [[sta::sta_to_db_net [get_nets -of_objects $clock_pin]] getName]
  dict lappend skew_groups $leaf [list [get_full_name $clock_pin] $need]
}
set skew_buffers 0
dict for {leaf members} $skew_groups {
  set pins {}
  set need 0
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member pin_name member_need
    set pin [get_pins $pin_name]
    lappend pins $pin
    set need [expr {max($need, $member_need)}]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
  set stages [expr {min($eco_skew_stages, int(ceil($need / $eco_skew_step)))}]
  lappend series_nets $leaf
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell $eco_skew_buffer -load_pins $pins -location $location \
      -buffer_name eco_skew_$skew_buffers -net_name eco_skew_net_$skew_buffers
    set net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    $net setSigType CLOCK
    lappend fresh_cells [[[$net getFirstOutput] getInst] getName]
    lappend series_nets [$net getName]
    incr skew_buffers
  }
  if {[[$block findNet $leaf] getWire] ne "NULL"} { odb::dbWire_destroy [[$block findNet $leaf] getWire] }
  puts [format "ECO: %d registers of %s clocked through %d buffers for a miss of %.3f ns" [llength $pins] $leaf $stages $need]
}

# ROUTE ESTIMATES FOR THE REPAIR
# Rebuffering builds its trees from global routes, which the routed database
# holds only in part, and stops on RSZ-0074. The nets are routed globally
# again for the estimates of the nets that the repair changes, and sign-off's
# parasitics are read back over them for every other net.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50
estimate_parasitics -global_routing
# With route estimates each new buffer is legalized as it is inserted, which
# needs the placement grid that check_placement builds (SIGFPE without it).
# The isolation buffers above are legalized only with the repair's cells, so
# the check reports them as overlaps here, and that report is expected.
if {[catch {check_placement} message]} { puts "ECO: placement check before legalization: $message" }
foreach {name full} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $name $::env(ECO_PARASITICS)/$full.spef
}

# CHANNEL CELLS
# Cells that a later legalization pushed into a plain channel (soft blockage):
# anything but physical cells, clock-tree buffers and the flow's repeaters.
# Synthesis names its cells _N_ or after the RTL's hierarchy.
proc channel_cells {} {
  set block [ord::get_db_block]
  set found {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
      set box [$inst getBBox]
      if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
      set name [$inst getName]
      set buffer [regexp {^sg13g2_(buf|inv|dlygate)[0-9a-z]*_[0-9]+$} [$master getName]]
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
      }
      if {$buffer && ($clock || (![regexp {^_[0-9]+_$} $name] && [string first . $name] < 0))} continue
      lappend found [list $inst $area]
    }
  }
  return $found
}
puts "ECO: [llength [channel_cells]] cells in the channels that are no repeater, clock-tree or physical cell"

# CLOCK-PATH SLEW
# Clock buffers whose load pins read over eco_clock_slew at slow on
# sign-off's extraction. The timer reports no -clock_path transition, so
# they are found here.
proc slow_clock_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] > $::eco_clock_slew} {
        lappend drivers [$driver getInst]
        break
      }
    }
  }
  return $drivers
}
puts "ECO: [llength [slow_clock_drivers]] clock drivers with a load over $eco_clock_slew ns at slow"

proc violations {} {
  expr {[sta::worst_slack_cmd max] < $::eco_setup_margin * 1e-9 || [sta::worst_slack_cmd min] < $::eco_hold_margin * 1e-9
        || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [llength [channel_cells]]
        || [llength [slow_clock_drivers]]}
}

# ECO ROUND
# Where sign-off's parasitics show a miss, and always for power recovery.
# Cells that the repair leaves alone are locked through legalization, and
# only the nets of new, resized or moved cells are routed again.
set changed 0
set power_resized 0
set clock_upsized 0
set clock_repeaters 0
if {[violations] || $eco_recover_power > 0} {
  set before {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }

  global_route -start_incremental

  # Repair sizes on its own wire estimates and leaves nets that only the
  # extracted wires put over their limit (EST-0027). Each such net gets a
  # buffer halfway between its driver and the centre of its loads, which
  # halves the wire that either cell drives.
  # A net within eco_cap_margin percent of the cells' capacitance limit is
  # split as well, since the reroute of its neighbours moves its coupling: one
  # at 300.0 fF read 300.4 fF after the ECO (x01).
  set candidates {}
  set_max_capacitance [expr {$eco_cap_limit * (1 - $eco_cap_margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      lappend candidates $pin_name
    }
  }
  set split_nets {}
  foreach pin_name $candidates {
    set net [get_nets -of_objects [sta::find_pin $pin_name]]
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $split_nets [$db_net getName]] || [$db_net getSigType] eq "CLOCK"} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} continue
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2}]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell $eco_split_buffer -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_split_[dict size $split_nets] -net_name eco_split_net_[dict size $split_nets]
    dict set split_nets [$db_net getName] $pin_name
  }
  puts "ECO: [dict size $split_nets] nets over their slew or capacitance limit split halfway"

  # POWER RECOVERY
  # Cells on paths with more than eco_power_slack of setup slack on the
  # routed wires are sized down.
  # Drivers of SRAM and partition inputs keep their size: the SRAM pins'
  # 0.595 ns slew limit at slow is close on the long CCDF data routes, and a
  # partition pin's load is its budget's.
  if {$eco_recover_power > 0} {
    set sizes {}
    foreach inst [$block getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }
    set kept {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set kept [[$driver getInst] getName] 1 }
      }
    }
    set kept [get_cells [dict keys $kept]]
    set_dont_touch $kept
    repair_timing -recover_power $eco_recover_power -setup_margin $eco_power_slack
    unset_dont_touch $kept
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $sizes $name] && [dict get $sizes $name] ne [[$inst getMaster] getName]} { incr power_resized }
    }
    puts "ECO: $power_resized cells sized down for power, [llength $kept] drivers of macro inputs kept"
  }

  # A repeater between a driver and its far loads stands at the point nearest
  # halfway that lies clear of every macro, since the legalizer would push a
  # cell inside a macro back towards the driver. The point is taken along the
  # routed wire to the farthest load, which goes round the SRAMs where Metal1
  # to Metal4 cannot cross them: a point on the straight line between the
  # ends left 380 um of routed wire in front of the repeater (x01). A net with
  # no routed path to its loads takes the straight line. Where macros cover
  # the middle, that point is near one end, so the driver also goes one size
  # up.
  proc clear_of_macros {x y} {
    set margin [ord::microns_to_dbu 5.0]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        return 0
      }
    }
    return 1
  }
  proc repeater_site {driver_x driver_y load_x load_y} {
    for {set step 0} {$step < 96} {incr step} {
      set t [expr {0.5 + 0.01 * ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
      set x [expr {round($driver_x + $t * ($load_x - $driver_x))}]
      set y [expr {round($driver_y + $t * ($load_y - $driver_y))}]
      if {[clear_of_macros $x $y]} { return [list $x $y] }
    }
    return [list [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]]
  }
  proc routed_repeater_site {db_net driver loads} {
    set graph [wire_graph [wire_pieces $db_net]]
    set from [iterm_nodes $graph $driver]
    set longest {}
    foreach load $loads {
      set path [wire_path $graph $from [iterm_nodes $graph $load]]
      if {![llength $path]} { return {} }
      if {[path_length $path] > [path_length $longest]} { set longest $path }
    }
    if {[llength $longest] < 2} { return {} }
    for {set step 0} {$step < 96} {incr step} {
      set t [expr {0.5 + 0.01 * ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
      lassign [path_point $longest $t] x y
      if {[clear_of_macros $x $y]} { return [list $x $y [path_length $longest]] }
    }
    return {}
  }

  # A slow clock load farther than eco_clock_reach from its driver sits on a
  # long branch, which a larger driver alone does not make fast. Such loads
  # get a repeater between the driver and their centre, as at the clock tree
  # stage, and every slow driver goes one size up.
  set clock_upsized 0
  foreach inst [slow_clock_drivers] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    set db_net [$output getNet]
    lassign [$output getAvgXY] found driver_x driver_y
    set far {}
    set far_iterms {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$db_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
      if {[get_property $pin slew_max] <= $eco_clock_slew
          || [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $eco_clock_reach} continue
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend far $pin
      lappend far_iterms $iterm
    }
    if {[llength $far]} {
      set site [routed_repeater_site $db_net $output $far_iterms]
      if {[llength $site]} {
        lassign $site x y length
        puts [format "ECO: far loads of %s at %.1f um of routed wire" [$inst getName] [ord::dbu_to_microns $length]]
      } else {
        lassign [repeater_site $driver_x $driver_y [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]] x y
      }
      insert_buffer -buffer_cell $cts_repeater_buffer -load_pins $far \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_clock_$clock_repeaters -net_name eco_clock_net_$clock_repeaters
      [sta::sta_to_db_net [get_nets -of_objects [lindex $far 0]]] setSigType CLOCK
      puts [format "ECO: %d far loads of clock driver %s driven by eco_clock_%d at %.1f %.1f um" [llength $far] [$inst getName] \
        $clock_repeaters [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr clock_repeaters
    }
    set index [lsearch $eco_clock_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index + 1 >= [llength $eco_clock_sizes]} continue
    replace_cell [$inst getName] [lindex $eco_clock_sizes [expr {$index + 1}]]
    puts "ECO: clock driver [$inst getName] up to [lindex $eco_clock_sizes [expr {$index + 1}]]"
    incr clock_upsized
  }

  if {$eco_repair_setup} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
  }
  repair_timing -hold -hold_margin $eco_hold_margin

  # CLOCK GATE ENABLES
  # A slow edge at a clock gate's enable costs the gate's setup time as well
  # as the wire's delay. An enable whose edge at the gate is slower than
  # eco_gate_slew at slow gets a buffer beside its driver.
  set gate_buffers 0
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*"] {
    set pin [get_pins [get_full_name $cell]/GATE]
    set slew [get_property $pin slew_max]
    if {$slew <= $eco_gate_slew} continue
    set net [get_nets -of_objects $pin]
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $split_nets [$db_net getName]]} continue
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads [get_pins -of_objects $net -filter "direction == input"]
    insert_buffer -buffer_cell $eco_split_buffer -load_pins $loads \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
      -buffer_name eco_gate_$gate_buffers -net_name eco_gate_net_$gate_buffers
    dict set split_nets [$db_net getName] gate
    puts [format "ECO: enable of %s at %.3f ns slew, driven by eco_gate_%d beside its driver" [get_full_name $cell] $slew $gate_buffers]
    incr gate_buffers
  }

  # Each channel cell goes just past the nearer end of its channel, where
  # the legalization below seats it.
  set moved {}
  foreach entry [channel_cells] {
    lassign $entry inst area
    set box [$inst getBBox]
    set below [expr {[$area yMin] - [$box getDY]}]
    set above [$area yMax]
    set y [expr {[$box yMin] - $below < $above - [$box yMin] ? $below : $above}]
    $inst setLocation [$box xMin] $y
    lappend moved $inst
    puts "ECO: [$inst getName] moved out of the channel to y [ord::dbu_to_microns $y] um"
  }

  # NETS OF MOVED CELLS
  # A cell moved to the end of its channel can leave a net far longer than
  # the repair above saw it. Such a net that spans more than eco_split_span
  # from its driver gets a strong buffer beside the driver, since a buffer
  # halfway would stand in the channel, where no new cell is legalized.
  set span_splits 0
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set db_net [$iterm getNet]
      if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $split_nets [$db_net getName]]} continue
      set driver [$db_net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [$driver getAvgXY] found driver_x driver_y
      set span 0
      foreach load [$db_net getITerms] {
        if {![$load isInputSignal]} continue
        lassign [$load getAvgXY] found x y
        set span [expr {max($span, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
      if {[ord::dbu_to_microns $span] <= $eco_split_span} continue
      set net [get_nets [$db_net getName]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      insert_buffer -buffer_cell $route_strong_buffer -load_pins $loads \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name eco_span_$span_splits -net_name eco_span_net_$span_splits
      dict set split_nets [$db_net getName] span
      puts [format "ECO: %s spans %.1f um after the move, driven by eco_span_%d beside its driver" [$db_net getName] \
        [ord::dbu_to_microns $span] $span_splits]
      incr span_splits
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED" || $name in $fresh_cells} continue
    if {[lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  # Hard copies of the channel blockages keep the moved and new cells out
  # while they are legalized, as in the placement stage.
  set channel_holds {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channel_holds [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set_placement_padding -global -left 0 -right 0
  detailed_placement
  foreach blockage $channel_holds {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
    }
  }
  incr changed [expr {[llength $series] + [llength $fresh_cells]}]
  foreach name $series_nets { dict set touched $name 1 }
  dict for {name entry} $before {
    if {[$block findInst $name] ne "NULL"} continue
    incr changed
    foreach net [lindex $entry 3] { dict set touched $net 1 }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  global_connect

  set drc_report $build/reports/10_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < $route_antenna_rounds} {
    repair_antennas $antenna_cell
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
  }
}
save_stage 10_eco

# RESULT
# The flow's own extraction of the patched database; sign-off judges it again.
set violations 0
if {$changed && [file exists $build/reports/10_eco_drc.rpt]} {
  set stream [open $build/reports/10_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
if {$changed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/10_eco.spef
  foreach name $stage_corners {
    read_spef -corner $name $build/10_eco.spef
  }
}
report_stage 10_eco [list "cells changed" $changed "sized down for power" $power_resized \
  "clock drivers sized up" $clock_upsized "clock repeaters" $clock_repeaters "clock drivers over the slew" [llength [slow_clock_drivers]] \
  "router violations" $violations \
  "cells in the channels" [llength [channel_cells]] \
  "antenna nets" [check_antennas] \
  "slew violations" [sta::max_slew_violation_count] \
  "capacitance violations" [sta::max_capacitance_violation_count]]
