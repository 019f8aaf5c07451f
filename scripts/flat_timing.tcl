set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)   ;# how the SPEF files were made, for the log
set tree_built $::env(FLAT_TREE)
set checks $::env(FLAT_CHECKS)
set excerpts $::env(FLAT_EXCERPTS)
set label "$mode $corner"
set failures 0

proc verdict {ok what text} {
  global failures label
  if {!$ok} {
    incr failures
  }
  puts [format "FLAT %s %s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $what $label $text]
}

# LIBERTY
set full [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$full.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  # The SRAM views name the fast corner at -55 C.
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[string map {m40C m55C} $full].lib
}

# NETLISTS
# The partition is linked as its own netlist under each of the four instances.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cygnus_ppm
set partitions [lsort [lmap cell [get_cells -filter "ref_name == ppm_channel" *] { get_full_name $cell }]]
if {[llength $partitions] != 4} {
  verdict 0 link "[llength $partitions] partition instances linked, 4 expected"
  exit 1
}

# PARASITICS
# Every driver with a load must be annotated, since a SPEF cut short can still
# be read. Drivers of unloaded nets (clock tree dummy loads, unused SRAM
# outputs and ports) have no wire to extract.
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
proc load_count {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $iterator finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set found [lsearch -all -inline -regexp $annotation {^Found \d+ (partially )?unannotated drivers\.$}]
if {[llength $found] != 2 || ![regexp {^Found (\d+) unannotated} [lindex $found 0] -> unannotated]
    || ![regexp {^Found (\d+) partially} [lindex $found 1] -> partial]} {
  verdict 0 parasitics "the annotation report cannot be read: [join [lrange $annotation 0 3] { / }]"
  exit 1
}
set floating 0
set missing {}
foreach line $annotation {
  # A driver's line is indented by one space, its unannotated loads by two.
  if {$line eq "" || [string match Found* $line] || [regexp {^  \S} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name]} {
    verdict 0 parasitics "unparsed line in the annotation report: $line"
    exit 1
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    verdict 0 parasitics "the annotation report names $name, which is no pin"
    exit 1
  }
  if {[load_count $pin]} {
    lappend missing $name
  } else {
    incr floating
  }
}
if {$floating + [llength $missing] != $unannotated + $partial} {
  verdict 0 parasitics "the annotation report lists [expr {$floating + [llength $missing]}] drivers for $unannotated and $partial"
  exit 1
}
verdict [expr {![llength $missing]}] parasitics [format "%d loaded drivers without full parasitics%s, %d unloaded left out" \
  [llength $missing] [expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}] $floating]
if {[llength $missing]} {
  exit 1
}

# CONSTRAINTS
# The top's SDC for the mode; its port budgets count from the mean clock
# arrival over the flat design's registers, partitions' included.
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
puts [format "FLAT %s: parasitics %s, %s clocks, %d partition instances" $label $parasitics \
  [expr {$tree_built ? "propagated" : "ideal (no clock tree in the databases)"}] [llength $partitions]]

# SLACK
# The worst path of each path group goes to the excerpt, five to the report.
set report [open $::env(FLAT_REPORT) w]
set excerpt $excerpts/paths_${mode}_$corner.txt
file delete $excerpt $::env(FLAT_REPORT).paths
foreach {check side} {setup max hold min} {
  if {$check ni $checks} continue
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  # With no constrained endpoint the timer gives a worst slack of about 1e30:
  # that is no pass.
  if {$worst > 1e3} {
    verdict 0 $check "no timed endpoint"
    continue
  }
  verdict [expr {$worst >= 0}] $check [format "WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $worst $total $count]
  puts $report "$check WNS $worst TNS $total failing $count"
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap} -digits 3 >> $::env(FLAT_REPORT).paths
  report_checks -path_delay $side -fields {slew cap} -digits 3 >> $excerpt
}

# INSIDE THE PARTITIONS
# The worst path that starts and ends inside each instance: from its
# registers' and SRAMs' clock pins to their data, reset and SRAM input pins.
# Flat timing can read such a path otherwise than the partition's own
# sign-off, which times the partition alone; the figure is reported beside
# it, and a session that finds no such path fails.
foreach instance $partitions {
  set from {}
  set to {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $instance/* [get_full_name $pin]]} { lappend from $pin }
  }
  foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    if {[string match $instance/* [get_full_name $pin]]} { lappend to $pin }
  }
  foreach cell [get_cells $instance/*] {
    if {![string match RM_* [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[string match *_CLK [get_property $pin lib_pin_name]]} {
        lappend from $pin
      } else {
        lappend to $pin
      }
    }
  }
  foreach {check side} {setup max hold min} {
    if {$check ni $checks} continue
    set worst ""
    foreach path [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      verdict 0 "inside $instance $check" [format "no timed path from %d clock pins to %d endpoints inside" [llength $from] [llength $to]]
      continue
    }
    set start [string range [get_full_name [get_property $worst startpoint]] [string length $instance/] end]
    set end [string range [get_full_name [get_property $worst endpoint]] [string length $instance/] end]
    set slack [get_property $worst slack]
    puts [format "FLAT inside %s %s %s: worst %.4f ns from %s to %s (%d clock pins, %d endpoints)" \
      $instance $check $label $slack $start $end [llength $from] [llength $to]]
    puts $report [format "inside %s %s %.4f %s %s" $instance $check $slack $start $end]
  }
}

# CLOCK ARRIVAL BY LEVEL
# Latency of every register clock pin, from the sign-off procedure that the SDC
# sources, grouped by level. SRAM clock pins are kept apart from the flops.
proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set mean_latency {}
set clock_excerpt [open $excerpts/clock_${mode}_$corner.txt w]
puts $clock_excerpt "Clock arrival at register clock pins, $label, in ns from the clock port"
if {$tree_built} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      set level top
      foreach instance $partitions {
        if {[string match $instance/* $name]} {
          set level $instance
        }
      }
      set kind [expr {[string match RM_* [get_property [$pin instance] ref_name]] ? "sram" : "flop"}]
      dict lappend groups [list $clock $level $kind] [expr {1e9 * [lindex [dict values $corners] 0]}]
    }
  }

  foreach key [lsort [dict keys $groups]] {
    lassign $key clock level kind
    lassign [stats [dict get $groups $key]] low mean high
    if {$kind eq "flop"} {
      dict set mean_latency $clock $level $mean
    }
    set line [format "%s %s %ss: %d, latency %.3f to %.3f ns, mean %.3f, skew %.3f" $clock $level $kind \
      [llength [dict get $groups $key]] $low $high $mean [expr {$high - $low}]]
    puts "FLAT clock $label: $line"
    puts $report "clock $line"
    puts $clock_excerpt $line
  }

  # Spread across the levels: every clk flop of the flat design, and the
  # partitions' means against the top's.
  set all_flops {}
  dict for {key values} $groups {
    if {[lindex $key 0] eq "clk" && [lindex $key 2] eq "flop"} { lappend all_flops {*}$values }
  }
  foreach level [concat top $partitions] {
    if {![dict exists $mean_latency clk $level]} {
      verdict 0 clock "no clk flop found at $level"
    }
  }
  if {[llength $all_flops]} {
    lassign [stats $all_flops] low mean high
    set line [format "clk flops of both levels: %d, latency %.3f to %.3f ns, mean %.3f, spread %.3f" \
      [llength $all_flops] $low $high $mean [expr {$high - $low}]]
    puts "FLAT clock $label: $line"
    puts $clock_excerpt $line
  }
  foreach instance $partitions {
    if {[dict exists $mean_latency clk top] && [dict exists $mean_latency clk $instance]} {
      set offset [expr {[dict get $mean_latency clk $instance] - [dict get $mean_latency clk top]}]
      set line [format "%s flops %.3f ns after the top's flops (means)" $instance $offset]
      puts "FLAT clock $label: $line"
      puts $report [format "offset %s %.3f" $instance $offset]
      puts $clock_excerpt $line
    }
  }
} else {
  puts "FLAT clock $label: insertion delay and skew not measured, since the clocks are ideal"
  puts $clock_excerpt "not measured, since the clocks are ideal (no clock tree in the databases)"
}
close $clock_excerpt

# PARTITION BUDGETS
# At every pin of every instance, the budget point (45% of the period for an
# input, 35% for an output, from the mean clock arrival at that instance's
# flops) must split each path through it: the top's part before it and the
# partition's after it for an input, the other way round for an output. The
# hold side splits at 0. The pin is read at its leaf pins inside the
# partition, the loads of an input and the driver of an output, which the
# partition flow places at the pin.
sta::find_requireds
set period [get_property [get_clocks clk] period]
set budget_points [dict create input [expr {0.45 * $period}] output [expr {0.35 * $period}]]

proc inner_pins {pin instance direction} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![$other is_leaf] || ![string match $instance/* [get_full_name $other]]} continue
    if {($direction eq "input" && [$other is_load]) || ($direction eq "output" && [$other is_driver])} {
      lappend found $other
    }
  }
  $iterator finish
  return $found
}

# {arrival required} in ns over the clk paths at a pin; max: latest arrival
# and earliest required, min: earliest arrival and latest required.
proc pin_times {pin side} {
  set arrival ""
  set required ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 3] ne "clk"} continue
        set time [expr {1e9 * [$path arrival]}]
        set need [expr {1e9 * [$path required]}]
        if {$side eq "max"} {
          set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
          set required [expr {$required eq "" ? $need : min($required, $need)}]
        } else {
          set arrival [expr {$arrival eq "" ? $time : min($arrival, $time)}]
          set required [expr {$required eq "" ? $need : max($required, $need)}]
        }
      }
      $paths finish
    }
  }
  return [list $arrival $required]
}

puts $report "pin direction arrival_max_pct required_max_pct arrival_min_ns required_min_ns"
set rows [open $::env(FLAT_BUDGET) w]
puts $rows "period $period"
set setup_judged [expr {"setup" in $checks}]
foreach instance $partitions {
  set reference 0.0
  if {[dict exists $mean_latency clk $instance]} {
    set reference [dict get $mean_latency clk $instance]
  } elseif {$tree_built} {
    verdict 0 "budget $instance" "no mean flop clock arrival to count from"
    continue
  }
  set worst [dict create]
  set misses {}
  set constant 0
  set unread {}
  set untimed {}
  set timed 0
  foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    set port [string range [get_full_name $pin] [string length $instance/] end]
    if {$port eq "clk" || $direction ni {input output}} continue
    set leaves [inner_pins $pin $instance $direction]
    if {![llength $leaves]} {
      lappend unread $port
      puts $rows "$instance/$port $direction - - - - unread"
      continue
    }
    if {[sta::pin_sim_logic_value [lindex $leaves 0]] in {0 1}} {
      incr constant
      puts $rows "$instance/$port $direction - - - - constant"
      continue
    }
    set late_arrival ""
    set late_required ""
    set early_arrival ""
    set early_required ""
    foreach leaf $leaves {
      lassign [pin_times $leaf max] arrival required
      lassign [pin_times $leaf min] early need
      if {$arrival eq "" || $early eq ""} continue
      set late_arrival [expr {$late_arrival eq "" ? $arrival : max($late_arrival, $arrival)}]
      set late_required [expr {$late_required eq "" ? $required : min($late_required, $required)}]
      set early_arrival [expr {$early_arrival eq "" ? $early : min($early_arrival, $early)}]
      set early_required [expr {$early_required eq "" ? $need : max($early_required, $need)}]
    }
    if {$late_arrival eq ""} {
      lappend untimed $port
      puts $rows "$instance/$port $direction - - - - untimed"
      continue
    }
    incr timed

    # Percent of the period from the instance's mean flop arrival.
    set point [dict get $budget_points $direction]
    set arrival_pct [expr {100.0 * ($late_arrival - $reference) / $period}]
    set required_pct [expr {100.0 * ($late_required - $reference) / $period}]
    set early_arrival [expr {$early_arrival - $reference}]
    set early_required [expr {$early_required - $reference}]
    puts $report [format "%s/%s %s %.1f %.1f %.3f %.3f" $instance $port $direction $arrival_pct $required_pct \
      $early_arrival $early_required]
    foreach {key value better} [list "$direction arrival" $arrival_pct min "$direction required" $required_pct max \
                                  "$direction early arrival" $early_arrival max "$direction early required" $early_required min] {
      if {![dict exists $worst $key] || ($better eq "min" ? $value > [lindex [dict get $worst $key] 0] \
                                                         : $value < [lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $value $port]
      }
    }
    set limit [expr {100.0 * $point / $period}]
    set setup_missed [expr {$setup_judged && ($arrival_pct > $limit || $required_pct < $limit)}]
    set hold_missed [expr {$early_arrival < 0 || $early_required > 0}]
    if {$setup_missed || $hold_missed} {
      lappend misses [format "%s (%s: arrives %.1f%%, needed by %.1f%%, early %.3f ns, hold %.3f ns)" \
        $port $direction $arrival_pct $required_pct $early_arrival $early_required]
    }
    set result [expr {$setup_missed && $hold_missed ? "missed" : $setup_missed ? "setup_missed" : $hold_missed ? "hold_missed" : "met"}]
    if {$setup_judged} {
      puts $rows [format "%s/%s %s %.1f %.1f %.3f %.3f %s" $instance $port $direction $arrival_pct $required_pct \
        $early_arrival $early_required $result]
    } else {
      puts $rows [format "%s/%s %s - - %.3f %.3f %s" $instance $port $direction $early_arrival $early_required $result]
    }
  }

  puts [format "FLAT budget %s %s: %d pins timed, %d constant, mean flop clock %.3f ns, unread inside: %s" \
    $instance $label $timed $constant $reference [expr {[llength $unread] ? [join [lsort -dictionary $unread] {, }] : "none"}]]
  foreach direction {input output} {
    if {![dict exists $worst "$direction arrival"]} continue
    lassign [dict get $worst "$direction arrival"] arrival_pct arrival_port
    lassign [dict get $worst "$direction required"] required_pct required_port
    lassign [dict get $worst "$direction early arrival"] early_arrival early_port
    lassign [dict get $worst "$direction early required"] early_required hold_port
    set failed [lsearch -all -inline -glob $misses "* ($direction:*"]
    set text [format "earliest arrival %.3f ns (%s), latest hold %.3f ns (%s)" \
      $early_arrival $early_port $early_required $hold_port]
    if {$setup_judged} {
      set text [format "at %.0f%%, latest arrival %.1f%% (%s), earliest required %.1f%% (%s), %s" \
        [expr {100.0 * [dict get $budget_points $direction] / $period}] $arrival_pct $arrival_port \
        $required_pct $required_port $text]
    }
    if {[llength $failed]} {
      append text "; [llength $failed] missed: [join [lrange $failed 0 4] {; }]"
    }
    verdict [expr {![llength $failed]}] "budget $instance ${direction}s" $text
  }
  if {[llength $untimed]} {
    verdict 0 "budget $instance" "no timed path at [join $untimed {, }]"
  }
}
close $report
close $rows

puts "FLAT DONE $label, $failures failed"
exit [expr {$failures > 0}]
