# Tile placement stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl

set out_dir [require_env OUT_DIR]
set sdc [require_env SDC]

set in_db $out_dir/floorplan.odb
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set in_db $::env(IN_DB)
}
read_db $in_db
flow_hook design_read
read_sdc $sdc
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* *_ASAP7_75t_R}
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
set plan [read_plan $out_dir/tile.plan]

set swapped [scan_swap scan_en]
puts "scan flip-flops swapped in: $swapped"

set density [expr {[dict get $plan utilization] + 0.07}]
global_placement -timing_driven -density $density

set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
set sync_paths {}
foreach {module path} [exec python3 $flow_dir/units.py --rtl-dir $rtl_dir --top bcg_tile --find sync_cell] {
  lappend sync_paths $path
}
set chain_file $out_dir/scan_chains.txt
scan_stitch 16 0 scan_en $chain_file $sync_paths

detailed_placement
check_placement
flow_step stage_checks {placement power_grid}

# Utilization over the L: logic cells, without taps and end caps
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [dict get $plan l_area]

# Timing at SS with the SDC's derates, from placement parasitics
estimate_parasitics -placement
set worst [worst_slack -max]
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 > $out_dir/place_timing.rpt

save_stage $out_dir place

# Trial global route, for judgement only
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $out_dir/place_congestion.rpt
set route_log [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage max_h max_v overflow]} {
  error "no congestion table in the global router's report"
}

set report [open $out_dir/place.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "tap_area_um2 [format %.1f $tap_area]"
puts $report "l_area_um2 [format %.1f $l_area]"
puts $report "utilization_l_pct [format %.2f [expr {100.0 * $cell_area / $l_area}]]"
puts $report "worst_slack_ps [format %.1f $worst]"
puts $report "route_usage_pct $usage"
puts $report "route_overflow $overflow"
close $report

# Abstract for the top: real shapes near the edges, obstructions over the L
# only, and the notch's pin strips open
flow_step write_edge_abstract 1.2 $out_dir/tile_abstract.lef
exec python3 $flow_dir/abstract_l.py --abstract $out_dir/tile_abstract.lef --plan $out_dir/tile.plan \
  --straps $out_dir/straps.plan --out $out_dir/tile.lef
