# Cluster final layout stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing.tcl
source $flow_dir/route_steps.tcl
source $flow_dir/clock_cluster.tcl

set out_dir [require_env OUT_DIR]
set tile_dir [require_env TILE_DIR]
set in_db $out_dir/eco.odb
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
set tile_latency [read_tile_latency $tile_dir/clock_latency.txt [list $tile_lib [string map {_SS. _FF.} $tile_lib]]]

# Sign-off reads the DEF. Both are written before extraction, which drops
# the router's patches.
save_stage $out_dir final
write_verilog $out_dir/final.v
drt::check_drc -output_file $out_dir/final_drc.rpt
set markers [count_markers $out_dir/final_drc.rpt]

# Timing on extracted wires, read back as sign-off reads them
extract_wires $out_dir/final.spef $tile_lef
read_modes_again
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
report_checks -scenes capture_fast -path_delay min -group_path_count 5 >> $out_dir/final_timing.rpt
report_checks -scenes shift_fast -path_delay min -group_path_count 5 >> $out_dir/final_timing.rpt

# Clock balance over the groups and the ring branch, and the SRAM leads
set muxes [clock_muxes {clk ring_clk} {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set clock_lines [branch_latencies $muxes $tile_latency]
lappend clock_lines {*}[branch_skews $muxes $tile_latency] {*}[sram_clock_leads $tile_latency flat]
write_report $out_dir/final_clock.rpt $clock_lines

# The scan inputs are false paths in functional mode, so the ends that they
# alone reach (the SI pins at the heads of the top's chains and tile 7's
# scan inputs) go untimed there; they must be timed in the test modes.
set untimed {}
set_mode shift
foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only] {
  tee -variable text -quiet [list report_checks -scenes shift_fast -path_delay min -to $pin -format end]
  if {![regexp {\(MET\)|\(VIOLATED\)} $text]} {
    lappend untimed [get_full_name $pin]
  }
}
set_mode func
set timed_state [expr {[llength $untimed] == 0 ? "pass" : "fail"}]
flow_step stage_checks {routed route_violations setup hold limits} \
  [list timed $timed_state "scan-input ends timed in shift mode; untimed: [llength $untimed] [lrange $untimed 0 3]"]

# Delay of the scan enable and test mode trees from their ports, which the
# specification's test-mode protocol counts on
set tree_lines {}
foreach port {scan_en test_mode} {
  foreach corner {slow fast} {
    lassign [constant_net_delay $port func_$corner [require_env SDC]] delay pins
    lappend tree_lines "${port}_tree_${corner}_ps [format %.1f $delay]"
  }
  lappend tree_lines "${port}_tree_pins $pins"
}

set lines [list "drc_markers $markers" "scan_input_ends_untimed_in_shift [llength $untimed]"]
lappend lines {*}$limit_lines {*}$tree_lines {*}$slacks
write_report $out_dir/final.rpt $lines
puts [join $lines \n]

# GDS, with the platform's layer map, the cells kept as instances, the tile
# from its own GDS and the SRAMs, which have no layout, left empty
set python python3
if {[info exists ::env(PYTHON)]} {
  set python $::env(PYTHON)
}
set arguments [list --def $out_dir/final.def --tech $platform_dir/KLayout/asap7.lyt --top bcg_cluster \
  --out $out_dir/final.gds --allow-empty {fake.*} --lef $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend arguments --lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  lappend arguments --gds $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds
}
foreach master $sram_masters {
  lappend arguments --lef $platform_dir/lef/$master.lef
}
lappend arguments --lef $tile_lef --gds $tile_dir/final.gds
puts [exec $python $flow_dir/stream_gds.py {*}$arguments]

# Picture of the routed cluster
exec env QT_QPA_PLATFORM=offscreen DEF=$out_dir/final.def IMAGE=$out_dir/final.png PLATFORM_DIR=$platform_dir \
  BLOCK_LEFS=$tile_lef openroad -no_init -exit $flow_dir/picture.tcl >@ stdout 2>@ stderr
