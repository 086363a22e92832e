# Coupling bound of one level, mode and corner in sta, from the project's root.
# Started by scripts/crosstalk_bound.py, which sets the XTALK_* variables and
# writes the copies of the parasitics with every coupling capacitor doubled.

proc setting {name} {
  if {![info exists ::env($name)]} {
    finish FAIL "$name is not set"
  }
  return $::env($name)
}

proc finish {verdict text} {
  puts "crosstalk_bound: $verdict, $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc guarded {args} {
  if {[catch {uplevel 1 $args} message]} {
    finish FAIL "[lindex $args 0] [lindex $args end]: $message"
  }
}

proc constrained {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set level [setting XTALK_LEVEL]
set mode [setting XTALK_MODE]
set corner [setting XTALK_CORNER]
set top [setting XTALK_TOP]
set report_dir [setting XTALK_REPORTS]
set session "$level $mode $corner"

# Libraries
foreach library [setting XTALK_LIBERTY] {
  guarded read_liberty $library
}

# Netlists
foreach netlist [setting XTALK_NETLISTS] {
  guarded read_verilog $netlist
}
guarded link_design $top

# Parasitics: each entry is an instance path (empty for the top), the
# extracted SPEF and its copy with the coupling doubled. The early side
# reads the coupling as removed, the late side as doubled. A read with -min
# or -max starts a new set for its side, which the later files join by name.
set ::parasitics [setting XTALK_PARASITICS]
proc read_parasitics {scope} {
  set early -min
  set late -max
  foreach {path extracted doubled} $::parasitics {
    if {$scope eq "top" && $path ne ""} {
      continue
    }
    set where [expr {$path eq "" ? {} : [list -path $path]}]
    guarded read_spef {*}$early -coupling_reduction_factor 0 {*}$where $extracted
    guarded read_spef {*}$late {*}$where $doubled
    set early {-name default_min}
    set late {-name default_max}
  }
}

# Flat view: a budget that counts from a tile's clock pin counts from the
# first cell behind that pin, and the port budgets count from the mean
# arrival over the top's own registers, as in the flat timing check
set sdc [setting XTALK_SDC]
if {$level eq "flat"} {
  set tile_cells [get_cells -filter "ref_name == [setting XTALK_TILE]" *]
  if {[llength $tile_cells] == 0} {
    finish FAIL "$top holds no instance of [setting XTALK_TILE]"
  }
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  foreach {reference tile_name} [regexp -all -inline {\[get_pins (u_tile\d+)/clk\]} $text] {
    set leaf ""
    foreach pin [get_pins -of_objects [get_nets $tile_name/clk]] {
      if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        set leaf [get_full_name $pin]
        break
      }
    }
    if {$leaf eq ""} {
      finish FAIL "no cell behind $tile_name/clk for the budget in $sdc"
    }
    set text [string map [list $reference "\[get_pins \{$leaf\}\]"] $text]
  }

  set ::tile_prefixes [lmap instance $tile_cells { string cat [get_full_name $instance] / }]
  proc top_mean_arrival {clock} {
    foreach other [all_clocks] {
      set_propagated_clock $other
    }
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set inside 0
      foreach prefix $::tile_prefixes {
        if {[string first $prefix $name] == 0} {
          set inside 1
          break
        }
      }
      if {$inside} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      sta::redirect_string_begin
      report_arrival $pin
      set report [sta::redirect_string_end]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        continue
      }
      lappend arrivals [list [expr {($early + $late) / 2.0}] $name]
    }
    if {[llength $arrivals] == 0} {
      finish FAIL "no register of the top is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 0 }]] / [llength $arrivals]}]
    set ranked [lsort -real -index 0 [lmap entry $arrivals { list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1] }]]
    return [list -clock $clock -reference_pin [get_pins [lindex $ranked 0 1]]]
  }
  set text [string map {{[at_mean_arrival } {[top_mean_arrival }} $text]
  set sdc [file join $report_dir flat_$mode.sdc]
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}

# The top's parasitics before the constraints, which pick the budgets'
# reference among the top's registers on the wires as they are, and all of
# them after, since a port load that the constraints set is timed right only
# from a later read. A read of the top's parasitics drops the blocks'.
read_parasitics top
set ::clock_tree_built 1
guarded read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics all

# Every driver with a load must have parasitics, on both sides
foreach side {default_min default_max} {
  sta::redirect_string_begin
  report_parasitic_annotation -name $side -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    finish FAIL "$session: cannot read the parasitic annotation report of $side"
  }
  set dangling 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    # A port's net carries the port's name
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] == 1
        && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr dangling
    } else {
      puts "XTALK $session unannotated $side $name"
    }
  }
  set unannotated [expr {$unannotated - $dangling}]
  puts "XTALK $session $side unannotated_drivers $unannotated partially $partial"
  if {$unannotated > 0 || $partial > 0} {
    finish FAIL "$session: $unannotated drivers without parasitics and $partial with only some ($side)"
  }
}

# Share of coupling in the load of the listed nets: the early wire
# capacitance is the ground part, the late one adds twice the coupling
if {[info exists ::env(XTALK_NETS)]} {
  foreach name $::env(XTALK_NETS) {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      puts "XTALK $session net_not_found $name"
      continue
    }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> pin_low pin_high]
        || ![regexp {Wire capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> wire_early wire_late]} {
      finish FAIL "$session: cannot read the capacitance of $name"
    }
    if {$pin_high eq ""} {
      set pin_high $pin_low
    }
    if {$wire_late eq ""} {
      set wire_late $wire_early
    }
    set coupling [expr {($wire_late - $wire_early) / 2.0}]
    set load [expr {$pin_high + $wire_early + $coupling}]
    puts [format "XTALK %s net %s pins_ff %.3f ground_ff %.3f coupling_ff %.3f load_share %.3f" \
      $session $name $pin_high $wire_early $coupling [expr {$load > 0 ? $coupling / $load : 0}]]
  }
}

# The bounded check of the corner: setup at the slow one, hold at the fast
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set worst [worst_slack -$side]
if {![constrained $worst]} {
  finish FAIL "$session: no constrained $check path"
}
set total [total_negative_slack -$side]
set misses [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "XTALK %s %s_ps %.3f tns_ps %.3f failing_endpoints %d" $session $check $worst $total $misses]
report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {capacitance slew net} -digits 2 > [file join $report_dir $level-$mode-$corner-$check.rpt]
report_checks -path_delay $side -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format end \
  > [file join $report_dir $level-$mode-$corner-$check-ends.rpt]
set figures [format "%s %.1f ps, %d failing endpoints" $check $worst $misses]

# Register to register alone, without the port budgets, whose reference
# registers see the coupling of one side only
set inside [list -path_delay $side -from [all_registers] -to [all_registers] -endpoint_path_count 1]
set internal_worst ""
foreach path_end [find_timing_paths {*}$inside -group_path_count 1] {
  set slack [get_property $path_end slack]
  if {$internal_worst eq "" || $slack < $internal_worst} {
    set internal_worst $slack
  }
}
if {$internal_worst eq ""} {
  finish FAIL "$session: no register to register path"
}
set internal_misses [llength [find_timing_paths {*}$inside -group_path_count 100000 -slack_max 0]]
puts [format "XTALK %s internal_%s_ps %.3f failing_endpoints %d" $session $check $internal_worst $internal_misses]
report_checks {*}$inside -group_path_count 20 -format full_clock_expanded -fields {capacitance slew net} -digits 2 \
  > [file join $report_dir $level-$mode-$corner-$check-internal.rpt]
append figures [format ", register to register %.1f ps (%d failing)" $internal_worst $internal_misses]

# The flat sessions stop here: each further figure times the whole cluster
# again, which at several GB and minutes a pass is left to the block sessions
if {$level eq "flat"} {
  finish PASS "$session: $figures"
}

# A setup check compares two edges of the clock, on which the common part
# of the tree need not see the same aggressors: without the credit for
# that part, which also drops the derates' share, the figure is an outer
# bound
if {$corner eq "slow"} {
  set sta_crpr_enabled 0
  set outer [worst_slack -max]
  set sta_crpr_enabled 1
  puts [format "XTALK %s setup_without_common_credit_ps %.3f" $session $outer]
  append figures [format ", %.1f ps without the common path's credit" $outer]
}

# The same coupling on both sides of every check, launch and capture clock
# alike: doubled at the slow corner, removed at the fast
foreach {path extracted doubled} $::parasitics {
  set where [expr {$path eq "" ? {} : [list -path $path]}]
  if {$corner eq "slow"} {
    guarded read_spef {*}$where $doubled
  } else {
    guarded read_spef -coupling_reduction_factor 0 {*}$where $extracted
  }
}
set uniform [worst_slack -$side]
set uniform_internal ""
foreach path_end [find_timing_paths {*}$inside -group_path_count 1] {
  set slack [get_property $path_end slack]
  if {$uniform_internal eq "" || $slack < $uniform_internal} {
    set uniform_internal $slack
  }
}
report_checks {*}$inside -group_path_count 20 -format full_clock_expanded -fields {capacitance slew net} -digits 2 \
  > [file join $report_dir $level-$mode-$corner-$check-uniform.rpt]
puts [format "XTALK %s uniform_%s_ps %.3f" $session $check $uniform]
puts [format "XTALK %s uniform_internal_%s_ps %.3f" $session $check $uniform_internal]
append figures [format ", %s %.1f ps (register to register %.1f ps) with the same coupling on both sides" \
  $check $uniform $uniform_internal]
finish PASS "$session: $figures"
