# ============================================================================
# vt_balance.tcl
# SLVT cells with slack to spare moved to LVT
# ============================================================================

# Synthesis maps for delay and takes SLVT wherever it is fastest, above the
# specification's 35% of cells. Before placement, the SLVT cells with the
# most slack take the LVT cell of the same function and footprint, in
# rounds, until SLVT is at most 30% of the cells. A cell keeps SLVT if its
# slack is under 150 ps, which the wires of placement will take.
set slvt_target 0.30
set slack_floor 150.0

while {1} {
  set cells 0
  set slvt {}
  foreach cell [get_cells *] {
    set reference [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $reference -> flavour] || [string match TAPCELL* $reference]} {
      continue
    }
    incr cells
    if {$flavour ne "SL"} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if {$pin_slack ne "" && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    lappend slvt [list $slack $cell $reference]
  }

  set excess [expr {[llength $slvt] - int($slvt_target * $cells)}]
  puts [format "vt_balance: SLVT %d of %d cells (%.1f%%)" [llength $slvt] $cells \
    [expr {100.0 * [llength $slvt] / $cells}]]
  if {$excess <= 0} break

  set swapped 0
  foreach entry [lsort -real -decreasing -index 0 $slvt] {
    lassign $entry slack cell reference
    if {$slack < $slack_floor || $swapped >= min($excess, 1500)} break
    replace_cell $cell [get_lib_cells */[regsub {_SL$} $reference _L]]
    incr swapped
  }
  if {!$swapped} {
    puts "vt_balance: no SLVT cell left with $slack_floor ps to spare"
    break
  }
}
puts [format "vt_balance: worst slack before placement %.1f ps" [worst_slack -max]]
