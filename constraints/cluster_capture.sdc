# Capture clocks: the four scan clocks with aligned edges. Group 0 (the top,
# the ring domain and tiles 0 and 1) runs on scan_clk0, tiles 2 and 3 on
# scan_clk1, tiles 4 and 5 on scan_clk2, tiles 6 and 7 on scan_clk3.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {0 2500} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {0 2500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {0 2500} [get_ports scan_clk3]
set_clock_uncertainty -setup 30 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# The ring domain's own clock behind its multiplexer, once the tree is built
source constraints/cluster_ring_test_clock.sdc

# The chip holds the scan clocks within 10 ps of each other at the cluster's
# ports, which adds to the uncertainty of every path between groups (the
# ring domain's clock is group 0's, from the same port)
set groups [dict create 0 [phase0_clocks] 1 scan_clk1 2 scan_clk2 3 scan_clk3]
dict for {from_group from_clocks} $groups {
  dict for {to_group to_clocks} $groups {
    if {$from_group != $to_group} {
      set_clock_uncertainty -setup 40 -from [get_clocks $from_clocks] -to [get_clocks $to_clocks]
      set_clock_uncertainty -hold 18 -from [get_clocks $from_clocks] -to [get_clocks $to_clocks]
    }
  }
}

# Test mode: each clock-entry multiplexer passes its group's scan clock, so it
# carries one clock and needs no generated clock to be timed (the ring
# domain's has one, above, for its ports' budgets alone)
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low through the capture cycles
set_case_analysis 0 [get_ports scan_en]
# The core and ring clocks stand still in the test modes, which the scan clocks time
set_case_analysis 0 [get_ports {clk ring_clk}]

source constraints/cluster_common.sdc

# Every port against its own phase clock
source /opt/signoff/sdc.tcl
set phase0 [at_mean_arrival scan_clk0]
# at_mean_arrival propagated the clocks once the tree is built; so do we
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
# Phase 3 clocks no register of the top, only tiles 6 and 7, and sign-off
# counts no macro as a sink of the tree: there at_mean_arrival gives the bare
# clock, and the strings' budget started at the port's edge, 0.5 ns ahead of
# the router's timer, which had found a reference pin (S07). The strings
# enter tile 7, so their budget counts from the clock at its clock pin, in
# both timers alike.
set phase3 [list -clock scan_clk3 -reference_pin [get_pins u_tile7/clk]]

# Strings of tile chains enter tile 7 on phase 3
set string_names {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend string_names "scan_in\[$bit\]"
}
set string_inputs [get_ports $string_names]
set_input_delay {*}$phase3 -max 2000 $string_inputs
set_input_delay {*}$phase3 -min 0 $string_inputs

# The register ring's ports count from the ring domain's mean once it has its
# own clock, as they count from ring_clk's in the functional mode
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]
set ring_phase $phase0
if {[llength [get_clocks -quiet scan_clk0_ring]]} {
  set ring_phase [at_mean_arrival scan_clk0_ring]
}
set_input_delay {*}$ring_phase -max 2000 $ring_inputs
set_input_delay {*}$ring_phase -min 0 $ring_inputs
set_output_delay {*}$ring_phase -max 2000 $ring_outputs
set_output_delay {*}$ring_phase -min 0 $ring_outputs
# All else on phase 0: the top's chains and ports, and the strings leaving tile 0
set phase0_inputs [delete_from_list [all_inputs] [concat $string_inputs $ring_inputs [get_ports {clk ring_clk scan_clk* test_mode scan_en}]]]
set_input_delay {*}$phase0 -max 2000 $phase0_inputs
set_input_delay {*}$phase0 -min 0 $phase0_inputs
set phase0_outputs [delete_from_list [all_outputs] $ring_outputs]
set_output_delay {*}$phase0 -max 2000 $phase0_outputs
set_output_delay {*}$phase0 -min 0 $phase0_outputs
