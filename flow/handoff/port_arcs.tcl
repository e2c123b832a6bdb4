set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# LIBRARIES AND NETLISTS
# The kit's cells and SRAM as the flow reads them, then the monitor's view.
source flow/kit.tcl
set corner $::env(CORNER)
foreach library [concat [corner_libraries $corner] $macro_libraries $::env(MONITOR_LIBERTY)] {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# CONSTRAINTS
# Read as the views are written: no driving cell, scan enable and test mode
# free, propagated clocks.
set clock_tree_built 1
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# An arc is the bare timing of the block against an edge at its clock port.
# Uncertainty belongs to the chip, and the view keeps no exception on a port,
# so both are taken out. Outputs are timed with no load outside the block.
set_clock_uncertainty 0 [all_clocks]
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
unset_path_exceptions -setup -from $data_inputs
unset_path_exceptions -hold -from $data_inputs
set_load 0 $data_outputs

# PARASITICS
# Read after the loads are set, or the last load is timed on stale nets.
read_spef $::env(SPEF)
foreach {module spef} $::env(PARTITION_SPEFS) {
  set instances [get_cells -quiet * -filter "ref_name == $module"]
  if {$instances eq ""} {
    error "the netlist has no instance of $module"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
}

# REQUESTS
# Each names the kind of arc, its pin, its clock and the clock's edge. A
# combinational arc names its input in place of the edge.
set requests {}
set stream [open $::env(REQUESTS)]
while {[gets $stream line] >= 0} {
  if {$line ne ""} {
    lappend requests [split $line "\t"]
  }
}
close $stream

set results [open $out_dir/arcs.tsv w]
proc result {args} {
  puts $::results [join $args "\t"]
}

# ANNOTATION
# Every driver with a load must have parasitics. Unread inputs and open
# outputs of the netlists have no load and do not count.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count"
}
set unannotated 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    incr unannotated
  }
}
result unannotated $unannotated

proc picoseconds {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc edge_time {clock edge} {
  set waveform [[get_clocks $clock] waveform]
  return [expr {$edge eq "fall" ? [lindex $waveform 1] : [lindex $waveform 0]}]
}

proc worst_end {args} {
  return [lindex [find_timing_paths -group_path_count 1 -sort_by_slack {*}$args] 0]
}

# PORT DELAYS
# Every data port's delay is set to 0 against one clock edge at a time, the
# edge of the arcs timed, so that no hold check pairs two edges a period
# apart. Inputs and outputs are timed apart, so that an input's worst path
# never ends at an output and an output's never starts at an input. Removing
# a delay that was never set only warns.
suppress_message STA 3442
proc clear_port_delays {} {
  global data_inputs data_outputs
  foreach clock [all_clocks] {
    foreach fall {0 1} {
      set edge_option [expr {$fall ? "-clock_fall" : ""}]
      unset_input_delay -clock [get_name $clock] {*}$edge_option $data_inputs
      unset_output_delay -clock [get_name $clock] {*}$edge_option $data_outputs
    }
  }
}

proc set_port_delays {clock edge inputs outputs} {
  global data_inputs data_outputs
  clear_port_delays
  set edge_option [expr {$edge eq "fall" ? "-clock_fall" : ""}]
  if {$inputs} {
    set_input_delay 0 -clock $clock {*}$edge_option $data_inputs
  }
  if {$outputs} {
    set_output_delay 0 -clock $clock {*}$edge_option $data_outputs
  }
}

proc requests_of {kinds clock edge} {
  global requests
  set found {}
  foreach request $requests {
    lassign $request kind pin request_clock request_edge
    if {$kind in $kinds && $request_clock eq $clock && $request_edge eq $edge} {
      lappend found $pin
    }
  }
  return $found
}

# SETUP AND HOLD
# Setup is the data's delay plus the check's margin less the capture clock's
# latency, and hold the reverse. Both carry the constraints' derates, as the
# view does.
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    set setup_pins [requests_of setup $clock_name $edge]
    set hold_pins [requests_of hold $clock_name $edge]
    if {$setup_pins eq "" && $hold_pins eq ""} {
      continue
    }
    set_port_delays $clock_name $edge 1 0
    set capture [expr {$edge eq "fall" ? "-fall_to" : "-rise_to"}]
    foreach kind {setup hold} side {max min} pins [list $setup_pins $hold_pins] {
      foreach pin $pins {
        set end [worst_end -path_delay $side -from [get_ports $pin] $capture $clock]
        if {$end eq ""} {
          result $kind $pin $clock_name $edge none
          continue
        }
        if {$kind eq "hold" && abs([$end target_clk_time] - [edge_time $clock_name $edge]) > 1e-15} {
          error "the hold check of $pin pairs the $edge edge of $clock_name with one at [$end target_clk_time] s"
        }
        set delay [expr {[$end data_arrival_time] - [edge_time $clock_name $edge]}]
        if {$kind eq "setup"} {
          set value [expr {$delay + [$end margin] - [$end target_clk_delay]}]
        } else {
          set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
        }
        result $kind $pin $clock_name $edge [picoseconds $value] [get_full_name [get_property $end endpoint]]
      }
    }
  }
}

# PINS WITHOUT ARCS
# No timed path may start or end at a pin that has no arc in the view. An
# unread input may still feed a buffer, whose output ends no check.
foreach clock [all_clocks] {
  set_port_delays [get_name $clock] rise 1 1
  foreach request $requests {
    lassign $request kind pin
    if {$kind ne "none"} {
      continue
    }
    set port [get_ports $pin]
    if {[get_property $port direction] eq "input"} {
      set found [find_timing_paths -path_delay min_max -from $port -group_path_count 1]
    } else {
      set found [find_timing_paths -path_delay min_max -to $port -group_path_count 1]
    }
    result none $pin [get_name $clock] [llength $found]
  }
}

# DELAYS
# The view's delays are nominal: whoever reads it applies the derates. They
# are timed here without them.
unset_timing_derate

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach edge {rise fall} {
    set late_pins [requests_of late $clock_name $edge]
    set early_pins [requests_of early $clock_name $edge]
    if {$late_pins eq "" && $early_pins eq ""} {
      continue
    }
    set_port_delays $clock_name $edge 0 1
    set launch [expr {$edge eq "fall" ? "-fall_from" : "-rise_from"}]
    foreach kind {late early} side {max min} pins [list $late_pins $early_pins] {
      foreach pin $pins {
        set end [worst_end -path_delay $side $launch $clock -to [get_ports $pin]]
        if {$end eq ""} {
          result $kind $pin $clock_name $edge none
          continue
        }
        set value [expr {[$end data_arrival_time] - [edge_time $clock_name $edge]}]
        result $kind $pin $clock_name $edge [picoseconds $value] [get_full_name [get_property $end startpoint]]
      }
    }
  }
}

set clock_name [get_name [lindex [all_clocks] 0]]
set_port_delays $clock_name rise 1 1
foreach request $requests {
  lassign $request kind pin request_clock from
  if {$kind ni {combinational_late combinational_early}} {
    continue
  }
  set side [expr {$kind eq "combinational_late" ? "max" : "min"}]
  set end [worst_end -path_delay $side -from [get_ports $from] -to [get_ports $pin]]
  if {$end eq ""} {
    result $kind $pin "" $from none
    continue
  }
  result $kind $pin "" $from [picoseconds [$end data_arrival_time]] $from
}

# CLOCK TREES
# Earliest and latest arrival of each clock edge at the registers' clock
# pins. Clock gates are left out, since their outputs are clock pins.
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set is_gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set is_gate 1
      }
    }
    if {$is_gate} {
      continue
    }
    foreach edge {rise fall} {
      dict lappend arrivals early_$edge [get_property $pin arrival_min_$edge]
      dict lappend arrivals late_$edge [get_property $pin arrival_max_$edge]
    }
  }
  if {[dict size $arrivals] == 0} {
    result clock_tree [get_name $clock] none
    continue
  }
  foreach edge {rise fall} {
    set edge_ps [expr {[edge_time [get_name $clock] $edge] * 1e12}]
    set early [expr {[tcl::mathfunc::min {*}[dict get $arrivals early_$edge]] - $edge_ps}]
    set late [expr {[tcl::mathfunc::max {*}[dict get $arrivals late_$edge]] - $edge_ps}]
    result clock_tree [get_name $clock] $edge [format %.3f $early] [format %.3f $late]
  }
}

result done
close $results
