# Cluster setup at SS in one coupling state, every endpoint's slack (R34).
# Started by runs/R34_crosstalk_regression.py, which sets the R34_* variables
# and writes the run-time SPEF copies with the coupling doubled or scaled.
# R34_STATE is plain (sign-off's reading), bound (coupling removed early and
# as in R34_LATE late, as scripts/crosstalk_bound.tcl reads it) or uniform
# (R34_LATE on both sides).

proc need {name} {
  if {![info exists ::env($name)]} {
    puts "r34: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set state [need R34_STATE]
set out [need R34_OUT]
set extracted [need R34_EXTRACTED]

# Libraries and netlist
foreach library [need R34_LIBERTY] {
  read_liberty $library
}
read_verilog [need R34_NETLIST]
link_design bcg_cluster

# What-if: stronger drivers, an instance and its new cell on each line
if {[info exists ::env(R34_RESIZE)]} {
  set channel [open $::env(R34_RESIZE)]
  set resized 0
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line name cell
    set inst [get_cells -quiet $name]
    set master [get_lib_cells -quiet */$cell]
    if {[llength $inst] != 1 || [llength $master] < 1} {
      puts "r34: FAIL, cannot resize $name to $cell"
      exit 1
    }
    replace_cell $inst [lindex $master 0]
    incr resized
  }
  close $channel
  puts "R34 $state resized $resized"
}

# Parasitics before and after the constraints, as the bound reads them
proc read_state {} {
  if {$::state eq "plain"} {
    read_spef $::extracted
  } else {
    read_spef -min -coupling_reduction_factor 0 $::extracted
    read_spef -max $::env(R34_LATE)
  }
}
read_state
set ::clock_tree_built 1
read_sdc [need R34_SDC]
set_propagated_clock [all_clocks]
read_state
if {$state eq "uniform"} {
  read_spef $::env(R34_LATE)
}
puts [format "R34 %s worst_setup_ps %.3f" $state [worst_slack -max]]

# Every constrained endpoint with its startpoint
set channel [open $out.ends w]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
  puts $channel [format "%s\t%s\t%.3f" [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
}
close $channel

# Listed paths in full, each a startpoint and an endpoint pin or port
if {[info exists ::env(R34_PATHS)]} {
  set channel [open $out.paths.rpt w]
  close $channel
  foreach {start end_pin} $::env(R34_PATHS) {
    set through [get_pins -quiet $start]
    if {[llength $through] == 0} {
      set through [get_ports -quiet $start]
    }
    set to [get_pins -quiet $end_pin]
    if {[llength $to] == 0} {
      set to [get_ports -quiet $end_pin]
    }
    if {[llength $through] != 1 || [llength $to] != 1} {
      puts "r34: FAIL, no path from $start to $end_pin"
      exit 1
    }
    report_checks -path_delay max -through $through -to $to -format full_clock_expanded \
      -fields {capacitance slew input_pin net} -digits 2 >> $out.paths.rpt
  }
}
puts "r34: PASS, $state"
