# Shift clocks: 200 MHz in four phases 0.5 ns apart. Group 0 (the top, the
# ring domain and tiles 0 and 1) runs on scan_clk0, tiles 2 and 3 on
# scan_clk1, tiles 4 and 5 on scan_clk2, tiles 6 and 7 on scan_clk3.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {500 3000} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {1000 3500} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {1500 4000} [get_ports scan_clk3]
set_clock_uncertainty -setup 30 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# The ring domain's own clock behind its multiplexer, once the tree is built
source constraints/cluster_ring_test_clock.sdc

# Test mode: each clock-entry multiplexer passes its group's scan clock, so it
# carries one clock and needs no generated clock to be timed (the ring
# domain's has one, above, for its ports' budgets alone)
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held high through the whole shift
set_case_analysis 1 [get_ports scan_en]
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

# Functional input pins of tiles: all but their clock, test and scan pins
proc tile_data_pins {tiles} {
  set pins {}
  foreach tile $tiles {
    foreach pin [get_pins -filter "direction == input" $tile/*] {
      if {![regexp {/(clk|test_mode|scan_en|scan_in(\[\d+\])?)$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Functional paths from phase 0 into the tiles of later phases (link stages,
# scalar and load broadcasts, the reset pipe) end on D pins, whose hold check
# the scan flip-flop keeps even with scan_en high. Launched at 0 and checked
# against an edge 0.5 to 1.5 ns later, they would need more hold delay than the
# functional period allows. In shift they carry nothing that is captured, so
# hold is cut on them by clock pair and through the tiles' functional inputs,
# and setup is only bounded by one functional period, which these paths meet
# anyway. The SI paths between tiles are timed in full.
set later_phases {scan_clk1 {u_tile2 u_tile3} scan_clk2 {u_tile4 u_tile5} scan_clk3 {u_tile6 u_tile7}}
dict for {clock tiles} $later_phases {
  set data_pins [tile_data_pins $tiles]
  # Phase 0 into a later phase's tile: D pins only, which shift never captures
  set_false_path -hold -from [get_clocks [phase0_clocks]] -through $data_pins -to [get_clocks $clock]
  # Phase 0 into a later phase's tile: bounded as in functional mode
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks [phase0_clocks]] -through $data_pins -to [get_clocks $clock]
}
