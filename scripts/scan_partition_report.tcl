proc is_repeater {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)[0-9a-z]*_[0-9]+$} [$master getName]]
}

# Whether a net is driven from the scan_en port, through repeaters only
proc from_scan_enable {net depth} {
  if {$net eq "NULL" || $depth > 16} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater [$inst getMaster]]} { return 0 }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { return [from_scan_enable [$input getNet] [expr {$depth + 1}]] }
    }
  }
  return 0
}

# The gate in front of a scan_out port passes the chain only while scan_en is high.
proc is_scan_gate {inst iterm} {
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} { return 0 }
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || [$other getMTerm] eq [$iterm getMTerm]} continue
    return [from_scan_enable [$other getNet] 0]
  }
  return 0
}

# Chain elements on a net, through repeaters and the scan gate: {flop INST}, {block ITERM} or {port BTERM}
proc chain_sinks {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 16} { return $found }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list block $iterm]
    } elseif {[is_repeater [$inst getMaster]] || [is_scan_gate $inst $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found {*}[chain_sinks [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

if {[catch {
  foreach name {SCAN_PARTITION_DB SCAN_PARTITION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  }
  if {![file isfile $::env(SCAN_PARTITION_DB)]} { error "no database $::env(SCAN_PARTITION_DB)" }
  read_db $::env(SCAN_PARTITION_DB)
  set block [ord::get_db_block]

  # CHAIN PORTS
  set indices {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} { lappend indices $index }
  }
  set indices [lsort -integer $indices]
  if {![llength $indices]} { error "[$block getName] has no scan_in port" }
  for {set index 0} {$index < [llength $indices]} {incr index} {
    if {[lindex $indices $index] != $index} { error "scan_in ports [join $indices {, }] are not numbered from 0 without a gap" }
    if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} { error "scan_in\[$index\] has no scan_out\[$index\]" }
  }

  # CHAIN TRACE
  set seen [dict create]
  set lengths {}
  foreach index $indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set end ""
    while {$end eq ""} {
      set sinks [chain_sinks $net 0]
      if {[llength $sinks] != 1} {
        error "chain $index has [llength $sinks] chain sinks after $length registers[expr {$net eq "NULL" ? {} : " on net [$net getName]"}]"
      }
      lassign [lindex $sinks 0] kind object
      switch $kind {
        flop {
          set name [$object getName]
          if {[dict exists $seen $name]} { error "chain $index reaches $name, already on chain [dict get $seen $name]" }
          dict set seen $name $index
          incr length
          set net [[$object findITerm Q] getNet]
        }
        block {
          error "chain $index enters [[$object getInst] getName], a partition of this level"
        }
        port {
          set end [$object getName]
        }
      }
    }
    if {$end ne "scan_out\[$index\]"} { error "chain $index ends on $end" }
    if {$length == 0} { error "chain $index holds no register" }
    lappend lengths $length
    puts [format "Partition scan chain %d: %d registers" $index $length]
  }

  set unchained 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $seen [$inst getName]]} { incr unchained }
  }
  puts [format "Partition scan: %d chains, %d registers, %d scan flops on no chain" \
    [llength $lengths] [tcl::mathop::+ {*}$lengths] $unchained]

  # CHAIN FILE
  set out $::env(SCAN_PARTITION_OUT)
  file mkdir [file dirname $out]
  set stream [open $out.tmp w]
  puts $stream [list set scan_partition_chains $lengths]
  close $stream
  file rename -force $out.tmp $out
  puts "Wrote $out"
} message]} {
  puts "SCAN PARTITION ERROR $message"
  exit 1
}
