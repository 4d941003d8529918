# ============================================================================
# layout_cells.tcl
# Die, macro and cell boxes of a database, for pictures
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc box_um {box} {
  global dbu
  set corners {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend corners [format %.3f [expr {$value / double($dbu)}]]
  }
  return $corners
}

set table [open $::env(PICTURE_CELLS) w]
puts $table "die [$block getName] [box_um [$block getDieArea]]"

# Fillers and tap cells are left out, so the picture shows placed logic.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $table "$kind [$inst getName] [$master getName] [box_um [$inst getBBox]]"
}
close $table
