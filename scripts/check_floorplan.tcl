# FLOORPLAN_DB=build/LEVEL/6_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# Exits 1 on a failed item and 2 when the database or the flow's settings can't be read. The settings are the level's
# own in flow/, or the file named in FLOORPLAN_SETTINGS. A top whose scan chains pass partitions also needs
# FLOORPLAN_PARTITION_CHAINS, the partition's database or the chain file written from it (scan_balance).

set failures 0

proc result {passed item text} {
  global failures
  if {$passed} {
    puts [format "PASS  %-22s %s" $item $text]
  } else {
    puts [format "FAIL  %-22s %s" $item $text]
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Clearance of two boxes in um, as a rectangular halo counts it.
proc clearance {a b} {
  set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
  set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
  return [um [expr {max($dx, $dy)}]]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)[0-9a-z]*_[0-9]+$} [$master getName]]
}

proc note {item text} {
  puts [format "NOTE  %-22s %s" $item $text]
}

proc is_fill {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^sg13g2_(fill|decap)_} [$master getName]]}]
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
  }
  return 0
}

proc is_supply {net} {
  return [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
}

# Whether a grid piece is the pad of a single via stack: it touches vias of its net, and they all share one point.
# cuts holds the supply vias by net, layer and column of x, grid_column wide.
proc stack_pad {cuts net box} {
  global grid_column
  set layer [[$box getTechLayer] getName]
  set x0 -1e12
  set y0 -1e12
  set x1 1e12
  set y1 1e12
  set touched 0
  for {set column [expr {[$box xMin] / $grid_column}]} {$column <= [$box xMax] / $grid_column} {incr column} {
    set key [list $net $layer $column]
    if {![dict exists $cuts $key]} continue
    foreach via [dict get $cuts $key] {
      lassign $via vx0 vy0 vx1 vy1
      if {$vx0 >= [$box xMax] || $vx1 <= [$box xMin] || $vy0 >= [$box yMax] || $vy1 <= [$box yMin]} continue
      incr touched
      set x0 [expr {max($x0, $vx0)}]
      set y0 [expr {max($y0, $vy0)}]
      set x1 [expr {min($x1, $vx1)}]
      set y1 [expr {min($y1, $vy1)}]
    }
  }
  return [expr {$touched > 0 && $x0 < $x1 && $y0 < $y1}]
}

proc routing_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Which die edge a port's pins touch: west, east, south, north or none.
proc port_side {bterm die} {
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} { lappend sides west }
      if {[$box xMax] >= [$die xMax]} { lappend sides east }
      if {[$box yMin] <= [$die yMin]} { lappend sides south }
      if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
  }
  set sides [lsort -unique $sides]
  return [expr {[llength $sides] == 1 ? $sides : "none"}]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "none" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "none" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      set iterm [$inst findITerm A]
    } elseif {[$inst findITerm GATE] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } else {
      return "none"
    }
  }
  return "none"
}

# Chain elements on a net, through buffers and inverters: {flop INST}, {block ITERM} for a partition's scan_in pin,
# or {port BTERM} for scan_out.
# A gate that passes the chain to its scan out only while scan_en is high
proc is_scan_gate {inst iterm} {
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} { return 0 }
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || [$other getMTerm] eq [$iterm getMTerm]} continue
    return [from_scan_enable [$other getNet] 0]
  }
  return 0
}

# Whether a net is driven from the scan_en port, through repeaters only
proc from_scan_enable {net depth} {
  if {$net eq "NULL" || $depth > 16} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![is_buffer $master]} { return 0 }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} { return [from_scan_enable [$input getNet] [expr {$depth + 1}]] }
    }
  }
  return 0
}

proc chain_sinks {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 6} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[is_buffer [$inst getMaster]] || [is_scan_gate $inst $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[chain_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# One chain from its scan_in port: {length partitions clocks end}, where partitions lists {instance chain} for each
# partition chain passed. Flops are marked in the dict named by flops_name.
proc trace_chain {bterm flops_name} {
  upvar $flops_name flops
  set clocks {}
  set length 0
  set partitions {}
  set net [$bterm getNet]
  set end ""
  for {set step 0} {$step < 200000} {incr step} {
    set sinks [chain_sinks $net 0]
    if {[llength $sinks] != 1} {
      set end "[llength $sinks] chain sinks after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    } elseif {$kind eq "flop"} {
      set name [$object getName]
      if {[dict get $flops $name]} {
        set end "$name reached twice"
        break
      }
      dict set flops $name 1
      incr length
      lappend clocks [clock_source [$object findITerm CLK]]
      set net [[$object findITerm Q] getNet]
    } else {
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> inner]} {
        set end "[$inst getName] $pin"
        break
      }
      lappend clocks [clock_source [$inst findITerm clk]]
      lappend partitions [list [$inst getName] $inner]
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    }
  }
  if {$end eq ""} { set end "no end after $step steps" }
  return [list $length $partitions [lsort -unique $clocks] $end]
}

# Registers on each chain of a partition, by chain index, from its database (.odb) or from the chain file written from
# it, which sets scan_partition_chains.
proc partition_chain_lengths {source} {
  if {![file isfile $source]} { error "no file $source" }
  if {[file extension $source] eq ".odb"} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $source} message]} { error "$source cannot be read: $message" }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { error "$source holds no block" }
    set block [$chip getBlock]
    set flops {}
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] ne "NULL"} { dict set flops [$inst getName] 0 }
    }
    set count 0
    while {[set bterm [$block findBTerm "scan_in\[$count\]"]] ne "NULL"} {
      lassign [trace_chain $bterm flops] length partitions clocks end
      if {$end ne "scan_out\[$count\]"} { error "partition chain $count in $source ends at $end" }
      if {[llength $partitions]} { error "partition chain $count in $source passes a partition of its own" }
      lappend lengths $length
      incr count
    }
    odb::dbDatabase_destroy $db
  } else {
    set reader [interp create -safe]
    set stream [open $source]
    set text [read $stream]
    close $stream
    if {[catch {$reader eval $text} message]} { error "$source cannot be read: $message" }
    if {![$reader eval {info exists scan_partition_chains}]} { error "$source sets no scan_partition_chains" }
    set lengths [$reader eval {set scan_partition_chains}]
    interp delete $reader
  }
  if {![info exists lengths] || ![llength $lengths]} { error "$source gives no partition chain" }
  foreach length $lengths {
    if {![string is integer -strict $length] || $length < 1} { error "$source gives a partition chain of '$length' registers" }
  }
  return $lengths
}

if {[catch {
  # DATABASE AND SETTINGS
  if {![info exists ::env(FLOORPLAN_DB)]} { error "FLOORPLAN_DB names no database" }
  read_db $::env(FLOORPLAN_DB)
  set block [ord::get_db_block]
  set level [$block getName]
  set root [file dirname [file dirname [file normalize [info script]]]]
  set settings_file [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : [file join $root flow $level settings.tcl]}]
  set settings [interp create]
  $settings eval [list source $settings_file]
  puts "Floorplan check of $level on $::env(FLOORPLAN_DB)"

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

  set macros {}
  set srams {}
  set partitions {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      if {[string match RM_IHPSG13_* [$master getName]]} { lappend srams $inst }
      if {[$master getName] eq "ppm_channel"} { lappend partitions $inst }
    } elseif {[$master isCore]} {
      lappend cells $inst
    }
  }
  set signal_ports {}
  set supply_ports {}
  foreach bterm [$block getBTerms] {
    if {[is_supply [$bterm getNet]]} { lappend supply_ports $bterm } else { lappend signal_ports $bterm }
  }

  # UTILIZATION
  # Sign-off's definition: every standard cell but fill, decap and tap cells, plus the macros, over the core. The
  # outline was sized for 52% after placement and scan insertion and is frozen, so the core must be the settings' own
  # and a placed database must land within a point of the target. Once the clock tree is built it counts too, and the
  # figure is reported, not judged.
  if {$level eq "ppm_channel"} {
    set target 52.0
    set tolerance 1.0
    set setting [expr {100.0 * [$settings eval {set utilization}]}]
    result [expr {abs($setting - $target) < 0.05}] utilization_setting [format "%.1f%% (wants %.0f%%)" $setting $target]
    lassign [$settings eval {set core_size}] core_width core_height
    result [expr {abs([um [$core dx]] - $core_width) < 0.005 && abs([um [$core dy]] - $core_height) < 0.005}] core_outline \
      [format "%.2f x %.2f um (frozen at %.2f x %.2f um)" [um [$core dx]] [um [$core dy]] $core_width $core_height]
    set cell_area 0.0
    set left_out 0
    set clock_area 0.0
    foreach inst $cells {
      set master [$inst getMaster]
      if {[is_fill $master]} {
        incr left_out
        continue
      }
      set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
      set cell_area [expr {$cell_area + $area}]
      if {[is_buffer $master] && [on_clock_net $inst]} {
        set clock_area [expr {$clock_area + $area}]
      }
    }
    set macro_area 0.0
    foreach inst $macros {
      set master [$inst getMaster]
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set text [format "%.1f%% (cells %.0f um2, %.0f of them clock tree, macros %.0f um2, core %.0f um2, %d fill, decap or tap cells left out)" \
      $utilization $cell_area $clock_area $macro_area $core_area $left_out]
    if {$clock_area > 0} {
      note utilization "$text; the 52% target applies before the clock tree, so this figure is not judged"
    } else {
      result [expr {abs($utilization - $target) <= $tolerance}] utilization [format "%s; target %.0f%% +- %.0f" $text $target $tolerance]
    }
  }

  # SRAM KEEP-OUTS
  # No row within the halo of any SRAM. Only rows are measured, because cells stray from them before legalization,
  # and the legality of the final placement is judged at sign-off.
  set halo [$settings eval {set macro_halo}]
  result [expr {$halo > 0 && [llength $srams] > 0 && [llength [$block getRows]] > 0}] halo_setting \
    "macro_halo $halo um, [llength $srams] SRAMs, [llength [$block getRows]] rows"
  foreach sram $srams {
    set box [$sram getBBox]
    set nearest 1e9
    foreach row [$block getRows] {
      set nearest [expr {min($nearest, [clearance [$row getBBox] $box])}]
    }
    result [expr {$nearest >= $halo - 0.005}] keepout \
      [format "%s: nearest row %.2f um away (at least %.2f)" [$sram getName] $nearest $halo]
  }

  # PIN SIDES
  if {$level eq "ppm_channel"} {
    # Every signal pin in one window at the west end of the north edge.
    set west 1e9
    set east -1e9
    set off_edge {}
    foreach bterm $signal_ports {
      if {[port_side $bterm $die] ne "north"} { lappend off_edge [$bterm getName] }
      set box [$bterm getBBox]
      set west [expr {min($west, [um [$box xMin]] - [um [$die xMin]])}]
      set east [expr {max($east, [um [$box xMax]] - [um [$die xMin]])}]
    }
    result [expr {[llength $signal_ports] > 0 && [llength $off_edge] == 0}] pin_edge \
      "[llength $signal_ports] signal pins, [llength $off_edge] off the north edge [lrange $off_edge 0 4]"
    result [expr {$west <= 50.0 && $east <= $die_width / 4.0}] pin_window \
      [format "%.1f to %.1f um from the west end (starts within 50 um, ends within the west quarter, %.1f um)" \
         $west $east [expr {$die_width / 4.0}]]
  } else {
    set wrong {}
    foreach bterm $signal_ports {
      set name [$bterm getName]
      if {[regexp {^(sample_|trigger)} $name]} {
        set want west
      } elseif {[regexp {^(trace_|desc_)} $name]} {
        set want east
      } else {
        set want north
      }
      set side [port_side $bterm $die]
      if {$side ne $want} { lappend wrong "$name ($side, wants $want)" }
    }
    result [expr {[llength $signal_ports] > 0 && [llength $wrong] == 0}] pin_sides \
      "[llength $signal_ports] signal pins, [llength $wrong] on a wrong side [lrange $wrong 0 4]"
  }

  # MACRO ORIENTATIONS
  set placed {}
  if {$level eq "ppm_channel"} {
    # Lower 2P SRAM mirrored and upper one upright, facing each other; the 1P SRAM mirrored, pins to the logic.
    set ccdf {}
    foreach sram $srams {
      if {[string match *_2P_* [[$sram getMaster] getName]]} {
        lappend ccdf [list [[$sram getBBox] yMin] $sram]
      } else {
        lappend placed [list $sram MX]
      }
    }
    foreach entry [lsort -integer -index 0 $ccdf] want {MX R0} {
      lappend placed [list [lindex $entry 1] $want]
    }
    set expected 3
  } else {
    # South row upright with the pin edge north, north row mirrored with the pin edge south.
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    foreach partition $partitions {
      set box [$partition getBBox]
      lappend placed [list $partition [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "R0" : "MX"}]]
    }
    set expected 4
  }
  set wrong {}
  foreach entry $placed {
    lassign $entry inst want
    if {$inst eq "" || $want eq ""} {
      lappend wrong "unexpected macro count"
    } elseif {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient] (wants $want)"
    }
  }
  result [expr {[llength $wrong] == 0 && [llength $placed] == $expected}] orientation \
    "[llength $placed] of $expected macros; [expr {[llength $wrong] ? [join $wrong {, }] : {all as planned}}]"

  # SCAN CHAINS
  # Each chain runs from scan_in[i] to scan_out[i] through flops of one clock, a partition counting as its own two
  # chains in series. Every scan flop of this level lies on exactly one chain.
  set scan_flops {}
  foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] 0 }
  }
  set chains 0
  set chain_text {}
  set chain_faults {}
  set traced {}
  foreach bterm $signal_ports {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    incr chains
    lassign [trace_chain $bterm scan_flops] length passed clocks end
    set segments [llength $passed]
    lappend chain_text "$index: $length flops[expr {$segments ? " and $segments partition chains" : ""}] on [join $clocks /]"
    if {$end ne "scan_out\[$index\]"} { lappend chain_faults "chain $index ends at $end" }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk pclk}} { lappend chain_faults "chain $index on clocks {$clocks}" }
    lappend traced [list $index $length $passed [join $clocks /] [expr {$end eq "scan_out\[$index\]"}]]
  }
  set expected [expr {$level eq "ppm_channel" ? 2 : 6}]
  set unstitched [llength [lsearch -all [dict values $scan_flops] 0]]
  if {[dict size $scan_flops] == 0} { lappend chain_faults "no scan flops" }
  if {$unstitched} { lappend chain_faults "$unstitched scan flops on no chain" }
  result [expr {$chains == $expected && [llength $chain_faults] == 0}] scan_chains \
    "$chains chains (wants $expected) over [dict size $scan_flops] scan flops; [join $chain_text {, }][expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]"

  # SCAN BALANCE
  # The chains of one clock differ by one register at most, a partition chain on a chain counting with its own
  # registers. A top whose chains pass partitions takes their lengths from FLOORPLAN_PARTITION_CHAINS, which names the
  # partition's database or the chain file written from it, and fails without them.
  set partition_lengths {}
  set balance_faults {}
  if {[llength [concat {*}[lmap chain $traced {lindex $chain 2}]]]} {
    if {![info exists ::env(FLOORPLAN_PARTITION_CHAINS)] || $::env(FLOORPLAN_PARTITION_CHAINS) eq ""} {
      lappend balance_faults "chains pass partitions and FLOORPLAN_PARTITION_CHAINS gives no partition chain lengths"
    } elseif {[catch {partition_chain_lengths $::env(FLOORPLAN_PARTITION_CHAINS)} message]} {
      lappend balance_faults $message
    } else {
      set partition_lengths $message
    }
  }
  set groups {}
  foreach chain [lsort -integer -index 0 $traced] {
    lassign $chain index length passed clock complete
    if {!$complete} {
      lappend balance_faults "chain $index is not traced to scan_out\[$index\]"
      continue
    }
    set total $length
    set parts {}
    foreach entry $passed {
      lassign $entry inst inner
      if {$inner >= [llength $partition_lengths]} {
        set fault "no length for partition chain $inner"
        if {[llength $partition_lengths] && $fault ni $balance_faults} { lappend balance_faults $fault }
        set total ""
        break
      }
      incr total [lindex $partition_lengths $inner]
      lappend parts [lindex $partition_lengths $inner]
    }
    dict lappend groups $clock [list $index $total [expr {$total ne "" && [llength $parts] ? "$length + [join $parts { + }]" : ""}]]
  }
  set balance_text {}
  dict for {clock members} $groups {
    set totals [lsearch -all -inline -not -exact [lmap member $members {lindex $member 1}] ""]
    set spread [expr {[llength $totals] ? [tcl::mathfunc::max {*}$totals] - [tcl::mathfunc::min {*}$totals] : 0}]
    set entries {}
    foreach member $members {
      lassign $member index total sum
      lappend entries "$index: [expr {$total eq "" ? "unknown" : $total}][expr {$sum ne "" ? " ($sum)" : ""}]"
    }
    lappend balance_text "$clock [join $entries {, }], spread $spread"
    if {$spread > 1} { lappend balance_faults "$clock chains differ by $spread registers" }
  }
  if {![dict size $groups] && ![llength $balance_faults]} { lappend balance_faults "no chain to compare" }
  result [expr {[llength $balance_faults] == 0}] scan_balance \
    "registers by chain, at most 1 apart on one clock: [expr {[llength $balance_text] ? [join $balance_text {; }] : {none}}][expr {[llength $balance_faults] ? "; [join $balance_faults {; }]" : ""}]"

  # ROUTING LAYERS
  # Signal pins and the flow's pin layers no higher than Metal5.
  set top_signal [routing_level Metal5]
  set high {}
  set pin_layers [lsort -unique [lsearch -all -inline -regexp [concat {*}[$settings eval {set pin_layers}]] {^(Top)?Metal[0-9]$}]]
  if {![llength $pin_layers]} { error "the flow's settings give no pin layers" }
  foreach layer $pin_layers {
    if {[routing_level $layer] > $top_signal} { lappend high "setting $layer" }
  }
  foreach bterm $signal_ports {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_signal} { lappend high "[$bterm getName] [[$box getTechLayer] getName]" }
      }
    }
  }
  result [expr {[llength $high] == 0}] signal_layers \
    "pin layers {$pin_layers}, [llength $high] pins or settings above Metal5 [lrange $high 0 4]"

  if {$level eq "ppm_channel"} {
    # Supply pins on TopMetal1 only, for the top's TopMetal2 straps to land on.
    set layers {}
    foreach bterm $supply_ports {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict incr layers [[$box getTechLayer] getName] }
      }
    }
    result [expr {[dict size $layers] == 1 && [dict exists $layers TopMetal1]}] supply_pins \
      "[llength $supply_ports] supply ports, pin shapes by layer: $layers"
    set allowed {Metal1 Metal5 TopMetal1}
  } else {
    set allowed {Metal1 TopMetal1 TopMetal2}
  }

  # Grid shapes by layer. At the top, Metal2 to Metal5 may carry only the pieces of via stacks (no side over 10 um):
  # landing pads, and the short Metal4 links that the ECO of release 1.1 adds between a rail and the stack of the
  # next rail of its net. Metal5 so stays free for signals over the descriptor SRAMs.
  # Settings with power_links 0 admit no links: each such piece must then be the pad of one stack.
  set links [expr {[$settings eval {info exists power_links}] ? [$settings eval {set power_links}] : 1}]
  set cuts {}
  set grid_column [ord::microns_to_dbu 10.0]
  if {!$links} {
    foreach net [$block getNets] {
      if {![is_supply $net]} continue
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} continue
          set via [$box getTechVia]
          if {$via eq "NULL"} { set via [$box getBlockVia] }
          set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            for {set column [expr {[$box xMin] / $grid_column}]} {$column <= [$box xMax] / $grid_column} {incr column} {
              dict lappend cuts [list [$net getName] [$layer getName] $column] $shape
            }
          }
        }
      }
    }
  }
  set layers {}
  set stray {}
  set pads 0
  foreach net [$block getNets] {
    if {![is_supply $net]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        dict incr layers $layer
        if {$layer in $allowed} continue
        if {$level ne "ppm_channel" && $layer in {Metal2 Metal3 Metal4 Metal5} && [um [$box getDX]] <= 10.0 && [um [$box getDY]] <= 10.0} {
          if {$links} continue
          if {[stack_pad $cuts [$net getName] $box]} {
            incr pads
            continue
          }
        }
        lappend stray "[$net getName] $layer [box_text $box]"
      }
    }
  }
  set admitted [expr {$links ? "outside {$allowed}" : "outside {$allowed} and not the pad of one stack ($pads pads)"}]
  result [expr {[dict size $layers] > 0 && [llength $stray] == 0}] grid_layers \
    "shapes by layer: $layers; [llength $stray] $admitted [lrange $stray 0 2]"

  # TOP OUTLINE
  if {$level ne "ppm_channel"} {
    set aspect [expr {$die_height / $die_width}]
    result [expr {abs($aspect - 1.2) <= 0.005}] die_aspect [format "%.4f (%.1f x %.1f um, wants 1.2)" $aspect $die_width $die_height]

    # Plain channels between the partition columns, at most 50 um wide, each the gap between a west and an east
    # partition over the height that both span.
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set widths {}
    set channels {}
    foreach west $partitions {
      set west_box [$west getBBox]
      if {([$west_box xMin] + [$west_box xMax]) / 2 >= $middle} continue
      foreach east $partitions {
        set east_box [$east getBBox]
        if {([$east_box xMin] + [$east_box xMax]) / 2 < $middle} continue
        set bottom [expr {max([$west_box yMin], [$east_box yMin])}]
        set top [expr {min([$west_box yMax], [$east_box yMax])}]
        if {$top <= $bottom} continue
        lappend widths [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        lappend channels [list [$west_box xMax] $bottom [$east_box xMin] $top]
      }
    }
    set widest [expr {[llength $widths] ? [tcl::mathfunc::max {*}$widths] : -1}]
    set narrowest [expr {[llength $widths] ? [tcl::mathfunc::min {*}$widths] : -1}]
    result [expr {[llength $widths] == 2 && $widest <= 50.0 && $narrowest > 0}] channel_width \
      "[llength $widths] channels between partition columns, [join $widths { and }] um (at most 50)"

    # Only repeaters, clock tree cells and physical cells may overlap a channel. Synthesis names its cells _N_ and
    # keeps the RTL's hierarchy in the others, so a buffer, inverter or delay cell under any other name was added by
    # the flow's repair.
    set kinds {}
    set intruders {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set box [$inst getBBox]
      set inside 0
      foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { set inside 1 }
      }
      if {!$inside} continue
      set name [$inst getName]
      if {[is_fill $master] || [$master getType] eq "CORE_ANTENNACELL"} {
        dict incr kinds physical
      } elseif {[is_buffer $master] && [on_clock_net $inst]} {
        dict incr kinds "clock tree"
      } elseif {[is_buffer $master] && ![regexp {^_[0-9]+_$} $name] && [string first . $name] < 0} {
        dict incr kinds repeater
      } else {
        lappend intruders "$name ([$master getName] at [box_text $box])"
      }
    }
    set channel_text {}
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      lappend channel_text [format "(%.2f %.2f) (%.2f %.2f)" [um $x0] [um $y0] [um $x1] [um $y1]]
    }
    result [expr {[llength $channels] == 2 && [llength $intruders] == 0}] channel_cells \
      "channels [join $channel_text { and }]: [expr {[dict size $kinds] ? $kinds : {no cells}}], [llength $intruders] other cells"
    foreach intruder $intruders {
      puts "      in a channel: $intruder"
    }
  }
} message]} {
  puts "FAIL  unreadable            $message"
  exit 2
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
