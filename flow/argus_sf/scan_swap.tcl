# ============================================================================
# scan_swap.tcl
# Plain flops replaced by ASAP7 scan flops
# ============================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

# DFFHQNx<n> becomes SDFHx<n> of the same Vt. Both have only QN, so the data
# polarity is unchanged. The reset synchronisers' DFFASRHQN flops stay plain.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en

  # Each flop feeds its own scan input until the chains are stitched by
  # location after global placement.
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

puts "scan flops: $swapped"
