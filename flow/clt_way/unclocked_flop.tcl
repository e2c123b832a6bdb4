source flow/setup.tcl
read_db $build_dir/3_4_detail_place.odb

# The placed way with one function scan flop cut off its clock, for the
# check's own test. Spare flops pass unclocked, so the flop must not be one.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
if {[llength $flops] == 0} {
  fail "found no clocked function scan flop"
}

set flop [lindex [lsort $flops] 0]
set clock_pin [[$block findInst $flop] findITerm CLK]
set clock_net [[$clock_pin getNet] getName]
$clock_pin disconnect
puts "Function scan flops: [llength $flops]"
puts "Clock pin disconnected: $flop/CLK (from $clock_net)"
write_db $build_dir/unclocked_flop.odb
