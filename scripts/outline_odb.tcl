# OUTLINE_DEF=grade133/cygnus_ppm_11_outline.def OUTLINE_LEFS="..." OUTLINE_DB=build/grade133/cygnus_ppm_11_outline.odb \
#   openroad -no_init -exit scripts/outline_odb.tcl
# Reads an outline DEF of scripts/outline_def.tcl into a database. A DEF has
# no core area, so the core is taken from the DEF's own "# core" line.
foreach name {OUTLINE_DEF OUTLINE_LEFS OUTLINE_DB} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_def $::env(OUTLINE_DEF)
set block [ord::get_db_block]

set stream [open $::env(OUTLINE_DEF)]
set core {}
while {[gets $stream line] >= 0} {
  if {[regexp {^# core ([0-9-]+) ([0-9-]+) ([0-9-]+) ([0-9-]+)$} $line -> x0 y0 x1 y1]} {
    set core [list $x0 $y0 $x1 $y1]
    break
  }
}
close $stream
if {![llength $core]} { error "$::env(OUTLINE_DEF) has no core line" }
set rect [odb::Rect]
$rect init {*}$core
$block setCoreArea $rect
set check [$block getCoreArea]
if {[list [$check xMin] [$check yMin] [$check xMax] [$check yMax]] ne $core} { error "core area was not set" }

write_db $::env(OUTLINE_DB)
puts "Outline database: [llength [$block getBTerms]] pins, [llength [$block getInsts]] macros, core $core, in $::env(OUTLINE_DB)"
