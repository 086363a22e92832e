# Tile clock tree stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing.tcl

set out_dir [require_env OUT_DIR]
set in_db $out_dir/place.odb
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set in_db $::env(IN_DB)
}

read_fast_libraries
read_db $in_db
flow_hook design_read

# Capture mode is left out: the tile ignores test_mode, so capture times the
# same hold paths as the functional mode, at a longer period.
define_modes [list func [require_env SDC] shift [require_env SDC_SHIFT]] \
  {func slow func fast shift slow shift fast}
source $platform_dir/setRC.tcl

# Clock gates may be sized: as x1 they need a buffer behind them, which
# left gated registers up to 140 ps late. The delay cells serve hold repair,
# since every input has a hold budget of 0 in the test modes.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* *_ASAP7_75t_R}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# The lane and corner regions end with the first placement. The placer
# closes every region to other cells, so the units without a region and all
# later buffers were packed into the strips between regions, and the placed
# tile did not route (46,000 violations foretold at the arms' junction). The
# halo regions stay, to hold each FIFO at its edge.
foreach region [$block getRegions] {
  if {![string match halo_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

# No cells in the row under the notch. Its pins reach into the global
# router's gcells above the edge, which the notch closes, and each such pin
# overflowed there. The blockage leaves out the row's taps and end caps.
set plan [read_plan $out_dir/tile.plan]
lassign [lindex [dict get $plan notch] 0] notch_x0 notch_y0 notch_x1 notch_y1
set row_top [microns $notch_y0]
set row_bottom [expr {$row_top - [[[lindex [$block getRows] 0] getSite] getHeight]}]
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box yMin] < $row_top && [$box yMax] > $row_bottom && [$box xMax] > [microns $notch_x0]} {
    lappend fixed [list [$box xMin] [$box xMax]]
  }
}
set x [microns $notch_x0]
foreach span [lsort -integer -index 0 $fixed] {
  lassign $span fixed_x0 fixed_x1
  if {$fixed_x0 > $x} {
    odb::dbBlockage_create $block $x $row_bottom $fixed_x0 $row_top
  }
  set x [expr {max($x, $fixed_x1)}]
}
if {$x < [microns $notch_x1]} {
  odb::dbBlockage_create $block $x $row_bottom [microns $notch_x1] $row_top
}

# Placement again from where the cells stand, with room for routes. Nets
# keep their timing weights, but the netlist stays: with its repair on, this
# placement took scan enable's tree from 71 buffers to 852 (R25).
set density [expr {[dict get $plan utilization] + 0.09}]
global_placement -incremental -routability_driven -timing_driven -keep_resize_below_overflow 0 -density $density
detailed_placement

# The clock gates' test enables are tied low by synthesis: a tie cell each
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# A buffer at every port: outputs drove the top's wires from registers deep
# in the tile, up to 420 ps slow at SS
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Scan enable and the other wide nets. Scan enable sits under case analysis
# in every mode, so it is buffered only when asked; sign-off holds it to the
# slew limit all the same.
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

# Clock tree. A clock slew limit of 50 ps at SS (the tree aims at 38) keeps
# the registers under the 60 ps limit at TT, and lets the clock gates drive
# their registers alone. Sink clusters are sized for a BUFx12: left to
# choose, the tree builder gave some clusters of 5 to 16 pins a BUFx4 each,
# and built 227 buffers on release 1.2's placement where this builds 145 (R31).
foreach {mode sdc} $::modes {
  set_mode $mode
  set_max_transition -clock_path 50 [all_clocks]
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_buffer BUFx12_ASAP7_75t_L
detailed_placement

# Clock root delay. The SRAMs stand in the tile's notch but belong to the
# cluster, which clocks them ahead of the tile's SRAM port registers, by at
# least 60 ps at FF and at most 170 ps at SS, through a trunk of repeaters
# from the tile's clock net (DR-3). In the second row the notches open away
# from the cluster's clock spine, and such a trunk takes about 240 ps at SS,
# more than this tree's own latency (188 ps). Delay cells between the clock
# pin and the tree's root lengthen every register's latency alike by about
# root_delay ps at SS; the cluster's tree balances the tiles by their
# latency, so it reaches their clock pins that much earlier, and the trunks
# get the room. The delay is built of buffers, which scale between corners
# as the cluster's tree does: two HB4xp67 kept 0.51 of their SS delay at FF
# against the tree buffers' 0.59, and left every tile some 13 ps early at FF
# against the top's registers (R30).
set root_delay 180.0
set_mode func
estimate_parasitics -placement
set probe [lindex [register_clock_pins] 0]
set start [dict get [register_latencies func_slow [list $probe]] $probe]
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_x [to_microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set clock_y [to_microns [expr {[$clock_box yMax] + [microns 1.0]}]]
set steps {BUFx2_ASAP7_75t_L 20}
for {set added 0.0} {$added < $root_delay - 10} {} {
  set chosen [lindex $steps end-1]
  foreach {cell delay} $steps {
    if {$delay <= $root_delay - $added} {
      set chosen $cell
      break
    }
  }
  insert_buffer -buffer_cell $chosen -net [get_nets -of_objects [get_ports clk]] \
    -buffer_name clock_root_delay -net_name clock_root_delay -location [list $clock_x $clock_y]
  estimate_parasitics -placement
  set added [expr {[dict get [register_latencies func_slow [list $probe]] $probe] - $start}]
  puts [format "clock root delay: %s, %.1f ps added at SS" $chosen $added]
}
detailed_placement

# Repair with the port budgets counted from the built tree
read_modes_again
estimate_parasitics -placement
set before [scene_slacks]
# Setup alone: hold is repaired once, on extracted wires (R25)
repair_timing -setup -setup_margin 0
# The repair places cells again: port buffers go back to their pins, as
# buffer_ports' own cells where the repair sized them down (R35)
pull_port_buffers 10.0 {INPUT BUFx2_ASAP7_75t_L OUTPUT BUFx4_ASAP7_75t_L}
detailed_placement
check_placement
flow_step stage_checks {placement clocked power_grid}
save_stage $out_dir cts

estimate_parasitics -placement
set after [scene_slacks]
report_cts -out_file $out_dir/cts_tree.rpt
report_clock_skew > $out_dir/cts_skew.rpt
report_clock_latency >> $out_dir/cts_skew.rpt
report_checks -scenes func_slow -path_delay max -group_path_count 5 > $out_dir/cts_timing.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 5 >> $out_dir/cts_timing.rpt
report_checks -scenes shift_fast -path_delay min -group_path_count 5 >> $out_dir/cts_timing.rpt

write_tile_clock_latency $out_dir/cts_clock.txt

set lines {}
foreach line $before {
  lappend lines "before_repair_$line"
}
lappend lines {*}$after
write_report $out_dir/cts.rpt $lines
puts [join $lines \n]
