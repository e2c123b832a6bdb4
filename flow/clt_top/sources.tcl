source flow/setup.tcl
source flow/clt_top/bumps.tcl
read_stage 2_3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FEED POINTS
# A bump feeds every M9 strap of its net that runs under its pad, at the
# pad's centre line and a quarter pad above and below it.
foreach net_name {VDD VSS VDDA} {
  set points($net_name) {}
}
foreach bump $bumps {
  lassign $bump net_name bump_x bump_y
  set pad_x0 [expr {($bump_x - $bump_pad / 2) * $dbu}]
  set pad_x1 [expr {($bump_x + $bump_pad / 2) * $dbu}]
  set found 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2.0}]
      if {$x < $pad_x0 || $x > $pad_x1} {
        continue
      }
      foreach y [list [expr {$bump_y - $bump_pad / 4}] $bump_y [expr {$bump_y + $bump_pad / 4}]] {
        if {$y * $dbu >= [$sbox yMin] && $y * $dbu <= [$sbox yMax]} {
          lappend points($net_name) [format {["M9", %.3f, %.3f]} [expr {$x / $dbu}] $y]
          incr found
        }
      }
    }
  }
  if {$found == 0} {
    fail "no $net_name strap under the bump at $bump_x $bump_y"
  }
}

set out [open $build_dir/power_sources.toml w]
foreach net_name {VDD VSS VDDA} {
  puts $out "sources.$net_name = \[[join $points($net_name) {, }]\]"
  puts "$net_name: [llength $points($net_name)] feed points"
}
close $out
