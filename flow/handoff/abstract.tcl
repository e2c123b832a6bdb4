source flow/setup.tcl
source flow/clt_top/bumps.tcl
read_db $build_dir/6_final.odb
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ABSTRACT
# Every layer that the block uses is blocked over the whole die. The supply
# pins that come with it are replaced by the bump sites below.
write_abstract_lef -bloat_occupied_layers $work_dir/abstract_raw.lef

# BUMP SITES
# Each M9 strap of the bump's net whose centre line lies under its pad, cut
# to the pad, as the flow's feed points take them.
set sites [open $work_dir/supply_sites.tsv w]
foreach bump $bumps {
  lassign $bump net_name bump_x bump_y
  set pad_x0 [expr {round(($bump_x - $bump_pad / 2) * $dbu)}]
  set pad_x1 [expr {round(($bump_x + $bump_pad / 2) * $dbu)}]
  set pad_y0 [expr {round(($bump_y - $bump_pad / 2) * $dbu)}]
  set pad_y1 [expr {round(($bump_y + $bump_pad / 2) * $dbu)}]
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      if {$centre < $pad_x0 || $centre > $pad_x1} {
        continue
      }
      set x0 [expr {max([$sbox xMin], $pad_x0)}]
      set x1 [expr {min([$sbox xMax], $pad_x1)}]
      set y0 [expr {max([$sbox yMin], $pad_y0)}]
      set y1 [expr {min([$sbox yMax], $pad_y1)}]
      if {$y1 <= $y0} {
        continue
      }
      puts $sites [join [list $net_name $bump_x $bump_y M9 \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] "\t"]
      incr found
    }
  }
  if {$found == 0} {
    fail "no $net_name strap lies under the bump at $bump_x $bump_y"
  }
}
close $sites

# MONITOR KEEP-OUT
set monitor [$block findInst $monitor_instance]
if {$monitor eq "NULL"} {
  fail "no instance $monitor_instance"
}
set box [$monitor getBBox]
set keepout [open $work_dir/keepout.tsv w]
puts $keepout [join [list $monitor_instance $monitor_halo \
  [expr {double([$box xMin]) / $dbu - $monitor_halo}] [expr {double([$box yMin]) / $dbu - $monitor_halo}] \
  [expr {double([$box xMax]) / $dbu + $monitor_halo}] [expr {double([$box yMax]) / $dbu + $monitor_halo}] \
  [join $monitor_blocked_layers " "] [$monitor getOrient]] "\t"]
close $keepout
