# Power recovery trial on a routed database: how much would sizing down the
# cells with setup slack save, and at what timing? Reads the database with
# sign-off's extraction at slow, typical and fast and the workload's activity,
# reports power at typical and slack at slow and fast, runs the resizer's
# power recovery with the margins of the ECO stage, and reports them again.
# The wires are not rerouted: each net keeps its extracted parasitics, and
# only pin loads and cell tables change, but for nets that the resizer
# estimates again. The database is not written.
#
# Inputs (environment): TRIAL_DB, TRIAL_SDC, TRIAL_SPEF_DIR (sign-off's
# parasitics folder), TRIAL_ACTIVITY (sign-off's activity.tcl), SETTINGS,
# FLOW_HOME, PDK_ROOT; TRIAL_MARGIN (setup margin, ns) and TRIAL_PERCENT
# (share of the paths to work on).

foreach name {TRIAL_DB TRIAL_SDC TRIAL_SPEF_DIR TRIAL_ACTIVITY SETTINGS TRIAL_MARGIN TRIAL_PERCENT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "TRIAL FAIL $name is not set"
    exit 1
  }
}
source $::env(SETTINGS)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

define_corners {*}[dict keys $corners]
dict for {name full} $corners {
  set files [list $platform_dir/lib/sg13g2_stdcell_$full.lib]
  foreach master $macro_masters {
    lappend files $sram_views/lib/${master}_[string map {m40C m55C} $full].lib
  }
  foreach file $files {
    if {![file isfile $file]} {
      puts "TRIAL FAIL no Liberty file $file"
      exit 1
    }
    read_liberty -corner $name $file
  }
}
foreach file [list $::env(TRIAL_DB) $::env(TRIAL_SDC) $::env(TRIAL_ACTIVITY)] {
  if {![file isfile $file]} {
    puts "TRIAL FAIL no file $file"
    exit 1
  }
}
read_db $::env(TRIAL_DB)
dict for {name full} $corners {
  set spef $::env(TRIAL_SPEF_DIR)/$full.spef
  if {![file isfile $spef]} {
    puts "TRIAL FAIL no extraction $spef"
    exit 1
  }
  read_spef -corner $name $spef
}
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}

# Sign-off's activity of the workload, set on every pin and port it names.
namespace eval ::so {}
source $::env(TRIAL_ACTIVITY)
set named 0
foreach pin [get_pins -hierarchical *] {
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($key)]} {
    sta::set_power_pin_activity $pin {*}$::so::activity($key)
    incr named
  }
}
foreach port [get_ports *] {
  set key [get_full_name $port]
  if {[info exists ::so::activity($key)]} {
    sta::set_power_input_port_activity $port {*}$::so::activity($key)
  }
}
if {!$named} {
  puts "TRIAL FAIL the activity file names no pin of the design"
  exit 1
}

set typ [sta::find_scene typ]
proc total_mw {} {
  global typ
  set figures [sta::design_power $typ]
  return [format %.3f [expr {[lindex $figures 3] * 1e3}]]
}
proc figures {label} {
  set setup [sta::worst_slack_scene [sta::find_scene slow] max]
  set hold [sta::worst_slack_scene [sta::find_scene fast] min]
  puts [format "TRIAL %-6s power %s mW at typ, setup %.4f ns at slow, hold %.4f ns at fast" \
    $label [total_mw] [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
}

set block [ord::get_db_block]
set sizes {}
foreach inst [$block getInsts] { dict set sizes [$inst getName] [[$inst getMaster] getName] }
figures before

# Drivers of SRAM inputs keep their size, as in the ECO stage.
set kept {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} { dict set kept [[$driver getInst] getName] 1 }
  }
}
set_dont_touch [get_cells [dict keys $kept]]
# The resizer tells the global router of each cell that it swaps, and the
# router crashes on that unless it holds the routes (as in the ECO stage).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
global_route -start_incremental
repair_timing -recover_power $::env(TRIAL_PERCENT) -setup_margin $::env(TRIAL_MARGIN)

set resized 0
set masters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $sizes $name]} continue
  set old [dict get $sizes $name]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    incr resized
    dict incr masters "$old -> $new"
  }
}
figures after
puts "TRIAL $resized cells sized, [dict size $kept] drivers of macro inputs kept"
foreach {change count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  puts "TRIAL   $count  $change"
}
if {!$resized} {
  puts "TRIAL FAIL the resizer changed no cell"
  exit 1
}
puts "TRIAL DONE"
