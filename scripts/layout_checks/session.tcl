set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set partitions $::env(PARTITIONS)

# LIBRARIES AND NETLISTS
# The kit's cells and SRAM as the flow reads them, then the monitor's view.
source flow/kit.tcl
set corner $::env(CORNER)
foreach library [concat [corner_libraries $corner] $macro_libraries $::env(LIBERTY)] {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# PARASITICS
# The level's own nets first, then each partition instance from its own run.
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
foreach {instance spef} $::env(PARTITION_SPEFS) {
  read_spef -path $instance $spef
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which at_mean_arrival
# measures only once it is told that the tree is built.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set results [open $out_dir/results.txt w]
proc result {args} {
  puts $::results [join $args "\t"]
}

# CLOCK PERIODS
# Written to the log as well, to show which period the SDC took.
foreach clock [all_clocks] {
  set period [format %.2f [get_property $clock period]]
  puts "Clock [get_name $clock] period $period ps"
  result clock [get_name $clock] $period
}

# A driver without parasitics counts only where its net has a load: unread
# inputs and open outputs of the netlist have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "report_parasitic_annotation gave no count"
}
set unannotated 0
set annotation_file [open $out_dir/annotation.rpt w]
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    incr unannotated
    puts $annotation_file "$name\tnot found in the netlist"
    continue
  }
  if {$net eq ""} {
    continue
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    incr unannotated
    puts $annotation_file "$name\t$loads loads"
  }
}
close $annotation_file
result unannotated $unannotated

# WORST PATHS
proc path_result {kind scope path_end} {
  if {$path_end eq ""} {
    result $kind $scope none
    return
  }
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  result $kind $scope $slack $start $end
}

proc worst_path {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  return [lindex $ends 0]
}

foreach {kind side} {setup max hold min} {
  path_result $kind all [worst_path $side]
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap input_pins} -digits 2 \
    > $out_dir/$kind.rpt
}

# BOUNDARY PATHS
# A path through any pin of a partition instance crosses that boundary.
file delete $out_dir/setup_boundary.rpt $out_dir/hold_boundary.rpt
foreach instance $partitions {
  set boundary [get_pins $instance/*]
  foreach {kind side} {setup max hold min} {
    path_result $kind $instance [worst_path $side -through $boundary]
    report_checks -path_delay $side -through $boundary -fields {slew cap input_pins} -digits 2 \
      >> $out_dir/${kind}_boundary.rpt
  }
}

# REGISTER CLOCK ARRIVALS
# Early and late arrival of the active edge, less the edge's own time. Clock
# gates are left out: their outputs are clock pins.
proc gate_pin {pin} {
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return 1
    }
  }
  return 0
}

set arrivals [open $out_dir/registers.tsv w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [sta::time_sta_ui [lindex [$clock waveform] 0]] rise_time
  lassign [sta::time_sta_ui [lindex [$clock waveform] 1]] fall_time
  foreach {edge edge_time} [list rise $rise_time fall $fall_time] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {[gate_pin $pin]} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      puts $arrivals [join [list $name $edge [get_full_name $pin] $cell \
        [expr {$early - $edge_time}] [expr {$late - $edge_time}]] "\t"]
    }
  }
}
close $arrivals

set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![gate_pin $pin]} {
    incr registers
  }
}
result registers $registers

# PARTITION CLOCK PINS
# A hierarchical pin has no arrival of its own, so the first cells that the
# clock port feeds inside the partition stand for it: the earliest arrival and
# the worst slew among them.
foreach instance $partitions {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk]] {
    if {[get_property $pin direction] eq "input" && [string match "$instance/*" [get_full_name $pin]]} {
      lappend loads $pin
    }
  }
  if {$loads eq ""} {
    result partition_clock $instance none
    continue
  }
  set early [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_min_rise}]]
  set late [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
  set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
  result partition_clock $instance $early $late $slew [llength $loads]
}

# FACING REGISTERS
# The top's own registers that launch into a partition's inputs or capture
# its outputs, for the clock offset between the levels.
proc own_register {pin} {
  global partitions
  set name [get_full_name $pin]
  foreach instance $partitions {
    if {[string match "$instance/*" $name]} {
      return ""
    }
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  return [get_full_name $cell]
}

foreach instance $partitions {
  set facing {}
  set outputs [get_pins $instance/* -filter "direction == output"]
  set inputs [get_pins $instance/* -filter "direction == input"]
  foreach pin [concat [get_fanout -from $outputs -endpoints_only -flat] \
                      [get_fanin -to $inputs -startpoints_only -flat]] {
    set register [own_register $pin]
    if {$register ne ""} {
      dict set facing $register 1
    }
  }
  foreach register [dict keys $facing] {
    result facing $instance $register
  }
}

# CLOCK TREE SLEW
# Every pin on a clock network: ports, buffers, gates, muxes and clock pins.
set tree [open $out_dir/clock_pins.tsv w]
set port_pins [lmap port [get_ports *] {sta::get_port_pin $port}]
foreach pin [concat $port_pins [get_pins -hierarchical *]] {
  if {![sta::is_clock $pin]} {
    continue
  }
  if {[get_property $pin is_hierarchical]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $tree [join [list [get_full_name $pin] $slew] "\t"]
}
close $tree

# MONITOR INTERFACE
# Inputs: the Liberty's setup and hold at start and sel. Outputs: each path
# through code and done, with the delay that the monitor's arc gave it, from
# the arrival at its clock pin.
proc monitor_result {kind pin side through} {
  global monitor
  if {$through} {
    set path_end [worst_path $side -through [get_pins $pin]]
  } else {
    set path_end [worst_path $side -to [get_pins $pin]]
  }
  if {$path_end eq ""} {
    result monitor $kind $pin none
    return
  }
  set slack [get_property $path_end slack]
  set endpoint [get_property $path_end endpoint]

  # A pin's arrival query frees the path ends, so every point is read first.
  set arc ""
  if {$through} {
    set pin_arrival ""
    foreach point [get_property $path_end points] {
      if {[get_full_name [get_property $point pin]] eq $pin} {
        set pin_arrival [get_property $point arrival]
      }
    }
    if {$pin_arrival ne ""} {
      set arc [expr {$pin_arrival - [get_property [get_pins $monitor/clk] arrival_${side}_rise]}]
    }
  }
  sta::redirect_string_begin
  report_checks -path_delay $side -through [get_pins $pin] -to $endpoint -digits 2
  set text [sta::redirect_string_end]
  set constraint ""
  regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (?:setup|hold) time} $text -> constraint
  result monitor $kind $pin $slack [get_full_name $endpoint] $arc $constraint
  puts $::monitor_report $text
}

set monitor $::env(MONITOR)
if {$monitor ne ""} {
  set monitor_report [open $out_dir/monitor.rpt w]
  foreach pin [concat start [lmap bit {0 1 2} {string cat "sel\[$bit\]"}]] {
    monitor_result setup $monitor/$pin max 0
    monitor_result hold $monitor/$pin min 0
  }
  foreach pin [concat done [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {string cat "code\[$bit\]"}]] {
    monitor_result setup $monitor/$pin max 1
    monitor_result hold $monitor/$pin min 1
  }
  close $monitor_report
}

result done
close $results
