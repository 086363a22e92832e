# Tile final layout stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing.tcl
source $flow_dir/route_steps.tcl

set out_dir [require_env OUT_DIR]
set in_db $out_dir/route.odb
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
set plan [read_plan $out_dir/tile.plan]

# Sign-off reads the DEF. Both are written before extraction, which drops
# the router's patches.
save_stage $out_dir final
write_verilog $out_dir/final.v
drt::check_drc -output_file $out_dir/final_drc.rpt
set markers [count_markers $out_dir/final_drc.rpt]

# Timing on extracted wires, read back as sign-off reads them
extract_wires $out_dir/final.spef
set slacks [scene_slacks]

# Sign-off holds the nets of scan enable and test mode to the slew limit too,
# though case analysis makes them constant for the timer
set limit_lines [list "slew_violations [sta::max_slew_violation_count]"]
foreach {mode sdc} $::modes {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
lappend limit_lines "slew_violations_without_case_analysis [sta::max_slew_violation_count]"
read_modes_again
report_checks -scenes func_slow -path_delay max -group_path_count 5 > $out_dir/final_timing.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 >> $out_dir/final_timing.rpt
report_checks -scenes shift_fast -path_delay min -group_path_count 5 >> $out_dir/final_timing.rpt
report_clock_skew -scenes func_slow > $out_dir/final_skew.rpt
report_clock_skew -scenes func_fast >> $out_dir/final_skew.rpt
report_clock_latency -scenes func_slow >> $out_dir/final_skew.rpt
report_clock_latency -scenes func_fast >> $out_dir/final_skew.rpt
write_tile_clock_latency $out_dir/clock_latency.txt

# Delay of the scan enable tree from its port, which the specification's
# test-mode protocol counts on (the tile reads no test_mode)
set tree_lines {}
foreach port {scan_en} {
  foreach corner {slow fast} {
    lassign [constant_net_delay $port func_$corner [require_env SDC]] delay pins
    lappend tree_lines "${port}_tree_${corner}_ps [format %.1f $delay]"
  }
  lappend tree_lines "${port}_tree_pins $pins"
}

set lines [list "drc_markers $markers" \
  "utilization_l_pct [format %.2f [expr {100.0 * [cell_area] / [dict get $plan l_area]}]]"]
lappend lines {*}$limit_lines {*}$tree_lines {*}$slacks
write_report $out_dir/final.rpt $lines
puts [join $lines \n]

# GDS, with the platform's layer map, the cells kept as instances
set python python3
if {[info exists ::env(PYTHON)]} {
  set python $::env(PYTHON)
}
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach flavour {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
set arguments [list --def $out_dir/final.def --tech $platform_dir/KLayout/asap7.lyt --top bcg_tile \
  --out $out_dir/final.gds]
foreach lef $lefs {
  lappend arguments --lef $lef
}
foreach gds $gds_files {
  lappend arguments --gds $gds
}
puts [exec $python $flow_dir/stream_gds.py {*}$arguments]

# Picture of the routed tile
exec env QT_QPA_PLATFORM=offscreen DEF=$out_dir/final.def IMAGE=$out_dir/final.png PLATFORM_DIR=$platform_dir \
  openroad -no_init -exit $flow_dir/picture.tcl >@ stdout 2>@ stderr
