# Cluster ECO on the routed database: timing repair on extracted wires, then
# an incremental route of the nets that it touched.
#   OUT_DIR      build/cluster; gets eco.odb, eco.def, eco.spef and eco.rpt
#   IN_DB        routed database (default OUT_DIR/route.odb)
#   TILE_DIR     build/tile
#   TILE_LEF     the tile's abstract (default TILE_DIR/views/bcg_tile.lef)
#   TILE_LIB     the tile's SS timing model; the FF one is read beside it
#   SDC, SDC_SHIFT, SDC_CAPTURE  constraints of the three modes
#   THREADS      at most 8

source [file dirname [info script]]/setup.tcl
source $flow_dir/timing.tcl
source $flow_dir/route_steps.tcl

set out_dir [require_env OUT_DIR]
set tile_dir [require_env TILE_DIR]
set in_db $out_dir/route.odb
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
set block [ord::get_db_block]

# Extracted timing of the routed database
extract_parasitics -ext_model_file $rules
write_spef $out_dir/eco_before.spef
read_spef $out_dir/eco_before.spef
# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read: read them again on the extracted wires, as
# sign-off reads them. Read before the extraction, they had put one scan
# input path 23 ps from where it stands (-2.9 ps of hold in shift mode).
read_modes_again
set before [scene_slacks]

# Cells and connections before the repair
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set cells_before [cell_states]
set pins_before [net_pins]

# Repair. The route stage fixed hold on global-route estimates, which put
# up to four delay cells on the stream inputs; on extracted wires these
# paths then missed setup by up to 24.5 ps with 69 ps of hold in hand. Setup
# repair may take such buffers out or resize them, and hold repair mends
# only the ends that then miss: with a margin to keep in hand everywhere it
# added 1,392 buffers.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement

# Nets whose pins changed, or whose cells moved or changed size, lose their
# wires and are routed again; the rest keep theirs.
set cells_after [cell_states]
set touched_cells {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend touched_cells $name
  }
}
set rerouted 0
dict for {name names} [net_pins] {
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names}]
  if {!$changed} {
    foreach pin $names {
      if {[lindex [split $pin /] 0] in $touched_cells} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: [llength $touched_cells] cells new, moved or resized; $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
set markers [count_markers $out_dir/eco_drc.rpt]
fill_rows
set antennas [check_antennas -report_file $out_dir/eco_antennas.rpt]
check_run {routed route_violations antennas power_grid}
save_stage $out_dir eco

# Extracted timing after the ECO
extract_parasitics -ext_model_file $rules
write_spef $out_dir/eco.spef
read_spef $out_dir/eco.spef
read_modes_again
set after [scene_slacks]
set lines [list "eco_cells [llength $touched_cells]" "eco_nets $rerouted" "router_markers $markers" \
  "antenna_violations $antennas"]
foreach line $before {
  lappend lines "before_$line"
}
lappend lines {*}$after
write_report $out_dir/eco.rpt $lines
puts [join $lines \n]
