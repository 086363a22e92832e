# Tile power grid, sourced by floorplan_tile.tcl with $plan, $block, $tech set.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_pitch 5.4
set m5_offset 0.300
set m6_offset 0.513

# Lane straps go in first, between the places of the main straps, while
# blockages cover everything outside the lane regions. pdngen cuts straps at
# blockages, and the main grid's vias reach the pieces later.
set lane_boxes {}
foreach row [dict get $plan region] {
  if {[string match lane* [lindex $row 0]]} {
    lappend lane_boxes [lrange $row 1 4]
  }
}
lassign [lindex [dict get $plan die] 0] die_x0 die_y0 die_x1 die_y1
set xs [lsort -real -unique [list $die_x0 $die_x1 {*}[lmap box $lane_boxes {lindex $box 0}] {*}[lmap box $lane_boxes {lindex $box 2}]]]
set ys [lsort -real -unique [list $die_y0 $die_y1 {*}[lmap box $lane_boxes {lindex $box 1}] {*}[lmap box $lane_boxes {lindex $box 3}]]]
set outside {}
foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set inside 0
    foreach box $lane_boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} {
        set inside 1
      }
    }
    if {!$inside} {
      foreach layer {M5 M6} {
        lappend outside [odb::dbObstruction_create $block [$tech findLayer $layer] \
          [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
      }
    }
  }
}

define_pdn_grid -name lanes -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset [expr {$m5_offset + $strap_pitch / 2}]
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
  -offset [expr {$m6_offset + $strap_pitch / 2}]
add_pdn_connect -grid lanes -layers {M5 M6}
pdngen

foreach obstruction $outside {
  odb::dbObstruction_destroy $obstruction
}
pdngen -reset

# Main grid over the L. The M6 straps are the tile's supply pins.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
