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
# pins and are left as they are. Each must still reach a lane, through its
# port buffer at most.
for {set chain 0} {$chain < $lane_chains} {incr chain} {
  set reached 0
  set nets [list [port_net $block "scan_in\[$chain\]"]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "spmv_lane"} {
        set reached 1
      } elseif {[[$inst getMaster] isCore] && [$inst findITerm Y] ne "NULL" && [$iterm isInputSignal]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {!$reached} {
    error "core_scan_stitch: scan_in\[$chain\] reaches no lane"
  }
}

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
proc clock_sinks {root} {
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
        lappend nets [[$inst findITerm GCLK] getNet]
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
# such a flop is moved back from the end.
proc last_not_first_stage {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match */first_stage* [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
  }
  if {[string match */first_stage* [[lindex $order end] getName]]} {
    error "core_scan_stitch: a chain ends on [[lindex $order end] getName]"
  }
  return $order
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

# Core flops are cut into one band of rows for each core chain, counted
# from the north. Chains take the bands in the order of their scan_in pins
# from north to south, so each band lies beside its pins' channel.
set core_by_y [lsort -integer -decreasing -index 2 [located $core_flops]]
set chains_by_pin {}
foreach chain $core_chains {
  lappend chains_by_pin [list $chain [port_y $block "scan_in\[$chain\]"]]
}
set chains_by_pin [lmap entry [lsort -integer -decreasing -index 1 $chains_by_pin] {lindex $entry 0}]
set per_chain [expr {int(ceil([llength $core_by_y] / double([llength $core_chains])))}]

set index 0
foreach chain $chains_by_pin {
  set band [lrange $core_by_y [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set entry_y [port_y $block "scan_in\[$chain\]"]
  set order [strip_order $band $entry_y [expr {round($strip_height * $dbu)}]]
  stitch $block $chain [last_not_first_stage $order]
  incr index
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
