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
source $flow_dir/clock_cluster.tcl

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

# SRAM clocks: the trunks were chosen on placement estimates, whose error
# grows with a trunk's length (tile 1 led by 51.4 ps at FF and tile 3 by
# 174.6 ps at SS on extracted wires, R18). A tile with less than 8 ps to
# either bound of the window gets the cell and tap at the head of its trunk
# that leave it the most to both: in REL1, with 5 ps kept to each bound, the
# flat check read leads up to 5.4 ps beyond this stage's estimate, and two
# tiles missed the window by 0.1 and 0.4 ps.
set tile_latency [read_tile_latency $tile_dir/clock_latency.txt]
lassign [trim_sram_leads $tile_latency 60 170 8] trim_lines trimmed
puts [join $trim_lines \n]

# Hold cells that the extracted wires do not need. The route stage repairs
# hold on global-route estimates, some 50 ps pessimistic at FF, and its delay
# cells then cost setup: four on a ring crossing took 112 ps where the
# extracted hold slack through them was 126 ps, and the crossing missed its
# bound by 12 ps (R20). A cell goes when every path through it keeps
# HOLD_MARGIN after losing its delay, in every mode at both corners; each is
# judged again just before, on the timing as it then stands.
set hold_margin 10.0
set hold_delay {HB1xp67 20 HB2xp67 28 HB3xp67 35 HB4xp67 40 BUFx2 20}
proc hold_slack_through {pin} {
  set worst 1e9
  foreach scene {func_fast shift_fast capture_fast func_slow shift_slow capture_slow} {
    tee -variable text -quiet [list report_slack -scene $scene $pin]
    foreach {all value} [regexp -all -inline {[rf] (-?[0-9.]+|INF|-INF):} $text] {
      if {[string is double -strict $value]} {
        set factor [expr {[string match *_slow $scene] ? 0.5 : 1.0}]
        set worst [expr {min($worst, $value * $factor)}]
      }
    }
  }
  return $worst
}
proc removable_hold_cell {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(HB\dxp67|BUFx2)_} $master -> kind]} {
    return 0
  }
  set delay [dict get $::hold_delay $kind]
  return [expr {[hold_slack_through [get_pins [$inst getName]/Y]] - $delay >= $::hold_margin}]
}
set hold_cells {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_cells $inst
  }
}

# Repair. The route stage fixed hold on global-route estimates, which put
# up to four delay cells on the stream inputs; on extracted wires these
# paths then missed setup by up to 24.5 ps with 69 ps of hold in hand. Setup
# repair may take such buffers out or resize them, and hold repair mends
# only the ends that then miss: with a margin to keep in hand everywhere it
# added 1,392 buffers.
remove_fillers
global_route -start_incremental
set hold_removed 0
foreach inst $hold_cells {
  if {[removable_hold_cell $inst] && ![catch {remove_buffers [list [$inst getName]]}]} {
    incr hold_removed
  }
}
puts "eco: $hold_removed of [llength $hold_cells] hold cells taken out on extracted wires"
repair_timing -setup -setup_margin 3 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0 -hold_missed_only
detailed_placement

# Nets whose pins changed, or whose cells moved or changed size, lose their
# wires and are routed again; the rest keep theirs.
proc unroute_changed {cells_before pins_before} {
  set block [ord::get_db_block]
  set touched_cells {}
  dict for {name state} [cell_states] {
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
  return [list $touched_cells $rerouted]
}
lassign [unroute_changed $cells_before $pins_before] touched_cells rerouted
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

# Second trim, on this stage's own routed wires. A tap moved up the branch
# is judged above without the wire that will join it to the trunk's head (the
# extracted net predates the pin): on the first run with the 8 ps margin,
# tile 1 then read 9.3 ps less lead at FF in the flat check than estimated,
# and missed the window. Here the leads are measured on the new wires, and
# only the head's cell is changed, which keeps every net's wires valid for
# the estimate.
set cells_before [cell_states]
set pins_before [net_pins]
lassign [trim_sram_leads $tile_latency 60 170 8 0] retrim_lines retrimmed
puts [join $retrim_lines \n]
if {[llength $retrimmed] > 0} {
  remove_fillers
  global_route -start_incremental
  detailed_placement
  lassign [unroute_changed $cells_before $pins_before] retouched rererouted
  lappend touched_cells {*}$retouched
  incr rerouted $rererouted
  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
  set markers [count_markers $out_dir/eco_drc.rpt]
  fill_rows
  set antennas [check_antennas -report_file $out_dir/eco_antennas.rpt]
  check_run {routed route_violations antennas power_grid}
  save_stage $out_dir eco
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/eco.spef
  read_spef $out_dir/eco.spef
  read_modes_again
}
foreach line $retrim_lines {
  lappend trim_lines [string map {sram_trim sram_retrim} $line]
}
set after [scene_slacks]
set lines [list "hold_cells_before [llength $hold_cells]" "hold_cells_removed $hold_removed" "eco_cells [llength $touched_cells]" "eco_nets $rerouted" "router_markers $markers" \
  "antenna_violations $antennas" {*}$trim_lines {*}[sram_clock_leads $tile_latency]]
foreach line $before {
  lappend lines "before_$line"
}
lappend lines {*}$after
write_report $out_dir/eco.rpt $lines
puts [join $lines \n]
