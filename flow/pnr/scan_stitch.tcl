# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

# The scan flops are split into one band of rows for each chain, counted from
# the south. Each chain runs east through the north half of its band and back
# west through the south half, so it starts and ends near the west edge that
# holds the scan pins. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

proc qn_net {block flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set south [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set north [lsort -integer -index 1 [lrange $band $half end]]

  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry [concat $north $south] {
    set flop [lindex $entry 0]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $link
    set link [qn_net $block $flop]
  }

  # The RTL ties scan_out low through a buffer, whose input now takes the
  # chain's last QN.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore] ||
      [[$driver getInst] findITerm A] eq "NULL"} {
    error "scan_stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $link
  puts "scan_stitch: chain $chain holds [llength $band] flops"
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# The scan inputs drove nothing when the ports were buffered.
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name scan_in_buffer_$chain
}
