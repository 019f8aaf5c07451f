# STACK_DB=DB openroad -no_init -exit scripts/count_rail_stacks.tcl
# Via stacks from Metal1 to TopMetal1 on every Metal1 rail within 15 um of a
# descriptor SRAM, counted along the SRAM. Exits 1 if a rail has none and 2 if
# the database can't be read or holds no SRAM or rail.

set master_name [expr {[info exists ::env(STACK_MASTER)] ? $::env(STACK_MASTER) : "RM_IHPSG13_1P_512x64_c2_bm_bist"}]
set reach 15.0
set stack_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc um {value} { return [ord::dbu_to_microns $value] }

proc via_bottom {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} { set via [$sbox getBlockVia] }
  return [[$via getBottomLayer] getName]
}

if {[catch {
  read_db $::env(STACK_DB)
  set block [ord::get_db_block]

  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend srams $inst }
  }
  if {![llength $srams]} { error "no instance of $master_name" }

  # GRID SHAPES
  # Vias by net and bottom layer, binned by 10 um of x. Rails by net and y.
  set bin 10000
  set vias {}
  set rails {}
  set metal4 {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set bottom [via_bottom $sbox]
          set key [list $name $bottom [expr {(([$sbox xMin] + [$sbox xMax]) / 2) / $bin}]]
          dict lappend vias $key [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer eq "Metal4"} { lappend metal4 [list $name $sbox] }
        if {$layer ne "Metal1" || [$sbox getWireShapeType] ne "FOLLOWPIN"} continue
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        dict lappend rails [list $name $y] [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  if {![dict size $rails]} { error "no Metal1 followpin rails" }

  # A full stack at a point: one via of the net on each layer pair from
  # Metal1 up to TopMetal1 covers it.
  proc covered {net bottom x y} {
    global vias bin
    foreach offset {0 -1 1} {
      set key [list $net $bottom [expr {$x / $bin + $offset}]]
      if {![dict exists $vias $key]} continue
      foreach box [dict get $vias $key] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
      }
    }
    return 0
  }

  # RAILS BESIDE EACH SRAM
  set unfed 0
  set counted 0
  foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set box [$sram getBBox]
    puts [format "%s at (%.2f %.2f) (%.2f %.2f)" [$sram getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach key [lsort -index 1 -integer [dict keys $rails]] {
      lassign $key net y
      set gap [expr {max([$box yMin] - $y, $y - [$box yMax])}]
      if {$gap < 0 || [um $gap] > $reach} continue
      set along 0
      foreach span [dict get $rails $key] {
        lassign $span x0 x1
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} { set along 1 }
      }
      if {!$along} continue
      incr counted
      set stacks 0
      set positions {}
      foreach box1 [concat {*}[lmap bucket [dict keys $vias [list $net Metal1 *]] {dict get $vias $bucket}]] {
        lassign $box1 x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        if {$y < $y0 || $y > $y1 || $x < [$box xMin] || $x > [$box xMax]} continue
        set full 1
        foreach layer [lrange $stack_layers 1 end] {
          if {![covered $net $layer $x $y]} { set full 0; break }
        }
        if {$full} {
          incr stacks
          lappend positions [um $x]
        }
      }
      set side [expr {$y < [$box yMin] ? "below" : "above"}]
      set verdict [expr {$stacks ? "PASS" : "FAIL"}]
      if {!$stacks} { incr unfed }
      set extent [expr {$stacks ? [format "(x %.2f to %.2f um)" [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]] : ""}]
      puts [format "%s  %s rail at y %.2f um, %.2f um %s the SRAM: %d stacks %s" $verdict $net [um $y] [um $gap] $side $stacks $extent]
    }
  }
  if {!$counted} { error "no rail within $reach um of an SRAM" }

  # METAL4 GRID WIRES
  set kinds {}
  foreach entry $metal4 {
    lassign $entry net sbox
    dict incr kinds "$net [$sbox getWireShapeType] [format %.2fx%.2f [um [$sbox getDX]] [um [$sbox getDY]]]"
  }
  puts "Metal4 supply wires: [llength $metal4] [expr {[llength $metal4] ? $kinds : {}}]"
} message]} {
  puts "FAIL  unreadable: $message"
  exit 2
}

puts "$counted rails, $unfed without a stack"
exit [expr {$unfed ? 1 : 0}]
