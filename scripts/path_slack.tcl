# Worst setup path through each named group of pins on a stage database, for
# run records: PATH_STAGE names the stage (6_place, 7_cts), PATH_GROUPS a
# list of {label pin-pattern} pairs. Run with the flow's level environment.
source [file join [file dirname [info script]] .. flow scripts setup.tcl]

load_stage $::env(PATH_STAGE)
if {$::env(PATH_STAGE) ne "6_place" && $::env(PATH_STAGE) ne "5_gpl"} {
  set ::clock_tree_built 1
}
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# DELAY CELLS
set delay_cells [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]]
puts [format "%-40s %d" "delay cells" $delay_cells]

# GROUPS
set missing 0
foreach {label pattern} $::env(PATH_GROUPS) {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    puts "ERROR: $label: no pin matches $pattern"
    incr missing
    continue
  }
  set worst inf
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "%-40s %8.3f ns at %s (%d pins)" $label $worst $worst_pin [llength $pins]]
  report_checks -path_delay max -through $worst_pin -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
if {$missing} { exit 1 }
