# Cluster placement stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
source $flow_dir/clock_cluster.tcl

set out_dir [require_env OUT_DIR]
set sdc [require_env SDC]
set tile_lef [file dirname $out_dir]/tile/tile.lef
if {[info exists ::env(TILE_LEF)] && [file exists $::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}
set in_db $out_dir/floorplan.odb
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set in_db $::env(IN_DB)
}
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}

read_lef $tile_lef
if {[info exists ::env(TILE_LIB_SS)] && [file exists $::env(TILE_LIB_SS)]} {
  read_liberty $::env(TILE_LIB_SS)
}
read_db $in_db
flow_hook design_read
read_sdc $sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* *_ASAP7_75t_R}
set block [ord::get_db_block]
set plan [read_plan $out_dir/cluster.plan]

set swapped [scan_swap scan_en]
puts "scan flip-flops swapped in: $swapped"

# Cells live in narrow channels: a low target keeps them spread along them.
global_placement -timing_driven -density 0.45

# The top's eight chains use scan_in[23:16]; the tiles' strings use the
# rest. Wires may cross the tiles only on M7, which is vertical.
set sync_paths {}
foreach {module path} [exec python3 $flow_dir/units.py --rtl-dir $rtl_dir --top bcg_cluster --find sync_cell] {
  lappend sync_paths $path
}

# No chain starts on a flop of the ring domain. In the test modes the ring
# branch runs on scan_clk0 but, balanced against the tiles, about 100 ps
# after the mean arrival that the scan-in ports count from, so a first flop
# there misses hold from the port. The port path cannot be delayed either:
# in functional mode it crosses into ring_clk under a bound of one core
# period that the port's own budget nearly fills. A core flop opens the chain
# instead, and the hop into the ring domain inside the chain, bounded from
# its launching flop, takes the hold delay.
set muxes [clock_muxes {clk ring_clk} {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set ring_flops [dict create]
set nets [list [[[$block findInst [dict get $muxes ring]] findITerm Y] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        dict set ring_flops [$inst getName] 1
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "ring-domain flops kept from the chains' first places: [dict size $ring_flops]"

scan_stitch 8 16 scan_en $out_dir/scan_chains.txt $sync_paths vertical $ring_flops

detailed_placement

# The SRAMs stand in their tiles' notches, inside the tiles' boxes, which the
# placement check counts as overlaps of macros. Those overlaps are accepted
# where the SRAM lies wholly in its tile's notch; any other finding fails the
# stage. The check and the reading of its messages are the layout tool's
# step (placement_findings in the hooks).
set placement [flow_step placement_findings]
set notch [lindex [dict get [read_plan [file dirname $out_dir]/tile/tile.plan] notch] 0]
set accepted 0
foreach pair [dict get $placement overlaps] {
  lassign $pair first second
  set tile [$block findInst $first]
  set sram [$block findInst $second]
  if {[[$tile getMaster] getName] ne "bcg_tile"} {
    lassign [list $sram $tile] tile sram
  }
  lassign [$tile getLocation] tile_x tile_y
  set box [$sram getBBox]
  lassign $notch x0 y0 x1 y1
  if {[[$tile getMaster] getName] eq "bcg_tile" && [[$sram getMaster] isBlock]
      && [$box xMin] >= $tile_x + [microns $x0] && [$box yMin] >= $tile_y + [microns $y0]
      && [$box xMax] <= $tile_x + [microns $x1] && [$box yMax] <= $tile_y + [microns $y1]} {
    incr accepted
  }
}
set findings [dict get $placement findings]
if {$accepted == 32 && [llength [dict get $placement overlaps]] == 32 && [llength $findings] == 0} {
  set placement_state pass
  set placement_text "legal but for the 32 SRAMs in their tiles' notches, which the check counts as overlaps"
} else {
  set placement_state fail
  set placement_text "placement check: $accepted overlaps in notches of [llength [dict get $placement overlaps]]; [join $findings {; }]"
}
flow_step stage_checks power_grid [list placement_in_notches $placement_state $placement_text]

# Channel utilization: top cells over the rows' area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / 1e6}]
}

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
puts $report "row_area_um2 [format %.1f $row_area]"
puts $report "utilization_rows_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]"
puts $report "worst_slack_ps [format %.1f $worst]"
puts $report "route_usage_pct $usage"
puts $report "route_overflow $overflow"
close $report
