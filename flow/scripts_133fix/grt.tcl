set stage_corners {slow fast}
source [file dirname [info script]]/../scripts/setup.tcl
source [file dirname [info script]]/repair.tcl

load_stage 7_cts
set ::clock_tree_built 1
read_constraints
release_test_ports
set block [ord::get_db_block]

# ANTENNA CELLS AT THE PARTITIONS
# The partition's abstract carries no antenna areas, so check_antennas cannot
# see a long top wire into a partition input, or out of a partition output
# to a gate. A diode goes beside each partition input and beside each gate
# that a partition drives, before any wire is drawn.
if {$block_masters ne ""} {
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set diode_count 0
  proc add_diode {net box} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master "partition_diode_$diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    incr diode_count
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal]} {
        add_diode $net [$iterm getBBox]
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        add_diode $net [[$load getInst] getBBox]
      }
    }
  }
  puts "Partition diodes: $diode_count"
  global_connect
  set_placement_padding -global -left $detail_padding -right $detail_padding
  detailed_placement
  check_placement -verbose
}

# ANTENNA CELLS AT THE PINS
# The top's wire into an input pin joins this level's wire on a higher metal,
# so the kit's deck, read strictly, counts the top's wire against the gates
# inside with no diode on the lower metal (run so03). A diode goes beside each
# input pin, but for the clock, whose top wire ends in a buffer at the pin.
if {[info exists pin_diodes] && $pin_diodes} {
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set core [$block getCoreArea]
  set pin_diode_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $pin_diode_skip} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master "pin_diode_$pin_diode_count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr pin_diode_count
  }
  puts "Pin diodes: $pin_diode_count"
  global_connect
  set_placement_padding -global -left $detail_padding -right $detail_padding
  detailed_placement
  check_placement -verbose
}

# GLOBAL ROUTE
# Signals and clocks on Metal2 to Metal5, with Metal1 reached only for pin
# access. A route with overflow stops the flow here.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/reports/8_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_grt_routed

# PARTITION CLOCK BALANCE
# The clock tree stage levels the partitions' clk pins on placement
# estimates, which read the long trunks from the channel mouth differently
# from routed wires: sign-off found the four partitions' registers spread
# over 0.28 ns (run so02). With global-route parasitics, an early pin gets a
# delay buffer beside its leaf buffer, and the top's registers or all four
# pins are then delayed until the partitions' registers and the top's are
# clocked together, as at the clock tree stage.
if {$block_masters ne ""} {
  set stream [open $abstract_dir/[lindex $block_masters 0]_slow.lib]
  set text [read $stream]
  close $stream
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    regexp [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $type] $text -> value
    lappend delays $value
  }
  set insertion [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]

  set leaves {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $block_masters} continue
    set name [$inst getName]
    dict set leaves $name [list clkbuf_partition_leaf_$name $name/clk]
  }

  set balance_buffers 0
  proc delay_before {load_inst} {
    global block cts_delay_buffer balance_buffers
    set box [[$block findInst $load_inst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins $load_inst/A] -location $location \
      -buffer_name clkbalance_$balance_buffers -net_name clknet_clkbalance_$balance_buffers
    incr balance_buffers
  }

  # A delay buffer moves a pin by about 0.1 ns. With a tolerance under half
  # of that, four pins can leapfrog one another without end: run t06 climbed
  # 55 buffers and 1.4 ns past the top's registers. The tolerance here is
  # above half a step, and a pin that climbs further than three steps stops
  # the flow.
  set first_latest ""
  global_route -start_incremental
  for {set step 0} {$step < 40} {incr step} {
    sta::worst_slack_cmd max
    set arrivals {}
    dict for {name entry} $leaves {
      lappend arrivals [get_property [get_pins [lindex $entry 1]] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$first_latest eq ""} {
      set first_latest $latest
    } elseif {$latest - $first_latest > 0.3} {
      error "partition clock balance at global route does not converge: latest pin at $latest ns, $first_latest at the start"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set offset [expr {$mean + $insertion - [mean_clock_arrival clk slow]}]
    puts [format "Partition clock at global route: pins at %s ns, insertion %.3f ns, top registers at %.3f ns" \
      [join [lmap value $arrivals {format %.3f $value}] " "] $insertion [mean_clock_arrival clk slow]]

    set early {}
    foreach {name entry} $leaves arrival $arrivals {
      if {$latest - $arrival > $grt_balance_tolerance} { lappend early [lindex $entry 0] }
    }
    if {[llength $early]} {
      foreach leaf $early { delay_before $leaf }
    } elseif {$offset > $grt_balance_tolerance} {
      delay_before clkbuf_register_root
    } elseif {$offset < -$grt_balance_tolerance} {
      dict for {name entry} $leaves { delay_before [lindex $entry 0] }
    } else {
      break
    }
    estimate_parasitics -global_routing
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/8_congestion_balance.rpt
  estimate_parasitics -global_routing
  puts "Partition clock at global route: $balance_buffers delay buffers"
}

# TIMING REPAIR
# Only where the routed estimate misses. The changed nets are routed again
# incrementally.
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_setup $setup_margin $repair_tns_percent 0
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/8_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# ANTENNAS
repair_antennas $antenna_cell -iterations $antenna_iterations
check_placement -verbose
global_connect
set antenna_nets [check_antennas -report_file $build/reports/8_antennas.rpt]

estimate_parasitics -global_routing
# The route stops on overflow, so reaching this point means none.
report_stage 8_grt [list "overflow" 0 "antenna nets" $antenna_nets \
  "partition diodes" [expr {[info exists diode_count] ? $diode_count : 0}] \
  "pin diodes" [expr {[info exists pin_diode_count] ? $pin_diode_count : 0}] \
  "clock balance buffers" [expr {[info exists balance_buffers] ? $balance_buffers : 0}]]

save_stage 8_grt
