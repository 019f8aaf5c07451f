# INPUTS
foreach name {POWER_DB POWER_OUT SETTINGS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 1
  }
}
foreach name {POWER_DB SETTINGS} {
  if {![file isfile $::env($name)]} {
    puts "ERROR: $name: no file $::env($name)"
    exit 1
  }
}

# LIBERTY
# Only the clock pins of registers, SRAMs and partitions are read from the
# Liberty views, so the typical corner serves every stage.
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
read_db $::env(POWER_DB)
set block [ord::get_db_block]

# CLOCK SINKS
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [sta::sta_to_db_pin $pin] 1
}
if {![dict size $sink_pins]} {
  puts "ERROR: no register clock pin in $::env(POWER_DB)"
  exit 1
}

proc is_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc clock_input {inst} {
  $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}

proc clock_output {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm GCLK]
  }
  if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
    return [$inst findITerm Y]
  }
  return [$inst findITerm X]
}

# CLOCK PORTS
# Each sink is traced back through repeaters and clock gates to the port
# that clocks it.
set clock_ports {}
dict for {iterm unused} $sink_pins {
  set net [$iterm getNet]
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100} {
    set port_found 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set clock_ports [$bterm getName] $net
        set port_found 1
      }
    }
    if {$port_found} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      puts "ERROR: clock net [$net getName] has no driver"
      exit 1
    }
    set inst [$driver getInst]
    if {![is_gate $inst] && ![is_repeater $inst]} {
      puts "ERROR: cannot classify [$inst getName] ([[$inst getMaster] getName]) on the clock path of [[$iterm getInst] getName]"
      exit 1
    }
    set net [[clock_input $inst] getNet]
  }
}
if {![dict size $clock_ports]} {
  puts "ERROR: no clock net reaches a port in $::env(POWER_DB)"
  exit 1
}

# TREE WALK
# Each port's net is walked down to its sinks. A cell's depth counts the
# clock network cells from the port to it, the first buffer being 1.
set cells {}
foreach {port net} $clock_ports {
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[dict exists $sink_pins $iterm]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # Antenna diodes load the net and nothing else.
      if {[string match sg13g2_antenna* $master]} continue
      if {![is_gate $inst] && ![is_repeater $inst]} {
        puts "ERROR: cannot classify [$inst getName] ($master) on clock net [$net getName]"
        exit 1
      }
      if {[is_gate $inst] && [[$iterm getMTerm] getName] ne "CLK"} {
        puts "ERROR: clock net [$net getName] reaches [$inst getName] at [[$iterm getMTerm] getName]"
        exit 1
      }
      set output [[clock_output $inst] getNet]
      set sinks 0
      set loads 0
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          if {[$load isOutputSignal]} continue
          if {[string match sg13g2_antenna* [[[$load getInst] getMaster] getName]]} continue
          incr loads
          if {[dict exists $sink_pins $load]} {
            incr sinks
          }
        }
        lappend pending [list $output [expr {$depth + 1}]]
      }
      dict set cells [$inst getName] [list $master [expr {$depth + 1}] $port $sinks $loads [expr {$depth == 0}]]
    }
  }
}

if {![dict size $cells]} {
  puts "ERROR: no clock tree cell below [dict keys $clock_ports] in $::env(POWER_DB)"
  exit 1
}

# PARTITION TRUNKS
# At the top, the cells between a partition root and its leaf buffer beside
# the partition's clk pin belong to that trunk.
set trunk_cells {}
foreach name [dict keys $cells] {
  if {![string match clkbuf_partition_leaf_* $name]} continue
  set inst [$block findInst $name]
  while {1} {
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clkbuf_partition_root_* [$inst getName]]} break
    dict set trunk_cells [$inst getName] 1
  }
}

# CLASSES
set table [open $::env(POWER_OUT) w]
puts $table "instance\tmaster\tclass\tdepth\tclock\tsinks"
set counts {}
foreach name [lsort -dictionary [dict keys $cells]] {
  lassign [dict get $cells $name] master depth port sinks loads from_port
  set inst [$block findInst $name]
  if {[is_gate $inst]} {
    set class gate
  } elseif {[regexp {^(delaybuf|clkdelay|clkbalance|clkload)} $name] || $loads == 0} {
    set class balance
  } elseif {$name eq "clkbuf_register_root" || [string match clkbuf_partition_root_* $name]} {
    set class root
  } elseif {[string match clkbuf_partition_leaf_* $name] || [dict exists $trunk_cells $name]} {
    set class trunk
  } elseif {$sinks > 0} {
    set class leaf
  } elseif {$from_port} {
    set class root
  } else {
    set class trunk
  }
  puts $table [join [list [string map {\\ {}} $name] $master $class $depth $port $sinks] \t]
  dict incr counts $class
}
close $table

puts "CLOCK ports [dict keys $clock_ports]"
puts "CLOCK sinks [dict size $sink_pins]"
dict for {class count} $counts {
  puts "CLOCK $class $count"
}
puts "CLOCK cells [dict size $cells] in $::env(POWER_OUT)"
