# Tile floorplan stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl

set netlist [require_env NETLIST]
set out_dir [require_env OUT_DIR]
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
file mkdir $out_dir

read_verilog $netlist
link_design bcg_tile
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Design units
set units [find_units bcg_tile $rtl_dir]
foreach module {fma_lane chain_adder sequencer halo_fifo} {
  if {![dict exists $units $module]} {
    error "no instance of $module in the netlist"
  }
}

proc area_of {cells} {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [scan_area $inst]}]
  }
  return $area
}

# Each halo FIFO belongs to the edge whose ports its cells touch.
proc halo_side {cells} {
  set votes [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[regexp {^halo_([nsew])_} [$bterm getName] -> side]} {
          dict incr votes $side
        }
      }
    }
  }
  set best ""
  dict for {side count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $side
    }
  }
  return $best
}

# Every unit instance seeds a group, which then takes the gates ahead of it.
set seeds [dict create]
dict for {module list} $units {
  foreach {path cells} $list {
    dict set seeds $path $cells
  }
}
set grown [grow_groups $seeds]

set groups [dict create]
set lane 0
foreach {path cells} [dict get $units fma_lane] {
  dict set groups lane$lane [dict get $grown $path]
  incr lane
}
if {$lane < 1 || $lane > 2} {
  error "expected one or two FMA lanes, found $lane"
}
foreach {path cells} [dict get $units halo_fifo] {
  set side [halo_side $cells]
  if {$side eq "" || [dict exists $groups halo_$side]} {
    error "halo FIFO $path has no edge of its own"
  }
  dict set groups halo_$side [dict get $grown $path]
}
set corner_cells {}
foreach module {chain_adder sequencer} {
  foreach {path cells} [dict get $units $module] {
    lappend corner_cells {*}[dict get $grown $path]
  }
}
dict set groups corner $corner_cells

# Outline from the area after the scan swap
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_area [expr {$cell_area + [scan_area $inst]}]
}
set units_file $out_dir/units.plan
set channel [open $units_file w]
puts $channel "cell_area $cell_area"
dict for {name cells} $groups {
  puts $channel "unit $name [area_of $cells]"
}
close $channel

set plan_file $out_dir/tile.plan
exec python3 $flow_dir/tile_plan.py outline --platform $platform_dir --units $units_file --out $plan_file
set plan [read_plan $plan_file]
lassign [lindex [dict get $plan die] 0] die_x0 die_y0 die_x1 die_y1
lassign [lindex [dict get $plan notch] 0] notch_x0 notch_y0 notch_x1 notch_y1
puts "tile $die_x1 x $die_y1 um, notch [expr {$notch_x1 - $notch_x0}] x [expr {$notch_y1 - $notch_y0}] um,\
  utilization [dict get $plan utilization] over the L"

# Die and rows
initialize_floorplan -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $die_x0 $die_y0 $die_x1 $die_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Rows beside the notch end at its west edge; rows inside it go.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [microns $notch_y0] || [$box xMax] <= [microns $notch_x0]} {
    continue
  }
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set sites [expr {([microns $notch_x0] - $row_x) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
}

# Notch keep-out on every tile layer. The M1 and M2 blockages start 0.1 um
# inside the notch, since the rails of the rows at its edges are centred on
# the edge and pdngen drops a rail that touches a blockage.
set rail_clearance 0.1
foreach layer {M1 M2 M3 M4 M5 M6} {
  set y0 $notch_y0
  set x0 $notch_x0
  if {$layer in {M1 M2}} {
    set y0 [expr {$notch_y0 + $rail_clearance}]
    set x0 [expr {$notch_x0 + $rail_clearance}]
  }
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [microns $x0] [microns $y0] [microns $notch_x1] [microns $notch_y1]
}
odb::dbBlockage_create $block [microns $notch_x0] [microns $notch_y0] [microns $notch_x1] [microns $notch_y1]

# Taps and end caps. The shortest rows, beside the notch, are the west
# arm's width, several tap pitches long.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Placement regions
foreach row [dict get $plan region] {
  lassign $row name x0 y0 x1 y1
  create_fence $name INCLUSIVE [list [list $x0 $y0 $x1 $y1]] [dict get $groups $name]
}

source $flow_dir/pdn_tile.tcl
flow_step stage_checks power_grid

# M5 straps along the south arm's inner edge, which the vector memory pins avoid
set straps_file $out_dir/straps.plan
set channel [open $straps_file w]
set edge_y [microns $notch_y0]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      if {[$box yMin] < $edge_y && [$box yMax] >= $edge_y - [microns 1.5]} {
        puts $channel "m5 [to_microns [$box xMin]] [to_microns [$box xMax]]"
      }
      # Straps that reach the outer north and south edges
      if {[$box yMax] >= [$die yMax] - [microns 1.5]} {
        puts $channel "m5_top [to_microns [$box xMin]] [to_microns [$box xMax]]"
      }
      if {[$box yMin] <= [$die yMin] + [microns 1.5]} {
        puts $channel "m5_bottom [to_microns [$box xMin]] [to_microns [$box xMax]]"
      }
    }
  }
}
close $channel

# SRAM port pins on the notch edges, facing the SRAM pins
set pins_file $out_dir/pins.plan
exec python3 $flow_dir/tile_plan.py pins --platform $platform_dir --plan $plan_file \
  --straps $straps_file --out $pins_file
foreach row [dict get [read_plan $pins_file] pin] {
  lassign $row port layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

# Other pins on the outer edges. The notch's outer edges carry none.
foreach row [dict get $plan pins] {
  set edge [lindex $row 0]
  set begin [lindex $row 1]
  set end [lindex $row 2]
  set ports [get_ports [lrange $row 3 end]]
  set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}
# The pin placer orders the outer pins and keeps the M5 ones clear of the
# tile's M5 straps and of the via stacks under the cluster's M7 straps, but
# packs them two tracks apart; tile_plan.py then spreads each edge to the
# plan's track distance with the least movement, and the pins are fixed there.
# (tile_plan.py takes the channel width from $flow_dir/cluster_plan.py.)
set excludes_file $out_dir/pin_excludes.plan
exec python3 $flow_dir/tile_plan.py excludes --platform $platform_dir --plan $plan_file \
  --straps $straps_file --out $excludes_file
set excludes [list -exclude top:$notch_x0-$notch_x1 -exclude right:$notch_y0-$notch_y1]
foreach row [dict get [read_plan $excludes_file] exclude] {
  lassign $row edge begin end
  lappend excludes -exclude $edge:$begin-$end
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks {*}$excludes

set placed_file $out_dir/pins_placed.plan
set channel [open $placed_file w]
set die_x1 [to_microns [$die xMax]]
set die_y1 [to_microns [$die yMax]]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [to_microns [$box xMin]]
      set y0 [to_microns [$box yMin]]
      set x1 [to_microns [$box xMax]]
      set y1 [to_microns [$box yMax]]
      set layer [[$box getTechLayer] getName]
      if {$y0 <= 0.0} {
        set edge bottom
      } elseif {$y1 >= $die_y1} {
        set edge top
      } elseif {$x0 <= 0.0} {
        set edge left
      } elseif {$x1 >= $die_x1} {
        set edge right
      } else {
        continue
      }
      puts $channel "placed [$bterm getName] $edge $layer $x0 $y0 $x1 $y1"
    }
  }
}
close $channel
set spread_file $out_dir/pins_spread.plan
exec python3 $flow_dir/tile_plan.py spread --platform $platform_dir --plan $plan_file \
  --pins $placed_file --excludes $excludes_file --out $spread_file
foreach row [dict get [read_plan $spread_file] pin] {
  lassign $row port layer x y width height
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
}

save_stage $out_dir floorplan
