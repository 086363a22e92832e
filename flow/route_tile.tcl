# Tile routing stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing.tcl
source $flow_dir/route_steps.tcl

set out_dir [require_env OUT_DIR]
set in_db $out_dir/cts.odb
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set in_db $::env(IN_DB)
}

read_fast_libraries
read_db $in_db
flow_hook design_read
set ::clock_tree_built 1
define_modes [list func [require_env SDC] shift [require_env SDC_SHIFT]] \
  {func slow func fast shift slow shift fast}
source $platform_dir/setRC.tcl
set rules $platform_dir/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* *_ASAP7_75t_R}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M6 -clock M4-M6
set plan [read_plan $out_dir/tile.plan]

# The SRAM port pins end on the notch's edge, where the notch's blockage on
# their layer begins: every pin touched it, a short and an end-of-line
# fault for the router. The blockage steps back by the spacing to wide
# metal (0.072 um) on those layers.
set block [ord::get_db_block]
lassign [lindex [dict get $plan notch] 0] notch_x0 notch_y0 notch_x1 notch_y1
set setback [microns 0.072]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$layer eq "M4" && $x0 == [microns $notch_x0]} {
    set x0 [expr {$x0 + $setback}]
  } elseif {$layer eq "M5" && $y0 == [microns $notch_y0]} {
    set y0 [expr {$y0 + $setback}]
  } else {
    continue
  }
  set tech_layer [$box getTechLayer]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1
}

# Global route; overflow stops the stage
set usage [global_route_without_overflow $out_dir]
estimate_parasitics -global_routing
set global [scene_slacks]

# Repair on the global routes
global_route -start_incremental
repair_design_all_nets {scan_en test_mode} -slew_margin 15
# Setup alone: hold is repaired once, below, on extracted wires (R25)
repair_timing -setup -setup_margin 0
pull_port_buffers 10.0
pad_notch_port_buffers $plan
detailed_placement
global_route -end_incremental
check_placement

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set first_markers [count_markers $out_dir/route_drc.rpt]

# Slew and hold repair on extracted wires, the tile's ECO. The detailed
# routes of scan enable's tree came out 10% over the limit that the global
# routes had met. Hold is repaired here alone, with HOLD_MARGIN in hand
# against the wires of the incremental route that follows (flow notes).
set hold_margin 8.0
extract_wires $out_dir/route.spef
read_modes_again
global_route -start_incremental
repair_design_all_nets {scan_en test_mode} -slew_margin 10
# Setup on the extracted wires with SETUP_MARGIN in hand, which is derived
# in the flow notes (tile route stage): the release aim of +30 ps and what the
# flat check may read worse than this session. Then hold, only at the ends
# that miss its margin, without taking setup under that margin.
set setup_margin 35.0
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
flow_step repair_missed_hold $hold_margin $setup_margin
pull_port_buffers 10.0
pad_notch_port_buffers $plan
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set markers [count_markers $out_dir/route_drc.rpt]

fill_rows
check_placement
set antennas [check_antennas -report_file $out_dir/route_antennas.rpt]
flow_step stage_checks {placement routed route_violations antennas power_grid}
save_stage $out_dir route
write_verilog $out_dir/route.v

# Timing on extracted wires
extract_wires $out_dir/route.spef
set routed [scene_slacks]
report_checks -scenes func_slow -path_delay max -group_path_count 5 > $out_dir/route_timing.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 >> $out_dir/route_timing.rpt
report_checks -scenes shift_fast -path_delay min -group_path_count 5 >> $out_dir/route_timing.rpt
report_clock_skew > $out_dir/route_skew.rpt

set lines [list "route_usage_pct $usage" "route_overflow 0" "router_markers_first $first_markers" \
  "router_markers $markers" "antenna_violations $antennas" \
  "utilization_l_pct [format %.2f [expr {100.0 * [cell_area] / [dict get $plan l_area]}]]"]
foreach line $global {
  lappend lines "global_$line"
}
lappend lines {*}$routed
write_report $out_dir/route.rpt $lines
puts [join $lines \n]
