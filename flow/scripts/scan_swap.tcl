# ==============================================================================
# scan_swap.tcl : replace flops by scan flops
# ==============================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same threshold flavour. SDFH has only
# QN, like DFFHQN, so the data pins carry over unchanged. SI stays open
# until the chains are stitched after the first global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 910 "no net scan_en in the netlist"
}

set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if { ![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$old_master getName] -> size flavour] } {
    continue
  }
  set new_master [$db findMaster "SDFHx${size}_ASAP7_75t_${flavour}"]
  if { $new_master == "NULL" } {
    utl::error FLW 911 "no scan flop for [$old_master getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if { $status ne "NONE" } {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFF* $master_name] } {
    puts "scan swap: [$inst getName] ($master_name) has no scan twin"
    incr left
  }
}
puts "scan swap: $swapped flops replaced, $left left without scan"

# The swap made new instances, so constraints that named pins of the old
# flops (synchronizer exceptions among them) are read again.
read_sdc $::env(FLOW_SDC_FILE)
source $::env(FLOW_SCRIPTS)/derate.tcl
