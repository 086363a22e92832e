# Synthesis of one level at the slow corner, run as: gatesyn tools/synth.tcl
# The make rule in tools/tools.mk passes the level in SYNTH_* variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set netlist $::env(SYNTH_NETLIST)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Cells at SS: LVT first, since the first library sets the units and the
# flavour of flip-flops and ties; SLVT for the late paths; macros last
set cell_libs {}
foreach flavour {LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
  }
}
read_liberty {*}$cell_libs


foreach macro $::env(SYNTH_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Barred cells: the smallest sizes as the platform bars them, flops without
# a scan twin or with asynchronous pins, latches, scan flops (swapped in by
# the layout flow) and RVT
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFL*
  DFFASRHQN*
  DHL*
  DLL*
  SDF*
  *_ASAP7_75t_R
}

# Registers as written, never their complement, so that the equivalence
# checks pair each flip-flop with its source by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates from register enables
set_clock_gating -cells ICGx1_ASAP7_75t_L

# Sources
set blackboxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $box
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)
set_reset_inputs $::env(SYNTH_RESETS)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Aim at 85% of the period: the tool otherwise spends all spare time on area
# and leaves nothing for the scan flip-flops, the tree and the wires
set_layout_estimate -figures {aim 0.85}

# Netlist, and the reference and inner stages for the equivalence check
synthesize -stages $out/stages
write_netlist $netlist
write_reference -findings $out/reference.findings $out/reference.v
report_cell_usage
report_checks -path_count 5
report_worst_slack -max

# Summary: cells, flip-flops, clock gates, SLVT share and worst slack
set counts [dict create total 0 flops 0 gates 0 slvt 0 macros 0]
set channel [open $netlist]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $cell -> flavour]} {
    dict incr counts total
    if {$flavour eq "SL"} {
      dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $cell]} {
      dict incr counts flops
    }
    if {[string match ICG* $cell]} {
      dict incr counts gates
    }
  } elseif {$cell in $::env(SYNTH_MACROS) || $cell in $::env(SYNTH_BLACKBOXES)} {
    dict incr counts macros
  }
}
close $channel

set total [dict get $counts total]
set share [expr {$total ? 100.0 * [dict get $counts slvt] / $total : 0.0}]
set summary [open $out/summary.txt w]
puts $summary "level        $::env(SYNTH_LEVEL) ($top)"
puts $summary "cells        $total"
puts $summary "flip-flops   [dict get $counts flops]"
puts $summary "clock gates  [dict get $counts gates]"
puts $summary "SLVT cells   [dict get $counts slvt] ([format %.1f $share]%)"
puts $summary "macros       [dict get $counts macros]"
puts $summary "worst slack  [format %.1f [worst_slack -max]] ps at SS"
close $summary
