# The ring domain's clock in the test modes, sourced by the shift and capture
# constraints after their clocks.
#
# In the test modes the ring domain's clock-entry multiplexer passes
# scan_clk0, so the ring registers and the top's core registers share one
# clock. Port budgets count from the register nearest the clock's mean
# arrival, and with both domains in one mean the pick could land in either
# branch: a ring register for a core port (or the reverse) shares only the
# path up to the multiplexers with the port's own registers, and the common
# path credit of a hold check at the port is lost. Once the tree is built,
# the multiplexer's output carries a clock of its own, scan_clk0_ring, one
# to one with scan_clk0 (same edges, its latency counted from the scan_clk0
# port), so that each domain's ports count from their own domain's mean, as
# clk and ring_clk do in the functional mode. Before the tree every port
# counts from the bare clock, and the clock is not created: the tree
# builder reads no clock on an inner pin.

# The ring domain's clock-entry multiplexer: the one cell whose inputs take
# both ring_clk and scan_clk0, each from its port directly or through the
# port's buffer. Returns its output pin; any other count is an error.
proc ring_clock_mux_output {} {
  set reached {}
  foreach port {ring_clk scan_clk0} {
    set cells {}
    set nets [get_nets -quiet $port]
    if {[llength $nets] != 1} {
      error "ring_clock_mux_output: no net named $port at the top"
    }
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        set out [get_pins -of_objects $cell -filter "direction == output"]
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
          lappend cells [get_full_name [get_cells -of_objects $load]]
        }
      } else {
        lappend cells [get_full_name $cell]
      }
    }
    dict set reached $port [lsort -unique $cells]
  }
  set both {}
  foreach cell [dict get $reached ring_clk] {
    if {$cell in [dict get $reached scan_clk0]} {
      lappend both $cell
    }
  }
  if {[llength $both] != 1} {
    error "ring_clock_mux_output: [llength $both] cells take both ring_clk and scan_clk0, not one: $both"
  }
  set outputs [get_pins -of_objects [get_cells [lindex $both 0]] -filter "direction == output"]
  if {[llength $outputs] != 1} {
    error "ring_clock_mux_output: the multiplexer [lindex $both 0] has [llength $outputs] outputs"
  }
  return $outputs
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  # Generated clock on an inner pin: the ring domain's multiplexer output,
  # which passes scan_clk0 in the test modes (test_mode is held at 1 and
  # ring_clk at 0 by case analysis); it gives the ring domain its own mean
  # clock arrival for its ports' budgets, and it times as scan_clk0 itself
  create_generated_clock -name scan_clk0_ring -source [get_ports scan_clk0] -master_clock scan_clk0 \
    -divide_by 1 -combinational [ring_clock_mux_output]
  set_clock_uncertainty -setup 30 [get_clocks scan_clk0_ring]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk0_ring]
}

# The clocks of phase 0: scan_clk0, and the ring domain's once it exists
proc phase0_clocks {} {
  if {[llength [get_clocks -quiet scan_clk0_ring]]} {
    return {scan_clk0 scan_clk0_ring}
  }
  return {scan_clk0}
}
