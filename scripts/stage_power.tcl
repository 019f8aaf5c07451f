# INPUTS
foreach name {POWER_DB POWER_SDC POWER_ACTIVITY POWER_OUT SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach name {POWER_DB POWER_SDC POWER_ACTIVITY SETTINGS} {
  if {![file isfile $::env($name)]} {
    puts "ERROR: $name: no file $::env($name)"
    exit 1
  }
}
set spef ""
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef $::env(POWER_SPEF)
  if {![file isfile $spef]} {
    puts "ERROR: POWER_SPEF: no file $spef"
    exit 1
  }
}

# LIBERTY
# Power is judged at the typical corner, as in sign-off. The partition is
# read from its own timing view, never its budget view.
source $::env(SETTINGS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
  lappend libraries $sram_views/lib/${master}_typ_1p20V_25C.lib
}
foreach block $block_masters {
  lappend libraries $::env(ABSTRACT_DIR)/${block}_typ.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    puts "ERROR: no Liberty file $library"
    exit 1
  }
  read_liberty $library
}

# DATABASE AND CONSTRAINTS
read_db $::env(POWER_DB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set clocks [all_clocks]
if {![llength $clocks]} {
  puts "ERROR: $::env(POWER_SDC) defines no clock"
  exit 1
}
foreach clock $clocks {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# PARASITICS
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $platform_dir/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY
# The activity file names pins as the simulator does, so a cell that the
# simulated netlist does not hold (a tree or repair buffer added later) keeps
# the activity that the timer propagates to it. The file keeps its figures in
# the ::so namespace, which must exist before it is read.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# INSTANCE POWER
file mkdir $::env(POWER_OUT)
set table [open $::env(POWER_OUT)/instances.tsv w]
set unannotated [open $::env(POWER_OUT)/unannotated.txt w]
set overridden [open $::env(POWER_OUT)/origins.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pin_count 0
set unnamed_count 0
set origins {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$figures] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    puts "ERROR: no Liberty cell for $cell"
    exit 1
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pin_count
    set origin [lindex [get_property $pin activity] 2]
    set named [info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]
    if {$origin ne "user"} {
      dict incr origins $origin
      puts $overridden "[get_full_name $pin] $origin"
    }
    if {!$named} {
      incr unnamed_count
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $table
close $unannotated
close $overridden

# GROUPS
set groups [open $::env(POWER_OUT)/groups.log w]
proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}
foreach inst [all_registers -cells] {
  puts $groups "GROUP sequential [plain_name $inst]"
}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} {
    puts $groups "GROUP clock [plain_name [$pin instance]]"
  }
}
foreach clock $clocks {
  if {[get_property $clock is_generated]} continue
  foreach source [$clock sources] {
    puts $groups "CLOCK [plain_name $source] [$clock period] [llength [all_registers -clock $clock]]"
  }
}
close $groups

# SUMMARY
# A pin that the activity file names can still read another origin. The
# timer gives register clock pins the clock's own activity. It reports a pin
# held at zero as unknown, and it drops the activity of an SRAM or partition
# output, which has a clock arc and no function, and of the pins behind it.
puts "POWER database $::env(POWER_DB)"
puts "POWER parasitics $parasitics"
puts "POWER activity source $::env(POWER_ACTIVITY)"
puts "POWER pins $pin_count, unannotated $unnamed_count"
dict for {origin count} $origins {
  puts "POWER origin $origin $count"
}
report_power
