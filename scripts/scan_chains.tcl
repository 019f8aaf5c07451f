read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT)

# NETLIST
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $out_dir/netlist.v

# CHAIN TRACE
# Each chain is walked from its scan_in port along the scan data inputs, through
# buffers, inverters and delay cells on the way, to its scan_out port. A hardened
# partition counts with the length of its own chain, given in SCAN_BLOCK_CHAINS
# as {chain length inversions ...}.
set block_chains [expr {[info exists ::env(SCAN_BLOCK_CHAINS)] ? $::env(SCAN_BLOCK_CHAINS) : {}}]

proc is_repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

# The gate in front of each scan_out port passes the chain only while scan_en is
# high; the shift simulation holds scan_en high, so it counts as a repeater.
proc is_scan_gate {inst iterm} {
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} { return 0 }
  foreach other [$inst getITerms] {
    if {![$other isInputSignal] || [$other getMTerm] eq [$iterm getMTerm]} continue
    return [from_scan_enable [$other getNet] 0]
  }
  return 0
}

# Whether a net is driven from the scan_en port, through repeaters only
proc from_scan_enable {net depth} {
  if {$net eq "NULL" || $depth > 16} { return 0 }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} { return 1 }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![is_repeater $master]} { return 0 }
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} { return [from_scan_enable [$input getNet] [expr {$depth + 1}]] }
    }
  }
  return 0
}

# Scan endpoints reached from a net: {flop INST inversions}, {block INST CHAIN
# inversions} or {port INDEX inversions}.
proc scan_sinks {net inversions depth} {
  set found {}
  if {$depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inversions]
    } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
      lappend found [list block $inst $chain $inversions]
    } elseif {[is_repeater $master] || [is_scan_gate $inst $iterm]} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set more [expr {$inversions + [string match sg13g2_inv* [$master getName]]}]
        lappend found {*}[scan_sinks [$output getNet] $more [expr {$depth + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $inversions]
    }
  }
  return $found
}

# The clock port behind a clock pin, through repeaters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return none }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {[is_repeater [$inst getMaster]]} {
      set iterm [$inst findITerm A]
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } else {
      return none
    }
  }
  return none
}

proc fail {message} {
  global report
  puts $report "error $message"
  close $report
  puts "SCAN TRACE ERROR $message"
  exit 1
}

set report [open $out_dir/chains.txt w]
set chained {}
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend chain_ports [list $chain $bterm]
  }
}
foreach entry [lsort -integer -index 0 $chain_ports] {
  lassign $entry chain bterm
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set end ""
  set clock ""
  set steps 0
  while {$end eq ""} {
    if {$net eq "NULL"} {
      fail "chain $chain is open after $length flops"
    }
    set sinks [scan_sinks $net $inversions 0]
    if {[llength $sinks] != 1} {
      fail "chain $chain has [llength $sinks] scan sinks after $length flops on net [$net getName]"
    }
    set sink [lindex $sinks 0]
    switch [lindex $sink 0] {
      flop {
        set inst [lindex $sink 1]
        set inversions [lindex $sink 2]
        if {[dict exists $chained [$inst getName]]} {
          fail "chain $chain passes [$inst getName] twice"
        }
        dict set chained [$inst getName] $chain
        if {$clock eq ""} { set clock [clock_port [$inst findITerm CLK]] }
        incr length
        set net [[$inst findITerm Q] getNet]
      }
      block {
        lassign $sink kind inst inner inversions
        if {![dict exists $block_chains $inner]} {
          fail "chain $chain enters [$inst getName] on scan_in\[$inner\], but that chain's length is not given"
        }
        lassign [dict get $block_chains $inner] inner_length inner_inversions
        if {$clock eq ""} { set clock [clock_port [$inst findITerm clk]] }
        incr length $inner_length
        incr inversions $inner_inversions
        puts $report "through $chain [$inst getName] $inner $inner_length"
        set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
      }
      port {
        lassign $sink kind index inversions
        if {$index != $chain} {
          fail "chain $chain leaves on scan_out\[$index\]"
        }
        set end $index
      }
    }
    if {[incr steps] > 100000} {
      fail "chain $chain does not end"
    }
  }
  puts $report "chain $chain $length [expr {$inversions % 2}]"
  puts $report "clock $chain $clock $length"
  puts [format "Chain %d: %d flops on %s, %d inversions" $chain $length $clock $inversions]
}

# FLOP COUNT
# Every flop must be a scan flop on one of the chains. Clock gates are latches
# and stay out of the chains, and macros are counted at their own level.
set scan_flops 0
set plain_flops {}
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[$master findMTerm GCLK] ne "NULL"} continue
  if {[$master findMTerm SCD] eq "NULL"} {
    lappend plain_flops [$inst getName]
    continue
  }
  incr scan_flops
  if {![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
puts $report "scan_flops $scan_flops"
puts $report "unchained [llength $unchained] [lrange $unchained 0 4]"
puts $report "plain_flops [llength $plain_flops] [lrange $plain_flops 0 4]"
close $report
puts [format "Flops: %d scan, %d of them on no chain, %d without scan" \
  $scan_flops [llength $unchained] [llength $plain_flops]]
