# ============================================================================
# core_scan_stitch.tcl
# Top scan chains by clock domain and location
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]

set core_chains {16 17 18 19}
set ring_chains {20}
set lane_chains 16
set strip_height 2.16

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "core_scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc port_y {block name} {
  lassign [[$block findBTerm $name] getFirstPinLocation] placed x y
  return $y
}

# ============================================================================
# Lane chains
# ============================================================================

# Chains 0 to 15 are wired in the RTL from the top pins to the lanes' scan
# pins. Each must reach a lane, through its port buffer at most.
proc lane_scan_pin {block chain} {
  set nets [list [port_net $block "scan_in\[$chain\]"]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "spmv_lane"} {
        return $iterm
      } elseif {[[$inst getMaster] isCore] && [$inst findITerm Y] ne "NULL" && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
}

for {set chain 0} {$chain < $lane_chains} {incr chain} {
  if {[lane_scan_pin $block $chain] eq ""} {
    error "core_scan_stitch: scan_in\[$chain\] reaches no lane"
  }
}

# The next scan input or scan_out port after a net, through buffers and
# inverters.
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] != 1} {
    error "core_scan_stitch: a lane chain [expr {[llength $found] ? "branches" : "breaks"}] at [$net getName]"
  }
  return [lindex $found 0]
}

# The lane's own chains, traced in its routed database
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(SPMV_LANE_SCAN_DB)
set lane_block [[$lane_db getChip] getBlock]
set lane_lengths {}
for {set chain 0} {[$lane_block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$lane_block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [next_on_chain $net] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "core_scan_stitch: lane chain $chain ends at $object"
      }
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lane_lengths $length
}
odb::dbDatabase_destroy $lane_db
puts "core_scan_stitch: lane chains hold [join $lane_lengths {, }] flops"

# ============================================================================
# Scan enable
# ============================================================================

# scan_en reaches every scan enable and clock gate test enable through
# buffers alone, never through a register or gate.
set enables 0
set nets [list [port_net $block scan_en]]
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {([string match SDF* $master] || [string match ICG* $master]) && $pin eq "SE"} {
      incr enables
    } elseif {$master ne "spmv_lane" || $pin ne "scan_en"} {
      error "core_scan_stitch: scan_en reaches $master [$inst getName]/$pin"
    }
  }
}
set expected 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    incr expected
  }
}
if {$enables != $expected} {
  error "core_scan_stitch: scan_en reaches $enables of $expected scan and test enables"
}

# ============================================================================
# Flops by clock domain
# ============================================================================

# Each scan flop belongs to the clock port that its clock pin traces back
# to, through buffers, inverters and clock gates.
proc clock_sinks {root {through_gates 1}} {
  set sinks {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match ICG* $master] && $pin eq "CLK"} {
        if {$through_gates} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && $pin eq "CLK"} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

set core_flops [clock_sinks [port_net $block clk]]
set ring_flops [clock_sinks [port_net $block ring_clk]]
set ungated_flops [clock_sinks [port_net $block clk] 0]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_flops} {
  error "core_scan_stitch: [llength $core_flops] core and [llength $ring_flops] ring flops\
    of $scan_flops scan flops"
}

# ============================================================================
# Chain order
# ============================================================================

# A chain leaves its pins' channel along the west half of its band and comes
# back along the east half, in strips of eight rows counted from the band
# edge nearest the pins. Each strip is run in the opposite direction to the
# one before, so every link but the turn at the far edge is short.
proc strip_order {flops entry_y strip} {
  set ys [lmap flop $flops {lindex $flop 2}]
  set low  [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set from_high [expr {abs($entry_y - $high) < abs($entry_y - $low)}]

  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set outward {}
  set inward {}
  foreach flop $by_x {
    lassign $flop inst x y
    set distance [expr {$from_high ? $high - $y : $y - $low}]
    set index [expr {int($distance / $strip)}]
    set odd [expr {$index % 2}]
    if {[llength $outward] < $half} {
      lappend outward [list $inst $index [expr {$odd ? -$x : $x}]]
    } else {
      lappend inward [list $inst $index [expr {$odd ? $x : -$x}]]
    }
  }
  set outward [lsort -integer -index 1 [lsort -integer -index 2 $outward]]
  set inward  [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $inward]]
  return [lmap entry [concat $outward $inward] {lindex $entry 0}]
}

# The first stage of a bit_sync or reset_sync may sit inside a chain, but
# scan_out must never show a value captured from an asynchronous input, so
# the last other flop is moved to the end.
proc last_not_first_stage {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![string match */first_stage* [$inst getName]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  error "core_scan_stitch: a chain holds only synchronizer first stages"
}

# The first flop of a chain captures from a scan_in pin, so it is a port
# register for the clock check and must sit near the mean of the tree. A
# flop behind a clock gate arrives up to 50 ps late, so the first ungated
# flop of the order is moved to the front.
proc ungated_first {order} {
  global ungated_flops
  foreach flop $order {
    if {$flop in $ungated_flops} {
      set index [lsearch -exact $order $flop]
      return [concat [list $flop] [lreplace $order $index $index]]
    }
  }
  error "core_scan_stitch: no ungated flop for a chain starting at [[lindex $order 0] getName]"
}

proc located {insts} {
  lmap inst $insts {
    lassign [$inst getLocation] x y
    list $inst $x $y
  }
}

# ============================================================================
# Stitching
# ============================================================================

proc qn_net {block flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $qn connect $net
  }
  return $net
}

# The RTL ties the top's own scan_out pins low through a buffer, whose input
# takes the chain's last QN. SDFH has only QN, so every link inverts.
proc stitch {block chain order} {
  set link [port_net $block "scan_in\[$chain\]"]
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $link
    set link [qn_net $block $flop]
  }

  set driver [[port_net $block "scan_out\[$chain\]"] getFirstOutput]
  if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore] ||
      [[$driver getInst] findITerm A] eq "NULL"} {
    error "core_scan_stitch: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [[$driver getInst] findITerm A]
  $buffer_input disconnect
  $buffer_input connect $link
  puts [format "core_scan_stitch: chain %d holds %d flops, last %s" \
    $chain [llength $order] [[lindex $order end] getName]]
}

proc stitch_ahead_of_lane {block chain lane_pin order} {
  set link [$lane_pin getNet]
  $lane_pin disconnect
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $link
    set link [qn_net $block $flop]
  }
  $lane_pin connect $link
  puts [format "core_scan_stitch: chain %d runs through %d top flops into %s" \
    $chain [llength $order] [[$lane_pin getInst] getName]]
}

# Every core chain holds the same number of flops, since the longest sets
# the shift time. A lane chain first runs through top flops and then into
# its lane, because its scan_out leaves the lane's west edge beside its pin
# and a chain that came back from the band there would miss the port
# budget. The core flops are cut into one band of rows for each lane,
# counted from the north, so a band lies east of its lane. The westmost
# flops of a band go to its lane's chains, and the rest to one of the top's
# own chains, whose pins are taken from north to south.
set core_chain_count [expr {$lane_chains + [llength $core_chains]}]
set lane_total [tcl::mathop::+ {*}$lane_lengths]
set lane_count [expr {$lane_chains / [llength $lane_lengths]}]
set chain_flops [expr {int(ceil(([llength $core_flops] + $lane_count * $lane_total) / double($core_chain_count)))}]
puts "core_scan_stitch: $chain_flops flops a core chain"

set core_by_y [lsort -integer -decreasing -index 2 [located $core_flops]]
set chains_by_pin {}
foreach chain $core_chains {
  lappend chains_by_pin [list $chain [port_y $block "scan_in\[$chain\]"]]
}
set chains_by_pin [lmap entry [lsort -integer -decreasing -index 1 $chains_by_pin] {lindex $entry 0}]

set lanes_by_y {}
set lane_chains_of [dict create]
for {set chain 0} {$chain < $lane_chains} {incr chain} {
  set lane [[lane_scan_pin $block $chain] getInst]
  dict lappend lane_chains_of $lane $chain
  if {$lane ni [lmap entry $lanes_by_y {lindex $entry 0}]} {
    lappend lanes_by_y [list $lane [lindex [$lane getLocation] 1]]
  }
}
set lanes_by_y [lmap entry [lsort -integer -decreasing -index 1 $lanes_by_y] {lindex $entry 0}]
if {[llength $lanes_by_y] != [llength $chains_by_pin]} {
  error "core_scan_stitch: [llength $lanes_by_y] lanes for [llength $chains_by_pin] top chains"
}

# A lane chain's pins face its lane, and its wires reach the band through
# the channel between lanes nearest to them, so its order starts there.
set channels {}
set boxes [lsort -integer -index 0 [lmap lane $lanes_by_y {list [[$lane getBBox] yMin] [[$lane getBBox] yMax]}]]
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  lappend channels [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
}
proc channel_y {y} {
  global channels
  set nearest [lindex $channels 0]
  foreach channel $channels {
    if {abs($channel - $y) < abs($nearest - $y)} {
      set nearest $channel
    }
  }
  return $nearest
}

set per_band [expr {int(ceil([llength $core_by_y] / double([llength $lanes_by_y])))}]
set strip [expr {round($strip_height * $dbu)}]
set index 0
foreach lane $lanes_by_y top_chain $chains_by_pin {
  set band [lrange $core_by_y [expr {$index * $per_band}] [expr {($index + 1) * $per_band - 1}]]
  incr index

  # Lane chains, their pins from north to south
  set lane_pins {}
  foreach chain [dict get $lane_chains_of $lane] {
    set pin [lane_scan_pin $block $chain]
    set lane_index [regexp -inline {\d+} [[$pin getMTerm] getName]]
    lappend lane_pins [list $chain $pin [lindex $lane_lengths $lane_index] [port_y $block "scan_in\[$chain\]"]]
  }
  set lane_pins [lsort -integer -decreasing -index 3 $lane_pins]
  set tails [tcl::mathop::+ {*}[lmap entry $lane_pins {expr {$chain_flops - [lindex $entry 2]}}]]
  if {$tails < 0 || $tails >= [llength $band]} {
    error "core_scan_stitch: $tails top flops for the chains of [$lane getName] in a band of [llength $band]"
  }
  set by_x [lsort -integer -index 1 $band]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$tails - 1}]]]
  set taken 0
  foreach entry $lane_pins {
    lassign $entry chain pin length entry_y
    set count [expr {$chain_flops - $length}]
    set group [lrange $west $taken [expr {$taken + $count - 1}]]
    incr taken $count
    set order [strip_order $group [channel_y $entry_y] $strip]
    stitch_ahead_of_lane $block $chain $pin [last_not_first_stage [ungated_first $order]]
  }

  # The top's own chain
  set rest [lrange $by_x $tails end]
  set entry_y [port_y $block "scan_in\[$top_chain\]"]
  stitch $block $top_chain [last_not_first_stage [ungated_first [strip_order $rest $entry_y $strip]]]
}

# The ring domain has one chain.
set chain [lindex $ring_chains 0]
set entry_y [port_y $block "scan_in\[$chain\]"]
set order [strip_order [located $ring_flops] $entry_y [expr {round($strip_height * $dbu)}]]
stitch $block $chain [last_not_first_stage $order]

# ============================================================================
# Clean-up and port buffers
# ============================================================================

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

# The top's scan inputs drove nothing when the ports were buffered.
foreach chain [concat $core_chains $ring_chains] {
  set net [port_net $block "scan_in\[$chain\]"]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -buffer_name scan_in_buffer_$chain
}
