source [file dirname [info script]]/../scripts/setup.tcl

load_stage 4_pdn
read_constraints
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# GLOBAL PLACEMENT
set options [list -density $place_density]
if {$timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# SCAN
# Stitched by this folder's scan.tcl, which counts each partition chain as
# the partition database has it.
source [file dirname [info script]]/scan.tcl

# New cells join the supplies
global_connect

save_stage 5_gpl
