source flow/setup.tcl
read_stage 2_3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc grouped_instances {} {
  set count 0
  foreach group [[ord::get_db_block] getGroups] {
    incr count [llength [$group getInsts]]
  }
  return $count
}
set grouped_before [grouped_instances]

# SWAP
# Each flop is replaced by its scan twin under the same name. SI stays open
# until the chains are stitched after global placement. The twin joins the
# flop's group, so that a flop held in a region stays there.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_twin_pattern [$master getName] -> edge size vt]} {
    continue
  }
  set twin [$db findMaster [format $scan_twin_format $edge $size $vt]]
  if {$twin eq "NULL"} {
    fail "no scan twin for [$master getName]"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
global_connect

# CHECK
# A sequential cell that is still not a scan flop would break a chain.
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
    lappend left "[$inst getName] ($name)"
  }
}
if {[llength $left] > 0} {
  fail "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
set grouped_after [grouped_instances]
if {$grouped_after != $grouped_before} {
  fail "$grouped_before instances in groups before the swap, $grouped_after after"
}
puts "Scan swap: $swapped flops, $grouped_after instances in groups"

write_stage 2_4_scan_swap
