# Settings and steps of the layout tool that OpenROAD's commands do not
# reach. The make include names this file in PNR_HOOKS; flow/setup.tcl
# sources it, and the stages call each setting through flow_hook, which does
# nothing where a proc is missing, and each step through flow_step.

# After a stage has read its database. The tool's repair buffers nets into
# inputs of hardened blocks and over them against crosstalk that no limit
# asks for (message RSZ-9972): in release 1.1 that put about 5,400 buffers
# on the top's global routes, one on nearly every net to a tile or an SRAM.
# Sign-off holds nets to the slew, load and fanout limits and to timing on
# extracted wires; these cures are turned off, and the timing and the limits
# decide every buffer.
proc flow_hook_design_read {} {
  set_signoff_parts -noise_cures 0
}

# Repair of the nets under case analysis (scan_en, test_mode). The tool's
# repair leaves a port's net under set_case_analysis alone (RSZ-9702) unless
# asked: asked here, it buffers them for slew and load with the case
# analysis kept, so that no mode times them as data.
proc flow_hook_repair_constant_nets {args} {
  repair_design -case_ports {*}$args
}

# Steps that only this tool has, which the stages call through flow_step; a
# stage stops where one is missing.

# The checks that the run record judges at the end of a stage: its exit code
# then says whether they passed. NOTE, if given, is a check of the stage's
# own, {name state text}, which the record lists with them.
proc flow_step_stage_checks {checks {note {}}} {
  if {$note eq ""} {
    check_run $checks
  } else {
    check_run -note $note $checks
  }
}

# The same checks made at once (-last), on the constraints and parasitics
# that the session holds now; the run record keeps their result unless cells
# or wires change later, and constraints read afterwards do not remake them.
# The views sessions judge so the timing of the model they write: the test
# modes' constraints that they read at the end only to write them out were
# otherwise judged instead (REL4).
proc flow_step_stage_checks_now {checks} {
  check_run -last $checks
}

# The placement check, read for the stage to judge. Returns a dict: overlaps,
# the pairs of instances that the check reads as overlapping, and findings,
# its other warnings. The check's summary of overlaps (DPL-9520) is taken
# when its count equals the pairs listed and is a finding otherwise; the
# error that ends a failed check (DPL-0033) is declared handled, so that the
# stage's own check decides.
proc flow_step_placement_findings {} {
  check_run -handled DPL-0033
  utl::teeStringBegin
  catch {check_placement -verbose}
  set log [utl::teeStringEnd]
  set pairs {}
  foreach {line first second} [regexp -all -inline -line {^\s*(\S+) overlaps (\S+)$} $log] {
    lappend pairs [list $first $second]
  }
  set summary "\[WARNING DPL-9520\] Macro and fixed cell overlap check failed ([llength $pairs])."
  set findings {}
  set summarized 0
  foreach line [regexp -all -inline {\[WARNING DPL-[0-9]+\][^\n]*} $log] {
    if {$line eq $summary && !$summarized} {
      set summarized 1
    } else {
      lappend findings $line
    }
  }
  if {[llength $pairs] > 0 && !$summarized} {
    lappend findings "overlaps listed without the check's summary of them"
  }
  return [dict create overlaps $pairs findings $findings]
}

# Hold repair at the ends that miss HOLD_MARGIN alone (-hold_missed_only),
# bound by SETUP_MARGIN, with the cap on inserted cells raised from 20% to
# 50% of the instances. Without -hold_missed_only the repair also keeps
# slack in hand at ends that already meet the margin: 12,437 cells on the
# cluster against 3,431 with it (R25).
proc flow_step_repair_missed_hold {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -hold_missed_only -max_buffer_percent 50
}

# An abstract whose shapes within BAND um of the edges stay as drawn
# (-edge_detail); ARGS are OpenROAD's write_abstract_lef options.
proc flow_step_write_edge_abstract {band file args} {
  write_abstract_lef {*}$args -edge_detail $band $file
}

# The constraints of one mode, as the session holds them after set_mode.
proc flow_step_write_mode_sdc {mode file} {
  write_sdc -mode $mode $file
}
