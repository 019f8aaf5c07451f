# SETUP REPAIR
# repair_timing can string rebuffer cells one behind the other along a path
# and then stop short on it, as on the stamp path of the top. After a setup
# repair, the placement and clock-tree stages remove every rebuffer cell that
# drives or is driven by another, and then repair again by sizing alone. The
# global-route stage repairs inside an incremental route, where removing
# buffers crashed the session, so it only sizes again. The routed stages
# repair as in release 1.3, since the second pass there ran on wire-load
# estimates instead of the extracted parasitics.
proc rebuffer_chain_cells {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set chained 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} { set chained 1 }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]]} { set chained 1 }
    if {$chained} { lappend names [$inst getName] }
  }
  return $names
}

proc repair_setup {margin tns_percent {remove_chains 1}} {
  repair_timing -setup -setup_margin $margin -repair_tns $tns_percent
  if {$remove_chains} {
    set chain [rebuffer_chain_cells]
    puts "Setup repair: [llength $chain] chained rebuffer cells removed"
    # remove_buffers with no name removes every buffer, the clock tree's too
    if {[llength $chain]} { remove_buffers {*}$chain }
  }
  repair_timing -setup -setup_margin $margin -repair_tns $tns_percent -skip_buffering
}
