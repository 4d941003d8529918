# ============================================================================
# scan_swap.tcl
# Every flop replaced by its mux-D scan twin
# ============================================================================

# scan_replace does not work on this kit, so each DFFHQN or DFFLQN is rebuilt
# as the SDFH or SDFL of the same drive and flavour under the same name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "scan_swap: $master_name ([$inst getName]) has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]

  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if {$module ne "NULL"} {
    $module addInst $scan_flop
  }
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, SI takes the flop's own QN, which loads
  # QN as a chain link will and leaves no input floating.
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  incr swapped
}
puts "scan_swap: $swapped flops replaced by scan flops"
