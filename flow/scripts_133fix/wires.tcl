# Routed wires of one net as a graph, for the partition's ECO stage.
# A node is a point on one routing level ("LEVEL X Y", database units); an
# edge is a wire piece between two points on one level, or a via between two
# levels at one point. Patches (RECT) carry no connection and are left out.

# The wire of NET as a list of pieces {LEVEL X1 Y1 X2 Y2} and vias
# {VIA BOTTOM TOP X Y}, read with the wire decoder.
proc wire_pieces {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set pieces {}
  set level 0
  set previous {}
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 - 1 - 2 - 3 {
        # PATH, JUNCTION, SHORT, VWIRE: a new path on a layer
        set level [[$decoder getLayer] getRoutingLevel]
        set previous {}
      }
      4 - 5 {
        # POINT, POINT_EXT
        set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $previous] && $previous ne $point} {
          lappend pieces [list $level {*}$previous {*}$point]
        }
        set previous $point
      }
      6 - 7 {
        # VIA, TECH_VIA at the last point; the path goes on at the other level
        set via [expr {$op == 6 ? [[$decoder getVia] getTechVia] : [$decoder getTechVia]}]
        if {$via eq "NULL"} { error "wire of [$net getName]: a block via without a technology via" }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        if {![llength $previous]} { error "wire of [$net getName]: a via without a point" }
        lappend pieces [list VIA $bottom $top {*}$previous]
        set level [expr {$level == $bottom ? $top : $bottom}]
      }
      8 - 9 - 10 - 11 {
        # RECT, ITERM, BTERM, RULE
      }
      12 { break }
      default { error "wire of [$net getName]: unknown decoder step $op" }
    }
  }
  return $pieces
}

# The graph of PIECES, up to routing level MAX_LEVEL: a dict of node ->
# list of {neighbour length}. A point that lies inside another piece of its
# level joins that piece there.
proc wire_graph {pieces {max_level 99}} {
  set on_level {}
  foreach piece $pieces {
    if {[lindex $piece 0] eq "VIA"} {
      lassign $piece - bottom top x y
      if {$top > $max_level} continue
      dict set on_level $bottom "$x $y" 1
      dict set on_level $top "$x $y" 1
    } else {
      lassign $piece level x1 y1 x2 y2
      if {$level > $max_level} continue
      dict set on_level $level "$x1 $y1" 1
      dict set on_level $level "$x2 $y2" 1
    }
  }
  set graph {}
  foreach piece $pieces {
    if {[lindex $piece 0] eq "VIA"} {
      lassign $piece - bottom top x y
      if {$top > $max_level} continue
      dict lappend graph "$bottom $x $y" [list "$top $x $y" 0]
      dict lappend graph "$top $x $y" [list "$bottom $x $y" 0]
      continue
    }
    lassign $piece level x1 y1 x2 y2
    if {$level > $max_level} continue
    # Every point of this level on the piece, in order along it.
    set along {}
    foreach point [dict keys [dict get $on_level $level]] {
      lassign $point x y
      if {$x < min($x1, $x2) || $x > max($x1, $x2) || $y < min($y1, $y2) || $y > max($y1, $y2)} continue
      if {($x1 == $x2 && $x != $x1) || ($y1 == $y2 && $y != $y1)} continue
      lappend along [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
    }
    set along [lsort -integer -index 0 $along]
    for {set index 0} {$index + 1 < [llength $along]} {incr index} {
      lassign [lindex $along $index] d1 ax ay
      lassign [lindex $along [expr {$index + 1}]] d2 bx by
      dict lappend graph "$level $ax $ay" [list "$level $bx $by" [expr {$d2 - $d1}]]
      dict lappend graph "$level $bx $by" [list "$level $ax $ay" [expr {$d2 - $d1}]]
    }
  }
  return $graph
}

# The nodes of GRAPH inside BOX (a dbBox or dbRect) on routing level LEVEL, or
# on any level when LEVEL is empty.
proc nodes_in {graph box {level {}}} {
  set found {}
  foreach node [dict keys $graph] {
    lassign $node node_level x y
    if {$level ne "" && $node_level != $level} continue
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { lappend found $node }
  }
  return $found
}

# The nodes where an ITerm's pin meets the wire: nodes inside the pin's
# bounding box on the levels of its shapes (Metal1 for the kit's cells).
proc iterm_nodes {graph iterm} {
  set levels {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { dict set levels [$layer getRoutingLevel] 1 }
    }
  }
  set found {}
  foreach level [dict keys $levels] {
    lappend found {*}[nodes_in $graph [$iterm getBBox] $level]
  }
  return [lsort -unique $found]
}

# The nodes where a BTerm's pin meets the wire.
proc bterm_nodes {graph bterm} {
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend found {*}[nodes_in $graph $box [[$box getTechLayer] getRoutingLevel]]
    }
  }
  return [lsort -unique $found]
}

# Every node that GRAPH joins to one of FROM.
proc reached {graph from} {
  set seen {}
  set queue $from
  foreach node $from { dict set seen $node 1 }
  while {[llength $queue]} {
    set queue [lassign $queue node]
    if {![dict exists $graph $node]} continue
    foreach edge [dict get $graph $node] {
      set next [lindex $edge 0]
      if {[dict exists $seen $next]} continue
      dict set seen $next 1
      lappend queue $next
    }
  }
  return [dict keys $seen]
}

# The path of GRAPH from one of FROM to one of TO, as a list of nodes, by
# Dijkstra on wire length; empty when they are not joined.
proc wire_path {graph from to} {
  set distance {}
  set parent {}
  set open {}
  foreach node $from {
    dict set distance $node 0
    dict set open $node 0
  }
  set goal {}
  foreach node $to { dict set goal $node 1 }
  while {[dict size $open]} {
    set best {}
    dict for {node d} $open {
      if {$best eq "" || $d < $best_d} {
        set best $node
        set best_d $d
      }
    }
    dict unset open $best
    if {[dict exists $goal $best]} {
      set path [list $best]
      while {[dict exists $parent $best]} {
        set best [dict get $parent $best]
        set path [linsert $path 0 $best]
      }
      return $path
    }
    if {![dict exists $graph $best]} continue
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      set d [expr {$best_d + $length}]
      if {[dict exists $distance $next] && [dict get $distance $next] <= $d} continue
      dict set distance $next $d
      dict set parent $next $best
      dict set open $next $d
    }
  }
  return {}
}

# The point at fraction T of PATH's length, as {X Y}.
proc path_point {path t} {
  set total 0
  for {set index 0} {$index + 1 < [llength $path]} {incr index} {
    lassign [lindex $path $index] - x1 y1
    lassign [lindex $path [expr {$index + 1}]] - x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set want [expr {$t * $total}]
  set walked 0
  for {set index 0} {$index + 1 < [llength $path]} {incr index} {
    lassign [lindex $path $index] - x1 y1
    lassign [lindex $path [expr {$index + 1}]] - x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$length > 0 && $walked + $length >= $want} {
      set f [expr {double($want - $walked) / $length}]
      return [list [expr {round($x1 + $f * ($x2 - $x1))}] [expr {round($y1 + $f * ($y2 - $y1))}]]
    }
    set walked [expr {$walked + $length}]
  }
  lassign [lindex $path end] - x y
  return [list $x $y]
}

# The length of PATH in database units.
proc path_length {path} {
  set total 0
  for {set index 0} {$index + 1 < [llength $path]} {incr index} {
    lassign [lindex $path $index] - x1 y1
    lassign [lindex $path [expr {$index + 1}]] - x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $total
}
