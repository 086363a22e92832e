# Clock pins reached by test_mode, scan_en and the SRAM enables (R32).
# Run from the repository root in openroad, one session a mode and corner:
#   RELEASE=<build folder> MODE=func CORNER=FF LIBS=<folder> OUT=<folder> \
#     openroad -no_splash -no_init -threads 2 -exit runs/R32_clock_pin_races.tcl
# LIBS holds run-time copies of the kit's sequential Liberty in which the
# clock gates' falling output arc has no condition, as sign-off reads them.
# TRANSITION=scan_en or test_mode frees that input from its case analysis
# and launches it on scan_clk0 at the port, so that its change is timed.

set release $::env(RELEASE)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set transition [expr {[info exists ::env(TRANSITION)] ? $::env(TRANSITION) : ""}]
set name ${mode}_${corner}[expr {$transition ne "" ? "_$transition" : ""}]

# Libraries, layout and sign-off's parasitics
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $kit/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $kit/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $::env(LIBS)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $kit/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $kit/fakeram7_64x256.lib
read_liberty $kit/fakeregfile_64x64.lib
set cluster_spef $release/signoff/cluster/parasitics/${corner}.spef
read_liberty $release/tile/views/bcg_tile_${corner}.lib
read_db $release/signoff/cluster/layout/final.odb
read_spef $cluster_spef

# The mode's constraints on the built tree, clocks propagated, then the
# parasitics again so that the SDC's port loads reach the reduced nets
set ::clock_tree_built 1
read_sdc constraints/cluster_${mode}.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
read_spef $cluster_spef

# A mode change, timed as a path launched at the port on phase 0
if {$transition ne ""} {
  unset_case_analysis [get_ports $transition]
  set_input_delay 0 -clock scan_clk0 [get_ports $transition]
}

set report [open $out/$name.txt w]

proc slack_text {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return "untimed"
  }
  return [format %.1f $value]
}

proc clock_names {pin} {
  set names [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
  return [expr {[llength $names] ? [join $names ,] : "none"}]
}

# Clock-entry multiplexers and the clocks that reach the tiles
foreach tile {0 1 2 3 4 5 6 7} {
  puts $report "tile_clock u_tile$tile/clk [clock_names [get_pins u_tile$tile/clk]]"
}
set mode_pins [get_pins -of_objects [get_nets test_mode] -filter "direction == input"]
set mode_buffer [get_cells -of_objects $mode_pins]
set mode_net [get_full_name [get_nets -of_objects [get_pins -of_objects $mode_buffer -filter "direction == output"]]]
set muxes {}
foreach gate [get_cells -filter "ref_name =~ OA222*" *] {
  set select [get_pins -of_objects $gate -filter "lib_pin_name == B1"]
  set output [get_pins -of_objects $gate -filter "lib_pin_name == Y"]
  if {[get_full_name [get_nets -of_objects $select]] ne $mode_net} {
    continue
  }
  lappend muxes $gate
  puts $report "clock_mux [get_full_name $gate] [get_property $gate ref_name] select=[sta::pin_sim_logic_value $select] out=[clock_names $output]"
}

# SRAM clock gates: logic values, clocks and gating checks on the enable
set gates [get_cells -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set values {}
  foreach pin {ENA SE GCLK} {
    lappend values $pin=[sta::pin_sim_logic_value [get_pins $gate_name/$pin]]
  }
  set enable [get_pins $gate_name/ENA]
  set test [get_pins $gate_name/SE]
  puts $report [format "gate %s %s clock=%s gated=%s ENA_setup=%s ENA_hold=%s SE_setup=%s SE_hold=%s" \
    $gate_name [join $values " "] [clock_names [get_pins $gate_name/CLK]] [clock_names [get_pins $gate_name/GCLK]] \
    [slack_text [get_property $enable slack_max]] [slack_text [get_property $enable slack_min]] \
    [slack_text [get_property $test slack_max]] [slack_text [get_property $test slack_min]]]
}

# SRAM enables beside their gated clocks
foreach pattern {u_coef*.u_macro/ce_in u_vec*.u_macro/ren_in u_vec*.u_macro/wen_in} {
  foreach pin [get_pins -hierarchical $pattern] {
    puts $report [format "sram_enable %s value=%s setup=%s hold=%s" [get_full_name $pin] \
      [sta::pin_sim_logic_value $pin] [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
  }
}
foreach pattern {u_coef*.u_macro/clk u_vec*.u_macro/rclk u_vec*.u_macro/wclk} {
  foreach pin [get_pins -hierarchical $pattern] {
    puts $report "sram_clock [get_full_name $pin] [clock_names $pin]"
  }
}
puts $report "clock_muxes [llength $muxes] clock_gates [llength $gates]"
if {[llength $muxes] == 0 || [llength $gates] == 0} {
  error "found [llength $muxes] clock-entry multiplexers and [llength $gates] clock gates"
}
close $report

# Worst paths into the gates' enables, and into the mode inputs' loads
set enables [get_pins -of_objects $gates -filter "lib_pin_name == ENA"]
set paths $out/${name}_paths.txt
report_checks -path_delay min -to $enables -format full_clock_expanded -fields {slew cap input_pin} -digits 1 > $paths
report_checks -path_delay max -to $enables -format full_clock_expanded -fields {slew cap input_pin} -digits 1 >> $paths
if {$transition ne ""} {
  report_checks -path_delay min -from [get_ports $transition] -format full_clock_expanded -digits 1 >> $paths
  report_checks -path_delay max -from [get_ports $transition] -format full_clock_expanded -digits 1 >> $paths
}
if {$transition eq "test_mode"} {
  set channel [open $paths a]
  foreach pin [concat [get_pins -of_objects $muxes -filter "lib_pin_name == A1"] [get_pins -of_objects $muxes -filter "lib_pin_name == B1"]] {
    sta::redirect_string_begin
    report_arrival $pin
    puts $channel "arrival [get_full_name $pin]\n[sta::redirect_string_end]"
  }
  close $channel
}
