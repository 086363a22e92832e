# Cluster clock tree stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing.tcl
source $flow_dir/clock_cluster.tcl

set out_dir [require_env OUT_DIR]
set tile_dir [require_env TILE_DIR]
set in_db $out_dir/place.odb
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set in_db $::env(IN_DB)
}
set tile_lef $tile_dir/views/bcg_tile.lef
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
  set tile_lef $::env(TILE_LEF)
}
set tile_lib [require_env TILE_LIB]

read_lef $tile_lef
read_fast_libraries
read_block_views $tile_lib [string map {_SS. _FF.} $tile_lib]
read_db $in_db
flow_hook design_read
define_modes [list func [require_env SDC] shift [require_env SDC_SHIFT] capture [require_env SDC_CAPTURE]] \
  {func slow func fast shift slow shift fast capture slow capture fast}
source $platform_dir/setRC.tcl
# The platform estimates clock wires at 51 ohm/um, more than any layer from
# M4 to M7, on which the clock is routed (M5: 19). The SRAM clock trunks are
# chosen on these estimates, so they take M5's figures.
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* *_ASAP7_75t_R}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set tile_latency [read_tile_latency $tile_dir/clock_latency.txt]

# The channel regions end with the first placement. The placer closes every
# region to other cells, which packed the link stages and all later buffers
# beside them: the router's trial left 1,412 gcell edges short of tracks with
# them and 441 without. The units stay near their places in the channel.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock muxes together at the clock entry, fixed there
set clock_ports {clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set muxes [clock_muxes {clk ring_clk} {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
place_clock_muxes $muxes $clock_ports

# Placement again from where the cells stand, with room for routes. Nets
# keep their timing weights, but the netlist stays: with its repair on, this
# placement took scan enable's tree from 293 buffers to 1,968 (R25).
global_placement -incremental -routability_driven -timing_driven -keep_resize_below_overflow 0 -density 0.45
detailed_placement

# Ties, buffers at the ports, then the wide nets, scan enable and test mode
# among them. The SRAM clock gates' test enables are tied low by synthesis:
# a tie cell each, beside its load
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
write_report $out_dir/cts_ties.rpt [tie_fanouts]
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L
unbuffer_clock_ports $clock_ports
# One clock buffer at each clock port instead, beside the muxes: sign-off
# wants a buffer between every port and the logic.
foreach port $clock_ports {
  set box [[$block findBTerm $port] getBBox]
  lassign [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_port -location [list [to_microns $x] [to_microns $y]]
}
# Scan enable's tree, planned: a buffer for every 20 pins or fewer, split
# by place, then a level of BUFx8 and a root BUFx12. Placement's repair had
# built chains of small cells at the slew limit, 2.5 ns deep at SS at the
# top (R25); repair below then holds the tree to slew and load.
lassign [build_fanout_tree scan_en 20 {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}] levels buffers pins
puts "scan_en tree: $buffers buffers in $levels levels for $pins pins"
detailed_placement
estimate_parasitics -placement
repair_design_all_nets {scan_en test_mode} -slew_margin 15
detailed_placement

# The SRAMs' clock pins leave the tree while it is built, so that it does
# not put them on a macro tree of their own, and are hung on it afterwards.
set sram_pins [detach_sram_clocks]

# One tree behind the muxes. The nets from the clock ports to the muxes stay
# bare, so that every mode reaches the muxes alike; the tree builder gave the
# clk net five stages and the scan clocks' nets others of their own. Group 0
# holds the top and tiles 0 and 1, whose clock pins count with the insertion
# delay of their timing model. Group 0 and the ring's branch are padded at
# their roots to the latest branch at SS, and the branches of tiles alone to
# group 0 at SS and FF. The clock slew limit is the tile's.
set mux_nets {}
foreach mux [dict values $muxes] {
  lappend mux_nets [get_nets -of_objects [get_pins $mux/Y]]
}
foreach {mode sdc} $::modes {
  set_mode $mode
  set_max_transition -clock_path 50 [all_clocks]
}
set_mode func
clock_tree_synthesis -clk_nets $mux_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
detailed_placement

# SRAM clocks ahead of their tile's registers by the lead that the SRAMs'
# hold needs at FF and their read path allows at SS. They load their tree
# nets, so the branches are balanced after them; padding at a branch's root
# moves its tiles and SRAMs alike.
estimate_parasitics -placement
set balance_before [branch_latencies $muxes $tile_latency]
# The window is 60 ps at FF to 170 ps at SS on extracted wires, where the
# leads came out about 20 ps longer at SS and 10 ps at FF than these
# placement estimates (R17: 152 to 173 ps at SS, 79 to 102 ps at FF). The
# trunks are chosen against the window moved down by that much.
set trunk_lines [hang_sram_clocks $sram_pins $muxes $tile_latency 55 140]
detailed_placement
estimate_parasitics -placement
balance_branches $muxes $tile_latency
detailed_placement
estimate_parasitics -placement
set balance_after [branch_latencies $muxes $tile_latency]
set leads_before [sram_clock_leads $tile_latency]

# Repair with the port budgets counted from the built tree
read_modes_again
estimate_parasitics -placement
set before [scene_slacks]
# Setup alone: hold is repaired once, on extracted wires (R25)
repair_timing -setup -setup_margin 0
detailed_placement
flow_step stage_checks {clocked power_grid}
save_stage $out_dir cts

estimate_parasitics -placement
set after [scene_slacks]
set leads [sram_clock_leads $tile_latency]
report_checks -scenes func_slow -path_delay max -group_path_count 5 > $out_dir/cts_timing.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 >> $out_dir/cts_timing.rpt
report_checks -scenes capture_fast -path_delay min -group_path_count 5 >> $out_dir/cts_timing.rpt
report_checks -scenes shift_fast -path_delay min -group_path_count 5 >> $out_dir/cts_timing.rpt

set clock_lines {}
foreach line $balance_before {
  lappend clock_lines "tree $line"
}
foreach line [list {*}$trunk_lines {*}$balance_after {*}$leads_before] {
  lappend clock_lines "balanced $line"
}
lappend clock_lines {*}[branch_latencies $muxes $tile_latency] {*}[branch_skews $muxes $tile_latency] {*}$leads
write_report $out_dir/cts_clock.rpt $clock_lines

set lines {}
foreach line $before {
  lappend lines "before_repair_$line"
}
lappend lines {*}$after
write_report $out_dir/cts.rpt $lines
puts [join $lines \n]
puts [join $clock_lines \n]
