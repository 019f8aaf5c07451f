# SCAN CHAINS
# Stitched by location once the flops are placed. The flops of one clock are
# cut into vertical bands, one band a chain, and each band is walked as a U:
# south through its west half and north through its east half, in strips
# crossed back and forth, so that a chain starts and ends near the pin edge.
# A chain whose scan_out port is driven by a partition continues from that
# partition's scan_out pin through flops of this level instead, enough of them
# to bring it to the length of the other chains of its clock.
set block [ord::get_db_block]

# PARTITION CHAIN LENGTHS
# A top reads the registers on each chain of its partition from the file that
# is written from the partition database its abstract comes from, named in
# SCAN_PARTITION_CHAINS. A length kept in the settings went stale once the
# partition changed.
set partition_chains {}
if {[llength $block_masters]} {
  if {[llength $block_masters] != 1} { error "scan takes the chain lengths of one partition master, not {$block_masters}" }
  if {![info exists ::env(SCAN_PARTITION_CHAINS)] || $::env(SCAN_PARTITION_CHAINS) eq ""} {
    error "SCAN_PARTITION_CHAINS names no partition chain file"
  }
  set chain_file $::env(SCAN_PARTITION_CHAINS)
  if {![file isfile $chain_file]} { error "no partition chain file $chain_file" }
  set reader [interp create]
  if {[catch {$reader eval [list source $chain_file]} message]} { error "$chain_file cannot be read: $message" }
  if {![$reader eval {info exists scan_partition_chains}]} { error "$chain_file sets no scan_partition_chains" }
  set partition_chains [$reader eval {set scan_partition_chains}]
  interp delete $reader
  if {![llength $partition_chains]} { error "$chain_file gives no partition chain" }
  foreach length $partition_chains {
    if {![string is integer -strict $length] || $length < 1} { error "$chain_file gives a chain of '$length' registers" }
  }
  puts "Scan: partition [lindex $block_masters 0] chains of [join $partition_chains {, }] registers, from $chain_file"
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

# Partition registers ahead of a partition's scan_out pin: the chain of that
# pin and, back through repeaters, every partition chain that feeds it, up to
# a scan_in port.
proc partition_registers {pin} {
  global partition_chains block_masters
  set count 0
  for {set hops 0} {$hops < 64} {incr hops} {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$master ni $block_masters} { error "scan chain passes [$inst getName], a $master with no chain lengths" }
    if {![regexp {^scan_out\[([0-9]+)\]$} [[$pin getMTerm] getName] -> index]} {
      error "scan chain leaves [$inst getName] on [[$pin getMTerm] getName]"
    }
    if {$index >= [llength $partition_chains]} { error "no length for chain $index of $master" }
    incr count [lindex $partition_chains $index]
    set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    set pin "NULL"
    for {set depth 0} {$depth < 16 && $pin eq "NULL"} {incr depth} {
      if {$net eq "NULL"} { error "[$inst getName] scan_in\[$index\] is open" }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} { return $count }
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} { error "no driver on net [$net getName] ahead of [$inst getName]" }
      set source [$driver getInst]
      if {[[$source getMaster] isBlock]} {
        set pin $driver
      } elseif {[is_repeater $source]} {
        set net [[$source findITerm A] getNet]
      } else {
        error "[$inst getName] scan_in\[$index\] is driven by [$source getName], not by a scan_in port or a partition"
      }
    }
    if {$pin eq "NULL"} { error "[$inst getName] scan_in\[$index\] could not be traced back" }
  }
  error "scan chain passes more than 64 partition chains"
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc by_x {a b} { expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0} }

# Items are {inst x y}; returns the insts in serpentine order.
proc serpentine {items southward} {
  global scan_strip_height
  set strips [dict create]
  foreach item $items {
    dict lappend strips [expr {int(floor([lindex $item 2] / $scan_strip_height))}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $strips]]
  if {$southward} { set keys [lreverse $keys] }
  set eastward 1
  foreach key $keys {
    set strip [lsort -command by_x [dict get $strips $key]]
    if {!$eastward} { set strip [lreverse $strip] }
    foreach item $strip { lappend order [lindex $item 0] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc box_center {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getName]"]
    $q connect $net
  }
  return $net
}

set chain_count 0
set wire_length 0.0
dict for {clock chains} $scan_chain_plan {
  set items {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend items [list $inst {*}[center_of $inst]]
  }

  # PARTITION CHAINS
  # The partition pin that drives scan_out in RTL starts the chain's part at
  # this level. Each such chain takes the flops nearest that pin, counting
  # the pin twice and the port once, and walks them from the pin by nearest
  # neighbour. Timing-driven placement may already have buffered the long
  # wire from the pin to the port, so the driver is traced back through
  # buffers, and those buffers are removed.
  set orders [dict create]
  set starts [dict create]
  set plain {}
  set partition_heads {}
  foreach chain $chains {
    set head "NULL"
    set repeaters {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne "NULL" && $head eq "NULL"} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        set head $driver
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend repeaters $inst
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    if {$head eq "NULL"} {
      lappend plain $chain
    } else {
      lappend partition_heads $chain [list $head $repeaters]
    }
  }

  # Each chain of the clock gets an equal share of its registers, partition
  # registers counted in, and the first chains one more each for the remainder.
  set ahead [dict create]
  foreach chain $chains { dict set ahead $chain 0 }
  foreach {chain path} $partition_heads {
    dict set ahead $chain [partition_registers [lindex $path 0]]
  }
  set total [expr {[llength $items] + [tcl::mathop::+ {*}[dict values $ahead]]}]
  set share [expr {$total / [llength $chains]}]
  set extra [expr {$total % [llength $chains]}]
  set targets [dict create]
  set position 0
  foreach chain $chains {
    dict set targets $chain [expr {$share + ($position < $extra)}]
    incr position
  }
  foreach {chain path} $partition_heads {
    lassign $path head repeaters
    set pin [box_center [$head getBBox]]
    set port [box_center [[$block findBTerm "scan_out\[$chain\]"] getBBox]]
    set count [expr {max(0, [dict get $targets $chain] - [dict get $ahead $chain])}]
    set ranked {}
    foreach item $items {
      set here [lrange $item 1 2]
      lappend ranked [list [expr {2 * [distance $pin $here] + [distance $here $port]}] $item]
    }
    set ranked [lsort -real -index 0 $ranked]
    set taken {}
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] { lappend taken [lindex $entry 1] }
    set items {}
    foreach entry [lrange $ranked $count end] { lappend items [lindex $entry 1] }

    set order {}
    set here $pin
    while {[llength $taken]} {
      set best 0
      set nearest 1e12
      set index 0
      foreach item $taken {
        set gap [distance $here [lrange $item 1 2]]
        if {$gap < $nearest} {
          set nearest $gap
          set best $index
        }
        incr index
      }
      set item [lindex $taken $best]
      set taken [lreplace $taken $best $best]
      lappend order [lindex $item 0]
      set here [lrange $item 1 2]
    }
    dict set orders $chain $order

    # The partition pin leaves the port for a net of its own.
    if {[llength $order]} {
      $head disconnect
      foreach inst $repeaters {
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $input
      }
      set through [odb::dbNet_create $block "scan_partition_out_$chain"]
      $head connect $through
      dict set starts $chain $through
    }
  }

  # PLAIN CHAINS
  # The bands differ by one flop at most.
  set items [lsort -command by_x $items]
  if {[llength $plain]} {
    set band_size [expr {[llength $items] / [llength $plain]}]
    set band_rest [expr {[llength $items] % [llength $plain]}]
  }
  foreach chain $plain {
    set size [expr {$band_size + ([lsearch -exact $plain $chain] < $band_rest)}]
    set band [lrange $items 0 [expr {$size - 1}]]
    set items [lrange $items $size end]
    set half [expr {[llength $band] / 2}]
    dict set orders $chain [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1] \
                                   [serpentine [lrange $band $half end] 0]]
    dict set starts $chain [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }

  set lengths {}
  foreach chain $chains {
    set order [dict get $orders $chain]
    lappend lengths [expr {[dict get $ahead $chain] + [llength $order]}]
    if {![llength $order]} {
      puts [format "Scan chain %d (%s): partition only, %d in the partition" $chain $clock [dict get $ahead $chain]]
      incr chain_count
      continue
    }

    # A chain never ends on a synchronizer's first stage.
    if {[string match $sync_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    # Scan in, through every flop, to a gate at scan out. The scan out port
    # loses its tie cell from synthesis. The gate passes the chain only while
    # the scan enable is high, so the port stays low in functional use, as the
    # RTL has it.
    set previous [dict get $starts $chain]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[[$tie getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm B] connect [[$block findBTerm $scan_enable_port] getNet]
    [$buffer findITerm X] connect $out_net
    lassign [center_of [lindex $order end]] x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED

    set length 0.0
    set last {}
    foreach inst $order {
      set here [center_of $inst]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
      }
      set last $here
    }
    set wire_length [expr {$wire_length + $length}]
    if {$chain in $plain} {
      puts [format "Scan chain %d (%s): %d flops, %.0f um flop to flop, ends on %s" \
        $chain $clock [llength $order] $length [[lindex $order end] getName]]
    } else {
      puts [format "Scan chain %d (%s): %d flops after %d in the partition, %d in all, %.0f um flop to flop, ends on %s" \
        $chain $clock [llength $order] [dict get $ahead $chain] [expr {[dict get $ahead $chain] + [llength $order]}] \
        $length [[lindex $order end] getName]]
    }
    incr chain_count
  }
  puts [format "Scan %s: %d registers, chains of %d to %d" \
    $clock [tcl::mathop::+ {*}$lengths] [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
puts [format "Scan: %d chains, %.0f um in all" $chain_count $wire_length]
