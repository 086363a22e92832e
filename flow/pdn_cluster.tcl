# Cluster power grid, sourced by floorplan_cluster.tcl with $plan set.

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

# M8 and M9 carry no signal, so both are a mesh of wide pairs over the whole
# die. The drop of the 1.6 um M9 pairs 50 um apart under the bump columns was
# most of sign-off's 7.06% (S09): with M9 and its vias taken as ideal, an own
# estimate of the same layout fell from 57.6 to 22.9 mV, and with M8 too to
# 15.5 mV (R19). M9 pairs of 2.0 um straps (the deck's widest) at 6.25 um,
# eight to the bump pitch, so that every bump column sees the same straps
# under its pad; M8 pairs of 1.8 um straps at 5.6 um, narrower than the
# 1.805 um above which the kit asks for two cuts in every via.
lassign [lindex [dict get $plan bump_grid] 0] bump_x0 bump_y0 bump_columns bump_rows bump_pitch
set mesh_width 2.0
set mesh_spacing 1.125
set mesh_pitch [expr {$bump_pitch / 8.0}]
set mesh_offset [expr {$mesh_width + $mesh_spacing / 2}]
set m8_width 1.8
set m8_spacing 1.0
set m8_pitch 5.6

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset [expr {fmod($bump_y0 - $m8_width - $m8_spacing / 2, $m8_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {fmod($bump_x0 - $mesh_offset, $mesh_pitch)}]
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
# M7 straps. Each SRAM drew up to 8 mA through them while its clocks ran
# every cycle, and 0.12 and 0.288 um straps every 5.4 um took 12.7 mV of the
# drop at the worst SRAM (R19), so both are pairs of wide straps every 3 um
# (0.504 um on M5, 0.544 um on M6, widths that the kit's width tables
# allow). The macros obstruct M1 to M4 only. The straps keep 1 um from
# either edge, clear of the pins' access on M5: at 2.4 um the last M5 pair
# of each register file lay over its pin edge, and the wires from its read
# port to the tile overflowed there.
set sram_pair_pitch 3.0
foreach master {fakeram7_64x256 fakeregfile_64x64} {
  set cell [[ord::get_db] findMaster $master]
  set width [to_microns [$cell getWidth]]
  set height [to_microns [$cell getHeight]]
  set m5_pairs [expr {int(($width - 2.0 - 1.104) / $sram_pair_pitch) + 1}]
  set m6_pairs [expr {int(($height - 2.0 - 1.216) / $sram_pair_pitch) + 1}]
  define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells $master -grid_over_boundary
  add_pdn_stripe -grid sram_$master -layer M5 -width 0.504 -spacing 0.096 -pitch $sram_pair_pitch -offset 1.0 \
    -number_of_straps $m5_pairs
  add_pdn_stripe -grid sram_$master -layer M6 -width 0.544 -spacing 0.128 -pitch $sram_pair_pitch -offset 1.0 \
    -number_of_straps $m6_pairs
  add_pdn_connect -grid sram_$master -layers {M4 M5}
  add_pdn_connect -grid sram_$master -layers {M5 M6}
  add_pdn_connect -grid sram_$master -layers {M6 M7} -cut_pitch 0.078
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
