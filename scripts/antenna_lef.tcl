proc fail {message} {
  puts "ANTENNA FAIL: $message"
  exit 1
}

# Areas in square microns, to the fifth decimal as the kit's LEFs give them
proc area {value} {
  return [regsub {\.?0+$} [format %.5f $value] ""]
}

# INPUTS
foreach name {ANTENNA_DB ANTENNA_LEF ANTENNA_OUT ANTENNA_CELL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(ANTENNA_DB)
set lef_in $::env(ANTENNA_LEF)
set lef_out $::env(ANTENNA_OUT)
set cell_lefs $::env(ANTENNA_CELL_LEFS)
foreach file [list $database $lef_in {*}$cell_lefs] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

# CELL VALUES
# Each cell pin's gate and diffusion area as its own LEF gives them. A pin
# with one figure per layer counts its largest, as check_antennas reads it.
# Gate areas of another oxide model than the default are not counted.
set gate_area [dict create]
set diff_area [dict create]
set cell_file [dict create]
foreach file $cell_lefs {
  set stream [open $file]
  set macro ""
  set pin ""
  foreach line [split [read $stream] \n] {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "MACRO"} {
      set macro [lindex $words 1]
      if {[dict exists $cell_file $macro]} {
        fail "$macro is in both [dict get $cell_file $macro] and $file"
      }
      dict set cell_file $macro $file
    } elseif {$macro eq ""} {
      continue
    } elseif {$keyword eq "PIN" && $pin eq ""} {
      set pin [lindex $words 1]
      set model OXIDE1
    } elseif {$keyword eq "END" && [llength $words] == 2} {
      if {[lindex $words 1] eq $pin} {
        set pin ""
      } elseif {[lindex $words 1] eq $macro} {
        set macro ""
      }
    } elseif {$pin eq ""} {
      continue
    } elseif {$keyword eq "ANTENNAMODEL"} {
      set model [lindex $words 1]
    } elseif {$keyword in {ANTENNAGATEAREA ANTENNADIFFAREA} && ![string is double -strict [lindex $words 1]]} {
      fail "$file: no area in '[string trim $line]' of $macro/$pin"
    } elseif {$keyword eq "ANTENNAGATEAREA" && $model eq "OXIDE1"} {
      set value [lindex $words 1]
      if {![dict exists $gate_area $macro $pin] || $value > [dict get $gate_area $macro $pin]} {
        dict set gate_area $macro $pin $value
      }
    } elseif {$keyword eq "ANTENNADIFFAREA"} {
      set value [lindex $words 1]
      if {![dict exists $diff_area $macro $pin] || $value > [dict get $diff_area $macro $pin]} {
        dict set diff_area $macro $pin $value
      }
    }
  }
  close $stream
}

# DATABASE
# Every instance pin on a block pin's net adds its cell's figures: the gates
# it feeds, the diodes and the drivers' diffusion.
read_db $database
set block [ord::get_db_block]
set level [$block getName]
set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "pin [$bterm getName] has no net in $database"
  }
  set gate 0.0
  set diff 0.0
  set terminals 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    set mterm [[$iterm getMTerm] getName]
    if {![dict exists $cell_file $cell]} {
      fail "cell $cell on net [$net getName] is in none of the cell LEFs"
    }
    if {![dict exists $gate_area $cell $mterm] && ![dict exists $diff_area $cell $mterm]} {
      fail "$cell/$mterm on net [$net getName] has no antenna value in [dict get $cell_file $cell]"
    }
    if {[dict exists $gate_area $cell $mterm]} {
      set gate [expr {$gate + [dict get $gate_area $cell $mterm]}]
    }
    if {[dict exists $diff_area $cell $mterm]} {
      set diff [expr {$diff + [dict get $diff_area $cell $mterm]}]
    }
    incr terminals
  }
  dict set pins [$bterm getName] [list [$bterm getIoType] $terminals $gate $diff]
}

# LEF VIEW
# The antenna statements close each signal pin, after its ports, in the
# order of the LEF 5.8 syntax, and on the layer of the pin's first port.
# Every other line is copied as it stands.
set stream [open $lef_in]
set lines [split [read $stream] \n]
close $stream

set output {}
set macro ""
set pin ""
set annotated {}
set unread {}
set gate_pins 0
set diff_pins 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq "MACRO"} {
    set macro [lindex $words 1]
    if {$macro ne $level} {
      fail "$lef_in holds MACRO $macro, but $database is $level"
    }
  } elseif {$macro ne "" && $keyword eq "PIN" && $pin eq ""} {
    set pin [lindex $words 1]
    set use SIGNAL
    set layer ""
  } elseif {$pin ne "" && $keyword eq "USE"} {
    set use [lindex $words 1]
  } elseif {$pin ne "" && $keyword eq "LAYER" && $layer eq ""} {
    set layer [lindex $words 1]
  } elseif {$pin ne "" && [string match ANTENNA* $keyword]} {
    fail "pin $pin of $lef_in already has antenna values"
  } elseif {$pin ne "" && $keyword eq "END" && [lindex $words 1] eq $pin} {
    if {$use ni {POWER GROUND}} {
      if {![dict exists $pins $pin]} {
        fail "pin $pin of $lef_in has no terminal in $database"
      }
      if {$layer eq ""} {
        fail "pin $pin of $lef_in has no port layer"
      }
      lassign [dict get $pins $pin] direction terminals gate diff
      if {$terminals == 0 && $direction eq "INPUT"} {
        # An input that nothing reads has no gate or diffusion behind it.
        lappend unread $pin
      } elseif {$gate == 0 && $diff == 0} {
        fail "pin $pin ends with neither a gate nor a diffusion area"
      }
      if {$diff > 0} {
        lappend output "    ANTENNADIFFAREA [area $diff] LAYER $layer ;"
        incr diff_pins
      }
      if {$gate > 0} {
        lappend output "    ANTENNAMODEL OXIDE1 ;"
        lappend output "      ANTENNAGATEAREA [area $gate] LAYER $layer ;"
        incr gate_pins
      }
      lappend annotated $pin
    }
    set pin ""
  } elseif {$keyword eq "END" && [lindex $words 1] eq $macro && $macro ne ""} {
    set macro ""
  }
  lappend output $line
}

# Every signal pin of the database must be in the view.
foreach name [dict keys $pins] {
  if {$name ni $annotated} {
    fail "pin $name of $database is not a signal pin of $lef_in"
  }
}

# OUTPUT
file mkdir [file dirname $lef_out]
set stream [open $lef_out.tmp w]
puts -nonewline $stream [join $output \n]
close $stream
file rename -force $lef_out.tmp $lef_out

set count [llength $annotated]
puts "ANTENNA $level: $gate_pins of $count signal pins with a gate area, $diff_pins with a diffusion area"
if {[llength $unread]} {
  puts "ANTENNA $level: [llength $unread] inputs read by nothing, without a value: [join $unread { }]"
}
puts "ANTENNA PASS $level: $lef_out"
