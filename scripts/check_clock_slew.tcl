set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set bound $::env(SLEW_BOUND)
set label "$mode $corner"

proc stop {text} {
  global label
  puts "SLEW FAIL $label: $text"
  exit 1
}

set_cmd_units -time ns

# DATABASE
read_db $::env(SLEW_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(SLEW_ODB) holds no design"
}
set design [$block getName]

# LIBERTY
# Macros get the kit's SRAM views, which name the fast corner at -55 C, or
# the partition's own timing view from --views.
set full [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$full.lib
set macros {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  }
}
set partitions {}
foreach master [dict keys $macros] {
  if {[string match RM_IHPSG13_* $master]} {
    set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[string map {m40C m55C} $full].lib
  } elseif {$::env(SLEW_VIEWS) ne ""} {
    set view $::env(SLEW_VIEWS)/${master}_$corner.lib
    lappend partitions $master
  } else {
    stop "$master has no timing view; name the folder of its Liberty with --views"
  }
  if {![file readable $view]} {
    stop "no timing view $view"
  }
  read_liberty $view
  if {![llength [get_lib_cells -quiet */$master]]} {
    stop "$view holds no cell $master"
  }
}

# CONSTRAINTS
# The SDCs read the sign-off variables, and with a built tree they count
# their port budgets from the propagated clock arrival.
foreach {name value} [list SIGNOFF_CORNER $full SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SLEW_SDC)} message]} {
  stop "$::env(SLEW_SDC) cannot be read: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# PARASITICS
# The SPEF is read after the SDC. The SDC's port budgets already ask for
# arrivals, and a net reduced from the SPEF then would keep its model when a
# later set_load changes its load.
set spef $::env(SLEW_SPEF)
set stream [open $spef]
set header [read $stream 4096]
close $stream
if {![regexp -line {^\*DESIGN "([^"]*)"} $header -> extracted] || ![regexp -line {^\*DIVIDER (\S+)} $header -> divider]} {
  stop "$spef has no *DESIGN or *DIVIDER line"
}
if {$extracted ne $design} {
  stop "$spef is an extraction of $extracted, not of $design"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# CLOCK PINS
# Every pin of the clock network, and every register clock pin even where no
# clock reaches it.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers $pin 1
}
set pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] || [dict exists $registers $pin]} {
    lappend pins $pin
  }
}
if {![llength $pins]} {
  stop "no clock pin found ([llength [all_clocks]] clocks)"
}

# A cell with a clock on its output passes the clock on, so it is the
# tree's. Its other loads are cells such as antenna diodes.
set passing {}
set drivers {}
foreach pin $pins {
  if {[get_property $pin direction] eq "output"} {
    dict set passing [$pin instance] 1
    lappend drivers $pin
  }
}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[$source is_top_level_port]} {
      lappend drivers $source
    }
  }
}

# CLOCK NET ANNOTATION
# A clock driver that drives a load must have its net read from the SPEF.
# Clock tree dummy loads have an unconnected output and no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated {}
foreach line $annotation {
  if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || [regexp {^  \S+$} $line]} continue
  if {![regexp {^ (\S+)$} $line -> name] || [set pin [sta::find_pin $name]] eq "NULL"} {
    stop "unparsed line in the annotation report: $line"
  }
  dict set unannotated $pin 1
}
set missing {}
set unloaded 0
foreach pin $drivers {
  if {![dict exists $unannotated $pin]} continue
  set loads 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $iterator finish
  if {$loads} {
    lappend missing [get_full_name $pin]
  } else {
    incr unloaded
  }
}
if {[llength $missing]} {
  stop [format "%d of %d clock nets have no parasitics in %s (%s)" [llength $missing] [llength $drivers] \
    [file tail $spef] [join [lrange $missing 0 4] {, }]]
}
puts [format "SLEW parasitics %s: %d clock nets annotated from %s, %d unloaded outputs without a wire" \
  $label [expr {[llength $drivers] - $unloaded}] [file tail $spef] $unloaded]

# SLEWS
set rows {}
set counts [dict create tree 0 register 0 sram 0 partition 0 other 0]
foreach pin $pins {
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  if {[dict exists $registers $pin]} {
    set kind [expr {[string match RM_IHPSG13_* $master] ? "sram" : $master in $partitions ? "partition" : "register"}]
  } elseif {[dict exists $passing $instance]} {
    set kind tree
  } else {
    set kind other
  }
  dict incr counts $kind

  # Driver of the net at an input pin, the cell itself at an output
  set driver $master
  if {[get_property $pin direction] ne "output"} {
    set driver "none"
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {$other ne $pin && [$other is_driver]} {
        set driver [expr {[$other is_top_level_port] ? "port:[get_full_name $other]" : [get_property [$other instance] ref_name]}]
      }
    }
    $iterator finish
  }

  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    stop "no slew at [get_full_name $pin] (rise '$rise', fall '$fall')"
  }
  set rise [format %.4f $rise]
  set fall [format %.4f $fall]
  lappend rows [list [get_full_name $pin] $kind $master $driver $rise $fall [expr {max($rise, $fall)}]]
}

# TABLE
set rows [lsort -real -decreasing -index 6 $rows]
set over {}
set table [open $::env(SLEW_TABLE) w]
puts $table [format "# %s %s, %s, bound %.3f ns; slews in ns, max of rise and fall" $design $label $full $bound]
puts $table [format "%-60s %-9s %-32s %-32s %8s %8s %8s  %s" pin kind master driver rise fall slew result]
foreach row $rows {
  lassign $row name kind master driver rise fall slew
  set result [expr {$slew > $bound ? "over" : "met"}]
  if {$result eq "over"} {
    lappend over [format "%s %.4f" $name $slew]
  }
  puts $table [format "%-60s %-9s %-32s %-32s %8.4f %8.4f %8.4f  %s" $name $kind $master $driver $rise $fall $slew $result]
}
close $table

# VERDICT
puts [format "SLEW pins %s: %d read, %d of tree cells, %d register, %d SRAM, %d partition, %d other loads" $label \
  [llength $rows] [dict get $counts tree] [dict get $counts register] [dict get $counts sram] \
  [dict get $counts partition] [dict get $counts other]]
lassign [lindex $rows 0] name kind master driver rise fall slew
puts [format "SLEW worst %s: %.4f ns at %s (%s %s), driven by %s" $label $slew $name $kind $master $driver]
if {[llength $over]} {
  puts [format "SLEW FAIL %s: %d of %d pins over %.3f ns (%s)" $label [llength $over] [llength $rows] $bound \
    [join [lrange $over 0 4] {, }]]
} else {
  puts [format "SLEW PASS %s: 0 of %d pins over %.3f ns" $label [llength $rows] $bound]
}
puts "SLEW DONE $label"
exit [expr {[llength $over] > 0}]
