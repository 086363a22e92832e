# Cluster power grid: rails in the channels, M7 straps onto the tiles' M6
# pins and the SRAM grids, an M8 mesh, and M9 pairs under the bump columns.
# Sourced by floorplan_cluster.tcl with $plan set.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# M7 pitch: twelve straps a tile pitch, one pair centred in each channel,
# at the places that the tile's plan gives (the tile keeps its north and
# south pins clear of them). pdngen's offset is the first strap's centre.
lassign [lindex [dict get $plan top_m7] 0] m7_pitch m7_first m7_width m7_spacing
set tile0_x [lindex [lindex [dict get $plan tile] 0] 3]
set m7_offset [expr {fmod($tile0_x + $m7_first, $m7_pitch)}]

# M9 pairs centred under the bump columns. M8 carries no signal, so its pairs
# run every 5.4 um: with M8 only under the bump rows, 50 um apart, the
# current of the north border and of each SRAM ran up to 33 um along one
# 0.544 um M7 strap, and sign-off read 12.4% of drop at the second row's
# stacked SRAMs and 8.8% at the cells beside them (S07).
lassign [lindex [dict get $plan bump_grid] 0] bump_x0 bump_y0 bump_columns bump_rows bump_pitch
set mesh_width 1.6
set mesh_spacing 2.0
set mesh_offset [expr {$mesh_width + $mesh_spacing / 2}]
set m8_width 1.2
set m8_spacing 1.5
set m8_pitch 5.4

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {fmod($bump_y0 - $mesh_offset, $m8_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
  -offset [expr {$bump_x0 - $mesh_offset}]
add_pdn_connect -grid core -layers {M1 M2}
# The stacks from the rails to M7 get the V6 pitch that the kit's spacing
# needs: at the default pitch sign-off's deck found 29,759 V6 spacing
# markers in them (S07).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default cut arrays between M8 and M9 break the kit's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 straps meet the M7 straps. pdngen's default V6 cuts stand
# too close for the kit's spacing rule.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells bcg_tile -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 and M6 straps over each macro cross its M4 supply pins and the
# M7 straps.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} \
  -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
