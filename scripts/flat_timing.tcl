# ============================================================================
# flat_timing.tcl
# Flat setup and hold of the top with its lanes
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(FLAT_CORNER)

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

# The SRAM views are typical only and serve every corner.
foreach macro_lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $macro_lib
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

# The block netlists define the partitions, so the top links them as
# hierarchy and not as Liberty cells.
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# A block's net that leaves by a port joins the network of the top's net, so
# the top is read first: reading it again later would drop the block's part.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    read_spef -path $instance $spef
  }
}
read_parasitics

# ============================================================================
# Constraints
# ============================================================================

# The SDC takes its port budgets from the propagated tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# A load set after the parasitics is timed wrongly until they are read again.
read_parasitics

# ============================================================================
# Reports
# ============================================================================

report_parasitic_annotation -report_unannotated > annotation.rpt

# A driver whose net has no load carries no parasitics and is not counted.
proc load_count {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    set term [$pin term]
    if {$term eq "NULL"} {
      return 0
    }
    set net [$term net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    incr loads [[$pins next] is_load]
  }
  $pins finish
  return $loads
}

# The report lists the unannotated drivers, then the partly annotated ones,
# each with its missing loads indented once more.
set stream [open annotation.rpt]
set lines [split [read $stream] "\n"]
close $stream
set listing [open unannotated.rpt w]
set unannotated 0
set section ""
foreach line $lines {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {![regexp {^ (\S.*)$} $line -> name]} continue
  if {$section eq "partially unannotated"} {
    puts $listing "partly $name"
    incr unannotated
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [load_count $pin] > 0} {
    puts $listing $name
    incr unannotated
  }
}
close $listing

check_setup -verbose > check_setup.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > hold_endpoints.rpt
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1 > setup_path.rpt
report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1 > hold_path.rpt

puts "FLAT setup_ps [format %.2f [worst_slack -max]]"
puts "FLAT hold_ps [format %.2f [worst_slack -min]]"
puts "FLAT setup_tns_ps [format %.2f [total_negative_slack -max]]"
puts "FLAT hold_tns_ps [format %.2f [total_negative_slack -min]]"
puts "FLAT unannotated $unannotated"
