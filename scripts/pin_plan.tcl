set partition_file [expr {[info exists ::env(PIN_PLAN_PARTITION)] ? $::env(PIN_PLAN_PARTITION) : "build/ppm_channel/final.odb"}]
set top_file [expr {[info exists ::env(PIN_PLAN_TOP)] ? $::env(PIN_PLAN_TOP) : "build/cygnus_ppm/final.odb"}]
set out_file [expr {[info exists ::env(PIN_PLAN_OUT)] ? $::env(PIN_PLAN_OUT) : "doc/pin_plan.rst"}]

# Top ports by interface, in the order of the document
set interfaces {
  "Samples and trigger" {sample_* trigger}
  "Trace" {trace_*}
  "Descriptors" {desc_*}
  "APB" {apb_*}
  "Scan" {scan_* test_mode}
  "Clocks and resets" {clk pclk rst_n presetn}
}

proc fail {message} {
  puts "PIN PLAN FAIL $message"
  exit 1
}

proc open_block {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [[$database getChip] getBlock]
}

proc um {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

# The pin's edge and its offset along the edge, from the west end of a north
# or south edge and from the south end of a west or east edge.
proc edge_of {box width height} {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMax] == $height} { return [list north $x] }
  if {[$box yMin] == 0} { return [list south $x] }
  if {[$box xMin] == 0} { return [list west $y] }
  if {[$box xMax] == $width} { return [list east $y] }
  return {}
}

# Every signal port with one placed pin on the die edge: {name direction layer edge offset}
proc signal_pins {block} {
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set pins {}
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      lappend missing $name
      continue
    }
    set box [lindex $boxes 0]
    set place [edge_of $box $width $height]
    if {![llength $place]} {
      fail "[$block getName] port $name has a pin off the die edge"
    }
    lassign $place edge offset
    lappend pins [list $name [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $edge $offset]
  }
  if {[llength $missing]} {
    fail "[$block getName] has no placed pin for [llength $missing] port(s): [join $missing {, }]"
  }
  return [lsort -real -index 4 [lsort -index 3 $pins]]
}

# Supply straps that carry a net's pins: {net layer count direction width first pitch}
proc supply_pins {block} {
  set die [$block getDieArea]
  set width [$die xMax]
  set height [$die yMax]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set name [$bterm getName]
    set straps {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] - [$box yMin] >= 0.9 * $height} {
          lappend straps [list vertical $layer [expr {[$box xMax] - [$box xMin]}] [expr {([$box xMin] + [$box xMax]) / 2}]]
        } elseif {[$box xMax] - [$box xMin] >= 0.9 * $width} {
          lappend straps [list horizontal $layer [expr {[$box yMax] - [$box yMin]}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
    if {![llength $straps]} {
      fail "[$block getName] supply port $name has no strap among its pins"
    }
    set straps [lsort -integer -index 3 [lsort -unique $straps]]
    lassign [lindex $straps 0] direction layer strap_width first
    set pitch -
    if {[llength $straps] > 1} {
      set pitch [um [expr {[lindex $straps 1 3] - $first}]]
    }
    lappend rows [list $name $layer [llength $straps] $direction [um $strap_width] [um $first] $pitch]
  }
  return $rows
}

# A simple table with a header row
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { expr {"%-${width}s"} }] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule ""
  return $lines
}

# Count, edges and span of a set of pins
proc describe {pins} {
  set edges {}
  foreach pin $pins {
    dict lappend edges [lindex $pin 3] [lindex $pin 4]
  }
  set parts {}
  dict for {edge offsets} $edges {
    set offsets [lsort -real $offsets]
    lappend parts "[llength $offsets] on the $edge edge from [um [lindex $offsets 0]] to [um [lindex $offsets end]] um"
  }
  if {[dict size $edges] == 1} {
    return "[llength $pins] signal pins, all [string trim [string range [lindex $parts 0] [string length [llength $pins]] end]]."
  }
  return "[llength $pins] signal pins: [join $parts {, }]."
}

set partition [open_block $partition_file]
set top [open_block $top_file]
set partition_name [$partition getName]
set partition_height [[$partition getDieArea] yMax]
set partition_pins [signal_pins $partition]
set top_pins [signal_pins $top]

# PLACEMENTS
# The top's instances of the partition, with the span of their signal pins in
# die coordinates.
set placements {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne $partition_name} continue
  set box [$inst getBBox]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span "x [um [lindex $xs 0]] to [um [lindex $xs end]]"
  if {[lindex $ys 0] != [lindex $ys end]} {
    set span "$span, y [um [lindex $ys 0]] to [um [lindex $ys end]]"
  } else {
    set span "$span at y [um [lindex $ys 0]]"
  }
  set orientation [$inst getOrient]
  set facing [dict get {R0 north MX south} $orientation]
  lappend placements [list "``[$inst getName]``" "[um [$box xMin]], [um [$box yMin]]" $orientation $facing $span]
}
if {![llength $placements]} {
  fail "[$top getName] has no instance of $partition_name"
}
set placements [lsort -index 0 $placements]

# PARTITION PINS
set partition_rows {}
foreach pin $partition_pins {
  lassign $pin name direction layer edge offset
  set mirrored_edge [dict get {north south south north west west east east} $edge]
  set mirrored_offset [expr {$edge in {west east} ? $partition_height - $offset : $offset}]
  lappend partition_rows [list "``$name``" $direction $layer $edge [um $offset] $mirrored_edge [um $mirrored_offset]]
}

# TOP PINS BY INTERFACE
set grouped {}
foreach pin $top_pins {
  set name [lindex $pin 0]
  set group ""
  foreach {title patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $title
        break
      }
    }
    if {$group ne ""} break
  }
  if {$group eq ""} {
    fail "top port $name belongs to no interface of the pin plan"
  }
  dict lappend grouped $group $pin
}

# DOCUMENT
set lines [list \
  ".. Generated by scripts/pin_plan.tcl (make pin-plan) from the final databases of both levels. Do not edit." \
  "" \
  "Cygnus-PPM pin plan" \
  "===================" \
  "" \
  "These tables hold every pin of the channel partition (``$partition_name``) and of the top (``[$top getName]``)\
as they are placed in the final databases. Offsets are in um to the centre of the pin, measured from the west end of\
a north or south edge and from the south end of a west or east edge. The partition is drawn with its pin edge north\
(R0). In the north slots it is placed mirrored about the x axis (MX), which turns the pin edge south and keeps every\
offset along it, so one pin plan serves all four instances." \
  "" \
  "Partition placements" \
  "--------------------" \
  "" \
  "The origin is the lower-left corner of the placed partition, and the pin span is in die coordinates." \
  ""]
lappend lines {*}[table {Instance "Origin (um)" Orientation "Pin edge" "Pin span (um)"} $placements]
lappend lines "Partition pins" "--------------" "" [describe $partition_pins] ""
lappend lines {*}[table {Pin Direction Layer "Edge (R0)" "Offset (R0)" "Edge (MX)" "Offset (MX)"} $partition_rows]
lappend lines "Top pins" "--------" "" "[llength $top_pins] signal pins, grouped by interface." ""
foreach {title patterns} $interfaces {
  if {![dict exists $grouped $title]} {
    fail "no top port of the interface $title"
  }
  set rows {}
  foreach pin [dict get $grouped $title] {
    lassign $pin name direction layer edge offset
    lappend rows [list "``$name``" $direction $layer $edge [um $offset]]
  }
  lappend lines $title [string repeat ~ [string length $title]] "" [describe [dict get $grouped $title]] ""
  lappend lines {*}[table {Pin Direction Layer Edge Offset} $rows]
}
lappend lines "Supply pins" "-----------" "" \
  "The supply pins are the straps of each level's grid. Positions are strap centres, in x for upright straps and in y\
for straps across." ""
set supply_rows {}
foreach {block level} [list $partition $partition_name $top [$top getName]] {
  foreach row [supply_pins $block] {
    lappend supply_rows [list "``$level``" "``[lindex $row 0]``" {*}[lrange $row 1 end]]
  }
}
lappend lines {*}[table {Level Net Layer Straps Direction "Width (um)" "First (um)" "Pitch (um)"} $supply_rows]

set stream [open $out_file.tmp w]
puts -nonewline $stream [join [lrange $lines 0 end-1] \n]
puts $stream ""
close $stream
file rename -force $out_file.tmp $out_file
puts "PIN PLAN PASS [llength $partition_pins] partition pins, [llength $top_pins] top pins in $out_file"
