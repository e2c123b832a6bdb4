source flow/setup.tcl
read_db $build_dir/5_1_global_route.odb

# The routed grid without its M9 joints west of the front, for the grid
# check's own test.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set front_x0 [[[$block findInst $front_instance] getBBox] xMin]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" && [$sbox xMax] <= $front_x0} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
if {$removed != 2} {
  fail "found $removed M9 joints west of the front, not two"
}
write_db $build_dir/grid_fault.odb
