# Release 1.4: release 1.2's placement stage, with the setup repair of
# repair.tcl.
source [file dirname [info script]]/../scripts/setup.tcl
source [file dirname [info script]]/repair.tcl

load_stage 5_gpl
set block [ord::get_db_block]
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The test ports are left free here, or repair skips their nets under the
# case analysis of the functional SDC and shift paths get no repair. Every
# port that switches gets a buffer of its own.
release_test_ports
buffer_ports
repair_design

# LEGALIZATION
# The soft blockages over the channels keep most logic out of them in global
# placement, not all (24 cells in run t06). Hard copies hold every cell out
# while this stage legalizes, and are removed again, so that later repeaters
# and clock buffers may still go there. A cell in the middle of a 1 mm channel
# lies up to 550 um from the nearest row outside it.
set channel_holds {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend channel_holds [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set_placement_padding -global -left $detail_padding -right $detail_padding
if {[llength $channel_holds]} {
  detailed_placement -max_displacement {300 600}
} else {
  detailed_placement
}

# TIMING REPAIR
estimate_parasitics -placement
repair_setup $setup_margin $repair_tns_percent
detailed_placement
foreach blockage $channel_holds {
  odb::dbBlockage_destroy $blockage
}
global_connect
check_placement -verbose


# The mirroring pass runs in a session of its own (mirror.tcl). Run here,
# after repair and legalization in this session, it mirrored one register of
# the grade top more in two of five runs on the same input; run on the
# database read back, it gave the same orientations in thirteen runs of
# thirteen, on one and on four threads (run pl133).
save_stage 6_place_unmirrored
