set level $::env(HANDOFF_LEVEL)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
set extraction $::env(HANDOFF_EXTRACTION)
source $::env(HANDOFF_SETTINGS)

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# LIBERTY
# The SRAM views name the fast corner at -55 C, the cells at -40 C. A
# hardened block is read from its own hand-off view of the same corner.
proc read_corner {name args} {
  global platform_dir sram_views macro_masters block_masters corner_names
  set full [dict get $corner_names $name]
  read_liberty {*}$args $platform_dir/lib/sg13g2_stdcell_$full.lib
  foreach master $macro_masters {
    read_liberty {*}$args $sram_views/lib/${master}_[string map {m40C m55C} $full].lib
  }
  foreach block $block_masters {
    read_liberty {*}$args $::env(HANDOFF_BLOCKS)/$block/${block}_$name.lib
  }
}

# Sign-off's parasitics of the corner, read before the SDC as sign-off reads
# them, so that the SDC's clock arrivals are measured on the extracted tree.
proc read_extraction {name args} {
  global extraction corner_names
  read_spef {*}$args $extraction/[dict get $corner_names $name].spef
}

if {$view eq "physical"} {
  read_corner slow
  read_db $::env(HANDOFF_DB)

  # ABSTRACT
  # Written without antenna values, which scripts/antenna_lef.tcl adds from
  # this database in a session of its own.
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/$level.bare.lef

  # NETLISTS
  # Without the cells that have no signal pin (fill), as sign-off writes the
  # netlist it extracts against, and with every cell and supply connection.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_physical.v
}

if {$view eq "liberty"} {
  set name $::env(HANDOFF_CORNER)
  read_corner $name
  read_db $::env(HANDOFF_DB)
  read_extraction $name

  # The model is written from the SDC with every set_driving_cell left out,
  # because write_timing_model counts a port's driving cell into each arc.
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)

  # The test ports are left free, so that the model keeps the scan paths:
  # scan_out is gated by scan_en and would otherwise be a constant without an
  # arc. The level above holds both ports itself in each mode.
  unset_case_analysis [get_ports $test_ports]
  set_clock_latency -source 0 [all_clocks]

  write_timing_model -library_name ${level}_$name -cell_name $level $out/${level}_$name.lib
}

# The SDC views are written with every corner loaded, so that each port's
# reference register is the one nearest the mean clock arrival at all three.
if {$view eq "sdc"} {
  set names [dict keys $corner_names]
  define_corners {*}$names
  foreach name $names {
    read_corner $name -corner $name
  }
  read_db $::env(HANDOFF_DB)
  foreach name $names {
    read_extraction $name -corner $name
  }
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set mode $::env(HANDOFF_MODE)
  set written_file $out/${level}_$mode.sdc.tmp
  write_sdc -no_timestamp -digits 6 $written_file

  # Header naming the source, whose comments give every exception's reason
  set stream [open $out/${level}_$mode.sdc w]
  puts $stream "# Written by scripts/handoff.tcl (write_sdc) from $::env(HANDOFF_SDC), whose comments give the"
  puts $stream "# reason for every exception. Input and output delays count from the register named by -reference_pin."
  set written [open $written_file]
  puts -nonewline $stream [read $written]
  close $written
  close $stream
  file delete $written_file
}
