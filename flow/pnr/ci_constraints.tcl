# ============================================================================
# ci_constraints.tcl
# One mode's constraints held to match and cover
# ============================================================================

set build  $::env(SPMV_BUILD)
set design $::env(SPMV_DESIGN)
set mode   $::env(SPMV_MODE)
source $::env(SPMV_FLOW)/pnr/libraries.tcl
read_db $build/3_pdn.odb

# OpenSTA only warns when a name in the SDC matches nothing. Here every such
# warning stops the run.
rename ::sta::sta_warn ::sta::sta_warn_quietly
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "ci: a constraint of $::env(SPMV_MODE) mode matches nothing (STA-$id $message)"
  }
  ::sta::sta_warn_quietly $id $message
}
read_sdc $::env(SPMV_FLOW)/sdc/$design.$mode.sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# shift mode's case analysis leaves every gated register unclocked here.
# Sign-off times that case itself, so this check frees scan_en.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Every endpoint must be clocked and constrained.
file mkdir $build/ci
check_setup -verbose -unconstrained_endpoints -no_clock > $build/ci/$mode.setup.rpt
set channel [open $build/ci/$mode.setup.rpt]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  puts $text
  error "ci: $mode mode leaves endpoints unclocked or unconstrained"
}
puts "ci: $mode constraints match and cover every endpoint"
