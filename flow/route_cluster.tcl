# Cluster routing stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing.tcl
source $flow_dir/route_steps.tcl

set out_dir [require_env OUT_DIR]
set tile_dir [require_env TILE_DIR]
set in_db $out_dir/cts.odb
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
set ::clock_tree_built 1
define_modes [list func [require_env SDC] shift [require_env SDC_SHIFT] capture [require_env SDC_CAPTURE]] \
  {func slow func fast shift slow shift fast capture slow capture fast}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set rules $platform_dir/rcx_patterns.rules
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* *_ASAP7_75t_R}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M7 -clock M4-M7

# Global route; overflow stops the stage
# No top via from M3 to M6 within reach of a tile's own vias at its edges:
# the abstract carries the tile's metal there but not its cuts, and sign-off's
# deck found the top's V4 33 nm short of the tile's at its pins (S07). Pins
# are reached on their own layer across the band.
set block [ord::get_db_block]
set band_out [microns 0.1]
set band_in [microns 0.35]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bcg_tile"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach layer {V3 V4 V5} {
    set cut [[ord::get_db_tech] findLayer $layer]
    odb::dbObstruction_create $block $cut [expr {$x0 - $band_out}] [expr {$y0 - $band_out}] [expr {$x0 + $band_in}] [expr {$y1 + $band_out}]
    odb::dbObstruction_create $block $cut [expr {$x1 - $band_in}] [expr {$y0 - $band_out}] [expr {$x1 + $band_out}] [expr {$y1 + $band_out}]
    odb::dbObstruction_create $block $cut [expr {$x0 - $band_out}] [expr {$y0 - $band_out}] [expr {$x1 + $band_out}] [expr {$y0 + $band_in}]
    odb::dbObstruction_create $block $cut [expr {$x0 - $band_out}] [expr {$y1 - $band_in}] [expr {$x1 + $band_out}] [expr {$y1 + $band_out}]
  }
}

set usage [global_route_without_overflow $out_dir]
estimate_parasitics -global_routing
set global [scene_slacks]

# Repair on the global routes
global_route -start_incremental
repair_design_all_nets {scan_en test_mode} -slew_margin 15
# Setup alone: hold is repaired once, in the ECO stage on extracted wires.
# On global-route estimates, some 50 ps pessimistic at FF, this repair had put
# in 7,288 hold cells of which the ECO then took 8,334 of all out again (R25).
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental

# Detailed route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set first_markers [count_markers $out_dir/route_drc.rpt]
# Kept for diagnosis: the extraction below stops on shorts, before the
# stage's own database is written.
write_db $out_dir/route.first.odb

# Slew repair on extracted wires. The detailed routes of scan enable's tree
# came out 10% over the limit that the global routes had met.
extract_wires $out_dir/route.spef $tile_lef
global_route -start_incremental
repair_design_all_nets {scan_en test_mode} -slew_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
set markers [count_markers $out_dir/route_drc.rpt]

fill_rows
set antennas [check_antennas -report_file $out_dir/route_antennas.rpt]
flow_step stage_checks {routed route_violations antennas power_grid}
save_stage $out_dir route
write_verilog $out_dir/route.v

# Timing on extracted wires
extract_wires $out_dir/route.spef $tile_lef
set routed [scene_slacks]
report_checks -scenes func_slow -path_delay max -group_path_count 5 > $out_dir/route_timing.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 >> $out_dir/route_timing.rpt
report_checks -scenes capture_fast -path_delay min -group_path_count 5 >> $out_dir/route_timing.rpt
report_checks -scenes shift_fast -path_delay min -group_path_count 5 >> $out_dir/route_timing.rpt

set lines [list "route_usage_pct $usage" "route_overflow 0" "router_markers_first $first_markers" \
  "router_markers $markers" "antenna_violations $antennas"]
foreach line $global {
  lappend lines "global_$line"
}
lappend lines {*}$routed
write_report $out_dir/route.rpt $lines
puts [join $lines \n]
