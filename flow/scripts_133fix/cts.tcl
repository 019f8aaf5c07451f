set stage_corners {slow fast}
source [file dirname [info script]]/../scripts/setup.tcl
source [file dirname [info script]]/repair.tcl

load_stage 6_place
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that face them. Their clock pins leave the clock
# net here and join a leaf of the register tree once it is built.
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} continue
  set iterm [sta::sta_to_db_pin $pin]
  lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# PARTITION CLOCK PINS
# The tree builder would balance the partitions' clk pins against the top's
# registers on one macro tree and pad it with hundreds of delay buffers.
# They leave the clock net here and get a tree of their own below.
set partition_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ni $block_masters} continue
  set iterm [sta::sta_to_db_pin $pin]
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own beside it, a twin of the
# nearest leaf buffer below its old net and driven from the same parent, so
# that it is clocked like the registers of that leaf. The leaves themselves
# are full at the fanout limit.
proc center_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
}

# Leaf buffers below a net, through tree buffers only: those that drive
# registers and nothing else.
proc leaf_buffers_below {net} {
  global register_clock_pins
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} {
        # Dummy loads of the tree are buffers that drive nothing.
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      } elseif {![$master isBlock] && [dict exists $register_clock_pins $iterm]} {
        incr registers
      } else {
        incr other
      }
    }
    set output [$net getFirstOutput]
    if {$registers > 0 && $other == 0 && $output ne "NULL"} {
      lappend leaves [$output getInst]
    }
  }
  return $leaves
}

set sram_buffer_count 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  lassign [center_of [$iterm getBBox]] pin_x pin_y
  set best {}
  set best_distance inf
  foreach leaf [leaf_buffers_below [$block findNet $root_name]] {
    set parent [[$leaf findITerm A] getNet]
    if {[$parent getITermCount] > $cts_cluster_size} continue
    lassign [center_of [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the register tree can take [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name sram_clock_$sram_buffer_count
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr sram_buffer_count
  puts [format "SRAM clock %s/%s by %s, a twin of %s %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# PARTITION TRUNKS
# Each partition's clk pin gets a trunk of its own from the channel mouth: a
# root buffer there, fed from the clock port, a leaf buffer beside the pin,
# and repeaters between them.
set partition_delay_buffers 0
if {[llength $partition_clock_pins]} {
  set clock_port_net [[$block findBTerm clk] getNet]
  set north {}
  foreach iterm $partition_clock_pins {
    set box [[$iterm getInst] getBBox]
    lappend north [list $box [$box yMin]]
  }
  lassign [lsort -integer -decreasing -index 1 $north] first second
  set first [lindex $first 0]
  set second [lindex $second 0]
  if {[$first xMax] < [$second xMin]} {
    set mouth_x [expr {([$first xMax] + [$second xMin]) / 2}]
  } else {
    set mouth_x [expr {([$second xMax] + [$first xMin]) / 2}]
  }
  set mouth_y [expr {[$first yMin] - [ord::microns_to_dbu 10.0]}]
  set mouth [list [ord::dbu_to_microns $mouth_x] [ord::dbu_to_microns $mouth_y]]
  set buffer_master [[ord::get_db] findMaster $cts_root_buffer]

  # The register tree moves behind a root buffer of its own at the mouth.
  set register_root [odb::dbInst_create $block $buffer_master clkbuf_register_root]
  set register_net [odb::dbNet_create $block clknet_register_root]
  $register_net setSigType CLOCK
  foreach iterm [$clock_port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $register_net
  }
  [$register_root findITerm A] connect $clock_port_net
  [$register_root findITerm X] connect $register_net
  $register_root setLocation $mouth_x $mouth_y
  $register_root setPlacementStatus PLACED

  set chains {}
  foreach iterm $partition_clock_pins {
    set name [[$iterm getInst] getName]
    set root [odb::dbInst_create $block $buffer_master clkbuf_partition_root_$name]
    set leaf [odb::dbInst_create $block $buffer_master clkbuf_partition_leaf_$name]
    set trunk [odb::dbNet_create $block clknet_partition_trunk_$name]
    set pin_net [odb::dbNet_create $block clknet_partition_$name]
    $trunk setSigType CLOCK
    $pin_net setSigType CLOCK
    [$root findITerm A] connect $clock_port_net
    [$root findITerm X] connect $trunk
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm X] connect $pin_net
    $iterm connect $pin_net
    $root setLocation $mouth_x $mouth_y
    lassign [center_of [$iterm getBBox]] x y
    $leaf setLocation [expr {round($x)}] [expr {round($y)}]
    foreach inst [list $root $leaf] { $inst setPlacementStatus PLACED }
    dict set chains $name [list [$root getName] $iterm]
  }
  repair_clock_nets -max_wire_length $cts_trunk_wire_length
}

# CLOCK FANOUT
# The builder can leave the root of a small gated net driving more than the
# fanout limit. Its loads are split by location into groups under the
# limit, each behind a buffer of its own, so every sink of that net gets the
# same added stage.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] && ![string match clkdelay* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center_of [$iterm getBBox]] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if {[llength $loads] <= $cts_cluster_size} continue
  set groups [expr {int(ceil(double([llength $loads]) / $cts_cluster_size))}]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  set loads [lsort -integer -index 1 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [ord::dbu_to_microns [expr {round($sum_x / [llength $group])}]] \
                       [ord::dbu_to_microns [expr {round($sum_y / [llength $group])}]]]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -location $location \
      -buffer_name clkbuf_split_$split_buffers -net_name clknet_split_$split_buffers
    incr split_buffers
  }
  puts "Clock fanout: [$inst getName] drove [llength $loads], now $groups buffers"
}

# FAR REGISTERS
# The builder can leave a register on a net whose driver is hundreds of
# microns away, where its clock slew goes over the limit. Such a register gets
# a buffer of its own beside it, like a leaf.
set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $register_clock_pins $iterm]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [center_of [$iterm getBBox]] x y
    if {[ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= $cts_sink_reach} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clkbuf_far_$far_buffers -net_name clknet_far_$far_buffers
    puts [format "Far register: %s was %.1f um from its clock driver, now behind clkbuf_far_%d" $name \
      [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] $far_buffers]
    incr far_buffers
  }
}

# CONSTRAINTS AFTER THE TREE
# The SDC is read again with the tree built, so that clocks are propagated
# and port budgets count from the registers' mean arrival. The test ports are
# left free, as at placement, so that shift paths get hold repair too.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
release_test_ports
estimate_parasitics -placement

# CLOCK TREE SIZING
# The builder gives every level the strongest buffer of its list. Each
# buffer below the roots is now swapped for the smallest one whose load pins
# stay under the slew target at slow, leaves first, so that a parent is sized
# against the input pins of its sized children. Roots, the partition trunks
# and the balance buffers at the channel mouth keep their size.
proc clock_buffer_loads {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} { return {} }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [clock_buffer_loads $inst] {
    set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
  }
  return $worst
}

# Buffers whose fanout reaches a partition's clk pin, or whose input is the
# clock port's own net, are the roots and trunks.
set clock_port_nets {}
foreach port [get_ports -quiet {clk pclk}] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend clock_port_nets [[$bterm getNet] getName] }
}
set sized_buffers {}
set fixed_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  if {[[[$inst findITerm A] getNet] getName] in $clock_port_nets
      || [string match clkbuf_partition_* [$inst getName]] || [string match clkdelay_* [$inst getName]]
      || [string match clkbuf_register_root [$inst getName]]} {
    lappend fixed_buffers $inst
    continue
  }
  lappend sized_buffers $inst
}

# A buffer's height is the number of tree buffers from it to its sinks.
set height {}
proc buffer_height {inst} {
  global height
  if {[dict exists $height $inst]} { return [dict get $height $inst] }
  set result 1
  foreach iterm [clock_buffer_loads $inst] {
    set load [$iterm getInst]
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$load getMaster] getName]]} {
      set result [expr {max($result, [buffer_height $load] + 1)}]
    }
  }
  dict set height $inst $result
  return $result
}
foreach inst [concat $sized_buffers $fixed_buffers] {
  buffer_height $inst
}

# A trunk buffer that reaches a partition pin is never sized.
proc reaches_block {inst} {
  global block_masters
  foreach iterm [clock_buffer_loads $inst] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] in $block_masters} { return 1 }
    if {[regexp {^sg13g2_buf_[0-9]+$} [[$load getMaster] getName]] && [reaches_block $load]} { return 1 }
  }
  return 0
}
set tree_buffers {}
foreach inst $sized_buffers {
  if {[reaches_block $inst]} { lappend fixed_buffers $inst } else { lappend tree_buffers $inst }
}
set sized_buffers $tree_buffers

set order [lsort -integer -index 1 [lmap inst $sized_buffers { list $inst [dict get $height $inst] }]]
set resized 0
foreach entry $order {
  lassign $entry inst level
  set target [expr {$level == 1 ? $cts_leaf_slew : $cts_trunk_slew}]
  set original [[$inst getMaster] getName]
  set chosen $original
  foreach master $cts_sizes {
    replace_cell [$inst getName] $master
    if {[worst_load_slew $inst] <= $target} {
      set chosen $master
      break
    }
  }
  replace_cell [$inst getName] $chosen
  if {$chosen ne $original} { incr resized }
}
estimate_parasitics -placement

# Each buffer was sized while its parent was still strong. With the parents
# sized as well, a pin can be over its target again, and its driver then
# goes one size up. The SRAM feeds below load the taps that they join, so
# this runs again after them.
proc upsize_over_target {order} {
  global cts_leaf_slew cts_trunk_slew cts_sizes
  for {set round 0} {$round < 8} {incr round} {
    set upsized 0
    foreach entry $order {
      lassign $entry inst level
      set target [expr {$level == 1 ? $cts_leaf_slew : $cts_trunk_slew}]
      if {[worst_load_slew $inst] <= $target} continue
      set index [lsearch $cts_sizes [[$inst getMaster] getName]]
      if {$index < 0 || $index + 1 >= [llength $cts_sizes]} continue
      replace_cell [$inst getName] [lindex $cts_sizes [expr {$index + 1}]]
      incr upsized
    }
    if {!$upsized} break
    estimate_parasitics -placement
    puts "Clock tree sizing: round $round upsized $upsized buffers"
  }
}
upsize_over_target $order

set over_target 0
foreach entry $order {
  lassign $entry inst level
  if {[worst_load_slew $inst] > [expr {$level == 1 ? $cts_leaf_slew : $cts_trunk_slew}]} { incr over_target }
}
set clock_masters {}
foreach entry $order {
  dict incr clock_masters [[[lindex $entry 0] getMaster] getName]
}
puts "Clock tree sizing: $resized of [llength $sized_buffers] buffers resized, [llength $fixed_buffers] kept,\
  $over_target over their target ($clock_masters)"

# Where a clock net is driven: its driving cell or its port
proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    return [center_of [$bterm getBBox]]
  }
  error "clock net [$net getName] has no driver"
}

# The feeds follow the way that the route will take: from the tap's driver
# across to a column clear of every macro and its halo, along that column to
# the twin's row, and along the row to the twin. A twin between two SRAMs is
# reached through the mouth of their channel this way, not across an SRAM.
proc clear_column {from_y to_y twin_x toward_x} {
  global block macro_halo
  set halo [ord::microns_to_dbu $macro_halo]
  set low [expr {min($from_y, $to_y)}]
  set high [expr {max($from_y, $to_y)}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
  }
  set die [$block getDieArea]
  set step [ord::microns_to_dbu 5.0]
  set direction [expr {$toward_x < $twin_x ? -1 : 1}]
  foreach sign [list $direction [expr {-$direction}]] {
    for {set x $twin_x} {$x >= [$die xMin] && $x <= [$die xMax]} {incr x [expr {$sign * $step}]} {
      set clear 1
      foreach box $boxes {
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $high > [$box yMin] - $halo && $low < [$box yMax] + $halo} {
          set clear 0
          break
        }
      }
      if {$clear} { return $x }
    }
  }
  return $twin_x
}

proc place_feeds {feeds tap twin_x twin_y} {
  lassign [driver_location $tap] x y
  set column [clear_column $y $twin_y $twin_x $x]
  set corners [list [list $x $y] [list $column $y] [list $column $twin_y] [list $twin_x $twin_y]]
  set lengths {}
  set total 0.0
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set count [llength $feeds]
  set stage 0
  foreach feed $feeds {
    incr stage
    set distance [expr {$total * $stage / ($count + 1)}]
    set index 1
    foreach length $lengths {
      if {$distance <= $length || $index == [llength $lengths]} break
      set distance [expr {$distance - $length}]
      incr index
    }
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set part [expr {$length > 0 ? $distance / $length : 0.0}]
    $feed setLocation [expr {round($x0 + ($x1 - $x0) * $part)}] [expr {round($y0 + ($y1 - $y0) * $part)}]
  }
}

# LONG CLOCK WIRES
# A strong driver at the far end of a long wire, such as a clock port or the
# trunk into the channel mouth, can leave its loads over the slew bound that
# no size fixes. Such a net gets a repeater halfway between its driver and
# its loads, in up to three rounds.
set slew_repeaters 0
for {set round 0} {$round < 3} {incr round} {
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend loads $iterm
      set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max])}]
    }
    if {$worst > $cts_repeater_slew} { lappend slow_nets [list $net $loads] }
  }
  if {![llength $slow_nets]} break
  foreach entry $slow_nets {
    lassign $entry net loads
    lassign [driver_location $net] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $loads {
      lassign [center_of [$iterm getBBox]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [iterm_pin $iterm]
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    insert_buffer -buffer_cell $cts_repeater_buffer -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
      -buffer_name clkbuf_slew_$slew_repeaters -net_name clknet_slew_$slew_repeaters
    puts "Long clock wire: [$net getName] gets clkbuf_slew_$slew_repeaters halfway to its [llength $loads] loads"
    incr slew_repeaters
  }
  estimate_parasitics -placement
}

# SRAM CLOCK OFFSET
# The SRAMs sample their inputs late and need up to a nanosecond of hold, and
# their read data takes most of the period. Each SRAM clock pin is therefore
# clocked early by its macro type's offset: its buffer moves up the register
# tree, one level at a time, to the tap that brings the pin's arrival at slow
# nearest to the reference arrival there less the offset.
proc sram_pin_arrival {iterm} {
  sta::worst_slack_cmd max
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# The reference is the earliest arrival among the registers that capture
# the port's read data. A gated capture register can be clocked well before
# the balanced registers, and each read path is timed against its own.
set register_clock_by_cell {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} { dict set register_clock_by_cell [[$iterm getInst] getName] $iterm }
}

# Registers reached from the port's read-data pins through logic alone
proc capture_arrival {iterm} {
  global register_clock_by_cell
  set port [lindex [split [[$iterm getMTerm] getName] _] 0]
  set pending {}
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [string match ${port}_DOUT* [[$output getMTerm] getName]] && [$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
  set seen {}
  set captures {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[dict exists $register_clock_by_cell [$cell getName]]} {
        dict set captures [$cell getName] [dict get $register_clock_by_cell [$cell getName]]
        continue
      }
      if {[[$cell getMaster] isBlock]} continue
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  if {![dict size $captures]} { return {} }
  sta::worst_slack_cmd max
  set earliest inf
  dict for {name clock_iterm} $captures {
    set earliest [expr {min($earliest, [get_property [iterm_pin $clock_iterm] arrival_max_rise])}]
  }
  list $earliest [dict size $captures]
}

set sram_offsets {}
set sram_references {}
set sram_feed_count 0
foreach entry $sram_clock_pins {
  lassign $entry iterm root_name
  set master [[[$iterm getInst] getMaster] getName]
  if {![dict exists $sram_clock_offset $master]} {
    error "no clock offset is set for $master"
  }
  set offset [dict get $sram_clock_offset $master]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set balanced [sram_pin_arrival $iterm]
  set reference $balanced
  set capture [capture_arrival $iterm]
  if {[llength $capture]} {
    lassign $capture reference capture_count
    puts [format "SRAM clock %s/%s: %d capture registers from %.3f ns, its leaf at %.3f ns" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $capture_count $reference $balanced]
  }
  set target [expr {$reference - $offset}]

  # A taller tap lies farther from the SRAM, and the wire runs around the
  # SRAM once routed, so the twin is fed through a chain of buffers spread
  # evenly along the way, each driving its share of the wire.
  set twin_input [$buffer findITerm A]
  set first_tap [$twin_input getNet]
  set feeds {}
  set load $twin_input
  for {set stage 0} {$stage < $cts_feed_stages} {incr stage} {
    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $cts_feed_buffer] clkbuf_sram_feed_$sram_feed_count]
    set feed_net [odb::dbNet_create $block clknet_sram_feed_$sram_feed_count]
    incr sram_feed_count
    $feed_net setSigType CLOCK
    $load disconnect
    $load connect $feed_net
    [$feed findITerm X] connect $feed_net
    $feed setPlacementStatus PLACED
    set feeds [linsert $feeds 0 $feed]
    set load [$feed findITerm A]
  }
  set input $load
  $input connect $first_tap
  lassign [center_of [$buffer getBBox]] twin_x twin_y

  # Taps above the buffer: the input nets of the tree buffers that drive it,
  # up to the register tree's root. A clock gate or the port ends the walk.
  set taps [list $first_tap]
  set net $first_tap
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set parent [$driver getInst]
    if {![regexp {^sg13g2_buf_[0-9]+$} [[$parent getMaster] getName]]} break
    if {[$parent getName] eq "clkbuf_register_root"} break
    set net [[$parent findITerm A] getNet]
    lappend taps $net
  }

  # A tap at the fanout limit takes no more loads.
  set best_net [lindex $taps 0]
  set best_error inf
  foreach tap $taps {
    set loads 0
    foreach load [$tap getITerms] {
      if {[$load isInputSignal] && $load ne $input} { incr loads }
    }
    if {$tap ne [lindex $taps 0] && $loads >= $cts_cluster_size} continue
    $input disconnect
    $input connect $tap
    place_feeds $feeds $tap $twin_x $twin_y
    estimate_parasitics -placement
    set arrival [sram_pin_arrival $iterm]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_net $tap
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best_net
  place_feeds $feeds $best_net $twin_x $twin_y
  estimate_parasitics -placement
  set arrival [sram_pin_arrival $iterm]
  lappend sram_offsets [expr {$reference - $arrival}]
  lappend sram_references $iterm $reference
  puts [format "SRAM clock %s/%s on %s: %.3f ns early at slow (reference %.3f ns, offset %.2f ns, %d taps)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best_net getName] [expr {$reference - $arrival}] \
    $reference $offset [llength $taps]]
}

# The feeds load their taps, whose drivers were sized without them.
upsize_over_target $order
set sram_offsets {}
foreach {iterm reference} $sram_references {
  set arrival [sram_pin_arrival $iterm]
  lappend sram_offsets [expr {$reference - $arrival}]
  puts [format "SRAM clock %s/%s: %.3f ns early at slow once the taps are sized" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [expr {$reference - $arrival}]]
}

# BALANCE WITH THE PARTITIONS
# A partition's registers see its clk pin plus the insertion delay of its
# timing view, the mean of the slow Liberty's shortest and longest clock
# tree paths. Buffers at the channel mouth first bring the four pins level
# with the latest, then delay whichever side is early, until the partitions'
# registers and the top's registers are clocked together at the slow corner.
proc insertion_delay {liberty} {
  set stream [open $liberty]
  set text [read $stream]
  close $stream
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $type]
    regexp $pattern $text -> value
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2}]
}

# Arrivals are read after a full timing update, or they can be stale.
proc pin_arrival {iterm} {
  sta::worst_slack_cmd max
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# One buffer in front of the given instance, on the same net. The name of
# the new buffer is read back from the netlist, since the tool may append to
# the name it is given.
proc delay_in_front {inst_name side} {
  global block cts_delay_buffer mouth partition_delay_buffers
  set input [[$block findInst $inst_name] findITerm A]
  set name clkdelay_${side}_$partition_delay_buffers
  insert_buffer -buffer_cell $cts_delay_buffer -load_pins [get_pins $inst_name/A] -location $mouth \
    -buffer_name $name -net_name clknet_$name
  incr partition_delay_buffers
  return [[[[$input getNet] getFirstOutput] getInst] getName]
}

if {[llength $partition_clock_pins]} {
  set insertion [insertion_delay $abstract_dir/[lindex $block_masters 0]_slow.lib]
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_constraints
  estimate_parasitics -placement

  # Pins level with the latest
  set latest 0.0
  dict for {name chain} $chains {
    set latest [expr {max($latest, [pin_arrival [lindex $chain 1]])}]
  }
  dict for {name chain} $chains {
    lassign $chain head iterm
    set steps 0
    while {$latest - [pin_arrival $iterm] > $cts_balance_tolerance && [incr steps] <= 30} {
      set head [delay_in_front $head partition]
      estimate_parasitics -placement
      puts [format "Partition clock: %s/clk at %.3f ns behind %s" $name [pin_arrival $iterm] $head]
    }
    dict set chains $name [list $head $iterm]
    puts [format "Partition clock: %s/clk at %.3f ns" $name [pin_arrival $iterm]]
  }

  # Partitions against the top's registers
  set register_head clkbuf_register_root
  set step_limit 80
  while {$partition_delay_buffers < $step_limit} {
    set arrival 0.0
    dict for {name chain} $chains { set arrival [expr {$arrival + [pin_arrival [lindex $chain 1]]}] }
    set arrival [expr {$arrival / [dict size $chains]}]
    set offset [expr {$arrival + $insertion - [mean_clock_arrival clk slow]}]
    puts [format "Partition clock: pins at %.3f ns, insertion %.3f ns, top registers at %.3f ns" \
      $arrival $insertion [mean_clock_arrival clk slow]]
    if {abs($offset) <= $cts_balance_tolerance} break
    if {$offset > 0} {
      set register_head [delay_in_front $register_head register]
    } else {
      dict for {name chain} $chains {
        dict set chains $name [list [delay_in_front [lindex $chain 0] partition] [lindex $chain 1]]
      }
    }
    estimate_parasitics -placement
  }
  puts "Partition clock: $partition_delay_buffers delay buffers"
}

report_clock_latency -clocks [get_clocks clk] -include_internal_latency -scenes slow > $build/reports/7_cts_latency.rpt
report_clock_latency -clocks [get_clocks clk] -include_internal_latency -scenes fast >> $build/reports/7_cts_latency.rpt
report_stage 7_cts_tree

# TIMING REPAIR
repair_setup $setup_margin $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -global -left $detail_padding -right $detail_padding
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
# CLOCK-PATH SLEW
# Input pins of the clock nets over the bound at slow, on placement wires
set clock_slew_misses 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [iterm_pin $iterm] slew_max]
    if {$slew > $cts_slew_bound} {
      incr clock_slew_misses
      puts [format "Clock slew: %s/%s at %.3f ns" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
    }
  }
}
report_stage 7_cts [list "clock buffers" [llength [get_cells -quiet clkbuf*]] \
  "clock pins over the slew bound" $clock_slew_misses \
  "sized clock buffers" $clock_masters "clock buffers over target" $over_target \
  "SRAM clock offsets" [lmap offset $sram_offsets {format %.3f $offset}] \
  "partition delay buffers" $partition_delay_buffers "fanout split buffers" $split_buffers \
  "far register buffers" $far_buffers "long-wire repeaters" $slew_repeaters \
  "hold buffers" [llength [get_cells -quiet hold*]] \
  "delay cells" [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]]]

save_stage 7_cts
