# ============================================================================
# idle_power.tcl
# Power of a flat netlist from a simulated activity
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(POWER_CORNER)

# ============================================================================
# Views
# ============================================================================

foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro_lib $::env(POWER_MACRO_LIBS) {
  read_liberty $macro_lib
}

# ============================================================================
# Netlists, parasitics and constraints
# ============================================================================

foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# A block's net that leaves by a port joins the network of the top's net, so
# the top is read first: reading it again later would drop the block's part.
proc read_parasitics {} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach {instance spef} $::env(POWER_BLOCK_SPEFS) {
    read_spef -path $instance $spef
  }
}
read_parasitics

# Before the tree is built the clock nets are unbuffered, and their slews
# would swamp the flops' internal power, so a placed netlist is taken with
# ideal clocks at the given transition.
if {$::env(POWER_CLOCK_SLEW) eq ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$::env(POWER_CLOCK_SLEW) ne ""} {
  set_clock_transition $::env(POWER_CLOCK_SLEW) [all_clocks]
}
read_parasitics

# ============================================================================
# Activity and power
# ============================================================================

# The activity file from a SAIF sets each leaf pin by name, in transitions a
# second.
set annotated 0
proc activity {name density duty} {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [$pin liberty_port] ne "NULL"} {
    sta::set_power_pin_activity $pin $density $duty
    incr ::annotated
  }
}

if {$::env(POWER_FORMAT) eq "vcd"} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
} else {
  source $::env(POWER_ACTIVITY)
  puts "Annotated $annotated pin activities."
}

# Signal pins whose activity came from the simulation, or from a clock that
# it ran
set pins 0
set simulated 0
foreach instance [sta::network_leaf_instances] {
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[$pin liberty_port] eq "NULL" || [get_property $pin direction] ni {input output}} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] in {vcd user clock}} {
      incr simulated
    }
  }
  $iterator finish
}
puts "POWER pins $pins simulated $simulated"

report_power -digits 6 > power.rpt
