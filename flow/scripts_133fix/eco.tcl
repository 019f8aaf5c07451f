set stage_corners {slow fast}
source [file dirname [info script]]/../scripts/setup.tcl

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

# Clock ports whose net reads over eco_clock_slew at a load, at slow. The
# port's net has no driving cell to size: the rebuilt top's first clk
# repeater stood 380 um from the port and read 0.169 ns (so16).
proc slow_clock_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > $::eco_clock_slew} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}
puts "ECO: [llength [slow_clock_ports]] clock ports with a load over $eco_clock_slew ns at slow"

# LATE CLOCK BRANCHES
# Registers whose clock arrives more than eco_late_clock after the mean of
# their clock's registers at slow, on sign-off's extraction. The pclk
# registers of the crossings stand beside their clk partners near the die's
# centre, 1.1 mm from the APB block, and their branch of three buffers gave
# the request toggle 0.61 ns more than the port registers' mean, over
# sign-off's 0.6 ns (so16). Returns a dict of register clock pin -> list of
# the buffers on its clock path whose input arrives after that mean.
proc late_clock_branches {} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    dict lappend arrivals [get_full_name $clocks] [list $iterm $arrival]
  }
  set late {}
  dict for {clock entries} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    foreach entry $entries {
      lassign $entry iterm arrival
      if {$arrival <= $mean + $::eco_late_clock} continue
      set buffers {}
      set net [$iterm getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[lsearch $::eco_clock_sizes [[$driver getMaster] getName]] < 0} break
        set input [$driver findITerm A]
        if {[get_property [get_pins [$driver getName]/A] arrival_max_rise] <= $mean} break
        lappend buffers $driver
        set net [$input getNet]
      }
      dict set late [[$iterm getInst] getName]/CLK $buffers
    }
  }
  return $late
}
puts "ECO: [dict size [late_clock_branches]] registers with a clock over $eco_late_clock ns after their clock's mean at slow"

# SERIAL CLOCK REPEATERS
# A long-wire repeater of the clock-tree stage (clkbuf_slew_N) that is its
# driver's only load and drives only another clock buffer, close to that
# driver, shortens no wire and adds a stage. The stage put three in a row
# beside one driver, where it tried to shorten a net whose loads lie on all
# sides, and the descriptor FIFO's port registers read a port skew of
# 0.570 ns at sign-off, against 0.5 (so18). The tree's delay chains
# (clkdelay_*, delaybuf_*) look the same and are meant, so the rule goes by
# the repeaters' name. Returns the first buffer of each such pair.
proc serial_clock_repeaters {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_slew_* [$inst getName]]} continue
    if {[lsearch $::eco_clock_sizes [[$inst getMaster] getName]] < 0} continue
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {[$in_net getSigType] ne "CLOCK" || [$in_net getFirstOutput] eq "NULL"} continue
    set in_loads [lmap iterm [$in_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set out_loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $in_loads] != 1 || [llength $out_loads] != 1 || [llength [$in_net getBTerms]] || [llength [$out_net getBTerms]]} continue
    set next [[lindex $out_loads 0] getInst]
    if {[lsearch $::eco_clock_sizes [[$next getMaster] getName]] < 0} continue
    lassign [[$in_net getFirstOutput] getAvgXY] ok driver_x driver_y
    lassign [[lindex $out_loads 0] getAvgXY] ok next_x next_y
    if {[ord::dbu_to_microns [expr {abs($next_x - $driver_x) + abs($next_y - $driver_y)}]] > $::eco_serial_clock_span} continue
    lappend found $inst
  }
  return $found
}
puts "ECO: [llength [serial_clock_repeaters]] serial clock repeaters within $eco_serial_clock_span um of their driver"

proc violations {} {
  expr {[sta::worst_slack_cmd max] < $::eco_setup_margin * 1e-9 || [sta::worst_slack_cmd min] < $::eco_hold_margin * 1e-9
        || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] || [llength [channel_cells]]
        || [llength [slow_clock_drivers]] || [llength [slow_clock_ports]] || [dict size [late_clock_branches]]
        || [llength [serial_clock_repeaters]]}
}

# ECO ROUND
# Where sign-off's parasitics show a miss, and always for power recovery.
# Cells that the repair leaves alone are locked through legalization, and
# only the nets of new, resized or moved cells are routed again.
set changed 0
set power_resized 0
set clock_upsized 0
set branch_upsized 0
set port_buffers 0
set serial_removed 0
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
  set candidates {}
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

  # Each serial clock repeater is taken out: its load joins its input net,
  # one pair at a time, since taking one out can make the next a pair.
  set serial_removed 0
  while {[llength [set serial [serial_clock_repeaters]]]} {
    set inst [lindex $serial 0]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set load [lindex [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    puts "ECO: serial clock repeater [$inst getName] taken out, [[$load getInst] getName] driven from [$in_net getName]"
    $load disconnect
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    $load connect $in_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr serial_removed
  }

  # Each buffer of a late branch goes one size up, once.
  set branch_upsized 0
  set branch_buffers {}
  dict for {pin buffers} [late_clock_branches] {
    foreach inst $buffers { dict set branch_buffers [$inst getName] $inst }
  }
  # The larger buffers are legalized in a pass of their own below, since the
  # hard copies of the channel blockages leave a repeater in a channel no
  # site to go to (DPL-0036, so16).
  set branch_kept {}
  dict for {name inst} $branch_buffers {
    set index [lsearch $eco_clock_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index + 1 >= [llength $eco_clock_sizes]} continue
    replace_cell $name [lindex $eco_clock_sizes [expr {$index + 1}]]
    lappend branch_kept $inst
    puts "ECO: late clock branch buffer $name up to [lindex $eco_clock_sizes [expr {$index + 1}]]"
    incr branch_upsized
  }

  # Each such clock port drives a strong buffer beside it, which drives the
  # port's loads; the port then drives a few microns of wire.
  set port_buffers 0
  set core [$block getCoreArea]
  foreach bterm [slow_clock_ports] {
    set master [[ord::get_db] findMaster $eco_port_clock_buffer]
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
    insert_buffer -buffer_cell $eco_port_clock_buffer -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_port_clock_$port_buffers -net_name eco_port_clock_net_$port_buffers
    [sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] setSigType CLOCK
    puts "ECO: clock port [$bterm getName] drives eco_port_clock_$port_buffers beside it"
    incr port_buffers
  }

  # Each such clock driver goes one size up.
  set clock_upsized 0
  foreach inst [slow_clock_drivers] {
    set index [lsearch $eco_clock_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index + 1 >= [llength $eco_clock_sizes]} continue
    replace_cell [$inst getName] [lindex $eco_clock_sizes [expr {$index + 1}]]
    puts "ECO: clock driver [$inst getName] up to [lindex $eco_clock_sizes [expr {$index + 1}]]"
    incr clock_upsized
  }

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  # Sizing and pin swaps only. The rebuffering move builds trees from the
  # global routes, and on the repaired top it stopped the stage with RSZ-0074
  # on a net whose route no longer reached its driver; buffer removal stopped
  # it the same way on a merged net whose route reached two of its five pins
  # (so16), and cloning would leave a net with no route at all.
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering \
    -skip_buffer_removal -skip_gate_cloning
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
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  foreach inst $branch_kept {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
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
  # The late branch's buffers alone, every other cell locked and the
  # channels open.
  if {[llength $branch_kept]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || $inst in $branch_kept} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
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
  "clock drivers sized up" $clock_upsized "serial clock repeaters taken out" $serial_removed "late clock branch buffers sized up" $branch_upsized "late clock registers" [dict size [late_clock_branches]] "clock port buffers" $port_buffers "clock ports over the slew" [llength [slow_clock_ports]] "clock drivers over the slew" [llength [slow_clock_drivers]] \
  "router violations" $violations \
  "cells in the channels" [llength [channel_cells]] \
  "antenna nets" [check_antennas] \
  "slew violations" [sta::max_slew_violation_count] \
  "capacitance violations" [sta::max_capacitance_violation_count]]
