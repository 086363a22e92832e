# Cluster ECO stage on the routed database (flow notes: stage scripts).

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
set block [ord::get_db_block]

# Extracted timing of the routed database
extract_wires $out_dir/eco_before.spef $tile_lef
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
# 174.6 ps at SS on extracted wires, R18). The lead is measured as the flat
# check counts it (tile_sram_lead_flat, on OpenROAD's extraction), and a
# tile with less than SRAM_MARGIN to either bound of the window gets the cell
# and tap at the head of its trunk that leave it the most to both. The
# margin is the 5 ps that the leads keep in the flat check and 1 ps for what
# the estimate missed on release 1.1's layout (0.3 ps) and for the wires of
# the ECO's reroute.
set sram_margin 6.0
set tile_latency [read_tile_latency $tile_dir/clock_latency.txt [list $tile_lib [string map {_SS. _FF.} $tile_lib]]]
lassign [trim_sram_leads $tile_latency 60 170 $sram_margin] trim_lines trimmed
puts [join $trim_lines \n]

# The hold cells on the fanin of each end that misses MARGIN at any corner
# grow one size (HB1 to HB2 and so on), where the end's setup slack at SS
# keeps SETUP_MARGIN plus the 15 ps that a step costs there at most. Returns
# the number of cells swapped.
proc upsize_hold_cells {margin setup_margin} {
  set swapped 0
  set ends {}
  foreach scene {func_fast shift_fast capture_fast func_slow shift_slow capture_slow} {
    foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  foreach end [lsort -unique $ends] {
    set pin [get_pins $end]
    set setup 1e9
    foreach scene {func_slow shift_slow capture_slow} {
      tee -variable text -quiet [list report_slack -scene $scene $pin]
      foreach {all value} [regexp -all -inline {:(-?[0-9.]+)} $text] {
        set setup [expr {min($setup, $value)}]
      }
    }
    if {$setup < $setup_margin + 15.0} {
      puts "eco: [get_full_name $pin] misses hold, but its setup slack ($setup ps) leaves no room"
      continue
    }
    set net [get_nets -of_objects $pin]
    while {1} {
      set driver ""
      foreach candidate [get_pins -of_objects $net] {
        if {[get_property $candidate direction] eq "output"} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {![string match hold* $name]} {
        break
      }
      set next [dict get {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
        HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L} [get_property $cell ref_name]]
      if {$next ne [get_property $cell ref_name]} {
        replace_cell $cell $next
        incr swapped
      }
      set net [get_nets -of_objects [get_pins $name/A]]
    }
  }
  puts "eco: $swapped hold cells grown one size"
  return $swapped
}

# Repair on extracted wires: setup first, then hold, once. No earlier stage
# repairs hold: on global-route estimates, some 50 ps pessimistic at FF, the
# route stage had put in 7,288 hold cells, and their delay then cost setup (a
# ring crossing missed its bound by 12 ps behind four of them, R20). HOLD_MARGIN
# is kept in hand against the wires of the incremental route below and the
# tile's timing model, whose hold at FF lies within 1.1 ps of the flat check's
# at every tile pin (R27; the flow notes derive the margin).
set hold_margin 9.0
# Setup is repaired with SETUP_MARGIN in hand beyond the +30 ps that sign-off
# is to keep, for the hold cells and the reroute that follow: with 3 ps, the
# worst output path read +3.7 ps here and -6.1 ps after them (R25).
set setup_margin 35.0
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
# Hold is repaired only at the ends that miss the margin (the layout tool's
# step repair_missed_hold): a repair that also keeps slack in hand at ends
# that meet it put 12,437 cells in, most of them on scan hops with 8 to 20 ps
# of hold already (R25), and reached its cap of 20% of the instances once
# with ends still missing, so the cap is raised.
# The same setup margin binds the hold repair, which else takes setup down to
# zero: its cells on a ready input's shared stretch left +15.6 ps (R25).
flow_step repair_missed_hold $hold_margin $setup_margin
# Where the repair found no room for another cell (the reset synchroniser
# beside the west ports kept +3.4 ps), the hold cells already on the path
# grow one size, if the end keeps the setup margin
upsize_hold_cells $hold_margin $setup_margin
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
flow_step stage_checks {routed route_violations antennas power_grid}
save_stage $out_dir eco

# Extracted timing after the ECO
extract_wires $out_dir/eco.spef $tile_lef
read_modes_again

# Second trim, on this stage's own routed wires. A tap moved up the branch
# is judged above without the wire that will join it to the trunk's head (the
# extracted net predates the pin): on the first run with an 8 ps margin,
# tile 1 then read 9.3 ps less lead at FF in the flat check than estimated,
# and missed the window. Here the leads are measured on the new wires, and
# only the head's cell is changed, which keeps every net's wires valid for
# the estimate.
# Setup is repaired again on these wires where the hold cells and the
# reroute took it under SETUP_MARGIN (35.6 to 31.0 ps at SS on the cache
# build, R25), with sizing and buffering only, so that no hold cell goes.
set cells_before [cell_states]
set pins_before [net_pins]
lassign [trim_sram_leads $tile_latency 60 170 $sram_margin 0] retrim_lines retrimmed
puts [join $retrim_lines \n]
set worst_setup 1e9
foreach line [scene_slacks] {
  if {[regexp {^setup_\S+_ps (\S+)$} $line -> value] && [string is double -strict $value]} {
    set worst_setup [expr {min($worst_setup, $value)}]
  }
}
if {$worst_setup < $setup_margin} {
  puts "eco: setup $worst_setup ps, under $setup_margin: repaired again"
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  global_route -end_incremental
  lappend retrimmed setup
}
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
  flow_step stage_checks {routed route_violations antennas power_grid}
  save_stage $out_dir eco
  extract_wires $out_dir/eco.spef $tile_lef
  read_modes_again
}
# Hold once more where the second trim's reroute took an end under the
# aim of 5 ps and 2 ps for this last route: a trunk head that the trim moved
# left its old clock net on a longer wire, and a register pair beside it lost
# 7.6 ps of hold (R27). Only the ends that miss are padded.
set final_hold_margin 7.0
set worst_hold 1e9
foreach line [scene_slacks] {
  if {[regexp {^hold_\S+_ps (\S+)$} $line -> value] && [string is double -strict $value]} {
    set worst_hold [expr {min($worst_hold, $value)}]
  }
}
if {$worst_hold < $final_hold_margin} {
  puts "eco: hold $worst_hold ps after the trims, under $final_hold_margin: repaired again"
  set cells_before [cell_states]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  flow_step repair_missed_hold $final_hold_margin $setup_margin
  upsize_hold_cells $final_hold_margin $setup_margin
  detailed_placement
  lassign [unroute_changed $cells_before $pins_before] retouched rererouted
  lappend touched_cells {*}$retouched
  incr rerouted $rererouted
  global_route -end_incremental
  detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
  set markers [count_markers $out_dir/eco_drc.rpt]
  fill_rows
  set antennas [check_antennas -report_file $out_dir/eco_antennas.rpt]
  flow_step stage_checks {routed route_violations antennas power_grid}
  save_stage $out_dir eco
  extract_wires $out_dir/eco.spef $tile_lef
  read_modes_again
}
foreach line $retrim_lines {
  lappend trim_lines [string map {sram_trim sram_retrim} $line]
}
set after [scene_slacks]
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
set lines [list "hold_cells $hold_cells" "eco_cells [llength $touched_cells]" "eco_nets $rerouted" "router_markers $markers" \
  "antenna_violations $antennas" {*}$trim_lines {*}[sram_clock_leads $tile_latency flat]]
foreach line $before {
  lappend lines "before_$line"
}
lappend lines {*}$after
write_report $out_dir/eco.rpt $lines
puts [join $lines \n]
