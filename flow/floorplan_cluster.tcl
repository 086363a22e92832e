# Cluster floorplan stage (flow notes: stage scripts).

source [file dirname [info script]]/setup.tcl

set netlist [require_env NETLIST]
set out_dir [require_env OUT_DIR]
set tile_dir [file dirname $out_dir]/tile
set tile_lef $tile_dir/tile.lef
if {[info exists ::env(TILE_LEF)] && [file exists $::env(TILE_LEF)]} {
  set tile_lef $::env(TILE_LEF)
}
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)]} {
  set rtl_dir $::env(RTL_DIR)
}
file mkdir $out_dir

read_lef $tile_lef
read_verilog $netlist
link_design bcg_cluster
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Units that get regions, each grown from its registers through the gates
# ahead of them
set units [find_units bcg_cluster $rtl_dir]
set seeds [dict create]
dict for {module list} $units {
  foreach {path cells} $list {
    dict set seeds $path $cells
  }
}
set grown [grow_groups $seeds]
set region_cells [dict create scalar {} stream {} ring {}]
foreach {module name} {scalar_unit scalar stream_unit stream ring_node ring} {
  if {![dict exists $units $module]} {
    error "no instance of $module in the netlist"
  }
  foreach {path cells} [dict get $units $module] {
    dict lappend region_cells $name {*}[dict get $grown $path]
  }
}

# The ring reset's synchroniser stands beside its port on the west edge.
# From the ring node's region in the south middle, the reset crossed about
# 270 um of the die to reach it and missed its bound of one core period
# after the port by 77 ps (R20); its output is a core-clocked signal with a
# whole period to the crossings that it resets.
set ring_cells {}
set reset_cells {}
foreach inst [dict get $region_cells ring] {
  if {[string match u_ring_node.u_ring_reset_sync.* [$inst getName]]} {
    lappend reset_cells $inst
  } else {
    lappend ring_cells $inst
  }
}
if {[llength $reset_cells] != 2} {
  error "the ring reset synchroniser has [llength $reset_cells] flip-flops in the ring node, not 2"
}
dict set region_cells ring $ring_cells
dict set region_cells ring_reset $reset_cells

# The first stage takes the port itself. Synthesis fed it through the pair of
# inverters that drives the ring node's resets, which stands with the ring
# node, so the path ran there and back.
set first ""
foreach inst $reset_cells {
  if {[string match *.first* [$inst getName]]} {
    set first $inst
  }
}
set port_net [$block findNet ring_rst_n]
set data_pin [$first findITerm D]
set net [$data_pin getNet]
set inversions 0
while {$net ne $port_net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName] -> kind]} {
    error "the ring reset synchroniser's first stage is not fed from ring_rst_n through buffers and inverters"
  }
  if {$kind eq "INV"} {
    incr inversions
  }
  set net [[$driver findITerm A] getNet]
}
if {$inversions % 2 != 0} {
  error "the ring reset synchroniser's first stage takes ring_rst_n inverted"
}
$data_pin disconnect
$data_pin connect $port_net

set units_file $out_dir/units.plan
set channel [open $units_file w]
dict for {name cells} $region_cells {
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [scan_area $inst]}]
  }
  puts $channel "unit $name $area"
}
close $channel

set plan_file $out_dir/cluster.plan
exec python3 $flow_dir/cluster_plan.py --tile-plan $tile_dir/tile.plan --units $units_file --out $plan_file
set plan [read_plan $plan_file]
lassign [lindex [dict get $plan die] 0] die_x0 die_y0 die_x1 die_y1
puts "cluster $die_x1 x $die_y1 um"

initialize_floorplan -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $die_x0 $die_y0 $die_x1 $die_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Tiles in the serpentine, all in R0
set tile_of [dict create]
foreach row [dict get $plan tile] {
  lassign $row index column tile_row x y
  dict set tile_of $index [list $x $y]
}
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bcg_tile"} {
    continue
  }
  if {![regexp {([0-9]+)$} [$inst getName] -> index] || ![dict exists $tile_of $index]} {
    error "tile instance [$inst getName] has no place in the serpentine"
  }
  lassign [dict get $tile_of $index] x y
  $inst setOrient R0
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  dict set tiles $inst $index
}
if {[dict size $tiles] != 8} {
  error "found [dict size $tiles] tiles, not 8"
}

# SRAMs in their tile's notch. The tile and slot come from the tile port that
# drives the SRAM's address.
set slots [dict create]
foreach row [dict get $plan sram] {
  lassign $row index slot master orient x y
  dict set slots $index,$slot [list $orient $x $y]
}
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set address_pin addr_in\[0\]
  } elseif {$master eq "fakeregfile_64x64"} {
    set address_pin raddr_in\[0\]
  } else {
    continue
  }
  set net [[$inst findITerm $address_pin] getNet]
  set slot ""
  foreach iterm [$net getITerms] {
    if {[dict exists $tiles [$iterm getInst]]} {
      regexp {^(coef|vec[0-2])_} [[$iterm getMTerm] getName] -> slot
      set index [dict get $tiles [$iterm getInst]]
    }
  }
  if {$slot eq ""} {
    error "[$inst getName]: no tile port drives $address_pin"
  }
  lassign [dict get $slots $index,$slot] orient x y
  $inst setOrient $orient
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 32} {
  error "placed $placed SRAMs, not 32"
}

# The nets between a tile and its SRAMs stay unbuffered. The notch has no
# rows, so a repair buffer on one of them lands in the nearest channel and
# pulls the net out of the notch: placement buffered 2,220 of them, and their
# wires overflowed the notches' edges. The tile registers every SRAM port,
# and the clock lead covers the SRAMs' hold.
set sram_nets 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "bcg_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "bcg_tile"} {
        $net setDoNotTouch 1
        incr sram_nets
      }
    }
  }
}
puts "nets between tiles and SRAMs kept unbuffered: $sram_nets"

# Rows stay clear of the tiles' whole boxes, notches included. Channels are
# 10 um wide, so their rows keep most of it.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.5 -halo_width_y 0.54

# Scalar and stream units in the central channel, ring node in the south middle
set boxes [dict create]
foreach row [dict get $plan region] {
  dict lappend boxes [lindex $row 0] [lrange $row 1 4]
}
foreach row [dict get $plan pins] {
  if {[lindex $row 0] eq "left" && "ring_rst_n" in [lrange $row 3 end]} {
    dict set boxes ring_reset [list [list 0 [lindex $row 1] 12.0 [lindex $row 2]]]
  }
}
if {![dict exists $boxes ring_reset]} {
  error "the plan places ring_rst_n on no left-edge span"
}
dict for {name box_list} $boxes {
  create_fence $name INCLUSIVE $box_list [dict get $region_cells $name]
}

source $flow_dir/pdn_cluster.tcl
flow_step stage_checks power_grid

# Pins on their edges
foreach row [dict get $plan pins] {
  set edge [lindex $row 0]
  set begin [lindex $row 1]
  set end [lindex $row 2]
  set_io_pin_constraint -pin_names [get_ports [lrange $row 3 end]] -region $edge:$begin-$end
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

save_stage $out_dir floorplan
