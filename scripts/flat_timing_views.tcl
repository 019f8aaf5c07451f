set level $::env(FLAT_LEVEL)
set out_dir $::env(FLAT_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# LIBERTY
# Slow corner only: the estimate needs the units and the pin directions, not
# the delays.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $sram_lib/${master}_slow_1p08V_125C.lib
}
if {$level eq "cygnus_ppm"} {
  read_liberty $::env(FLAT_ABSTRACT)
}
read_db $::env(FLAT_DB)

# NETLIST
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $out_dir/$level.v

# PARASITICS ESTIMATE
# Wires as the placement predicts them, with the platform's layer RC; the
# same figures serve both corners.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $out_dir/$level.spef
