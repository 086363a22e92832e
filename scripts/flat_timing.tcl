# usage: FLAT_MODE=func|shift|capture FLAT_CORNER=slow|fast TIMER scripts/flat_timing.tcl
#
# Times the cluster flat, with every tile instance's own parasitics, in one
# mode at one corner, from the project's root, and exits 1 on a miss. It
# reports the worst setup and hold slack, and at the slow corner the worst
# setup within each tile; at the fast corner the worst hold
# slack at the SRAMs' pins and the least lead of each tile's SRAM clocks over
# the tile's registers (at least 60 ps), and at the slow corner the greatest
# lead (at most 170 ps). The lead is the latest clock arrival at each register
# less that at each SRAM clock pin. Times are in the libraries' unit, ps.
#
# Inputs, with their defaults:
#   FLAT_TILE_NETLIST     build/signoff/tile/layout/final.v
#   FLAT_CLUSTER_NETLIST  build/signoff/cluster/layout/final.v
#   FLAT_TILE_SPEF        build/signoff/tile/parasitics/{CORNER}.spef
#   FLAT_CLUSTER_SPEF     build/signoff/cluster/parasitics/{CORNER}.spef
#                         ({CORNER} stands for SS at the slow corner, FF at the fast)
#   FLAT_SDC              constraints/cluster_{MODE}.sdc
#   FLAT_SIGNOFF_SDC      build/signoff/cluster/timing/{MODE}/{CORNER}/effective.sdc,
#                         read only where the SDC calls at_mean_arrival
#   FLAT_TOP, FLAT_TILE   bcg_cluster, bcg_tile
#   FLAT_SRAM_TILE        regular expression whose group gives an SRAM's tile
#                         from its instance name: u_(?:coef|vec)(\d)
#   PLATFORM_DIR          $FLOW_HOME/platforms/asap7
#   FLAT_TIMER_SETTINGS   Tcl commands of the timer, run once the design is
#                         linked (none)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {verdict text} {
  puts "flat_timing: $verdict, $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc need_file {path} {
  if {![file isfile $path]} {
    finish FAIL "$path does not exist"
  }
  return $path
}

proc guarded {args} {
  if {[catch {uplevel 1 $args} message]} {
    finish FAIL "[lindex $args 0] [lindex $args end]: $message"
  }
}

# A slack that no path sets comes back as a huge number
proc constrained {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
if {$mode ni {func shift capture} || $corner ni {slow fast}} {
  finish FAIL "FLAT_MODE must be func, shift or capture and FLAT_CORNER slow or fast"
}
set corner_name [dict get {slow SS fast FF} $corner]
set top [setting FLAT_TOP bcg_cluster]
set tile [setting FLAT_TILE bcg_tile]
set tile_netlist [need_file [setting FLAT_TILE_NETLIST build/signoff/tile/layout/final.v]]
set cluster_netlist [need_file [setting FLAT_CLUSTER_NETLIST build/signoff/cluster/layout/final.v]]
set tile_spef [setting FLAT_TILE_SPEF build/signoff/tile/parasitics/{CORNER}.spef]
set tile_spef [need_file [string map [list \{CORNER\} $corner_name] $tile_spef]]
set cluster_spef [setting FLAT_CLUSTER_SPEF build/signoff/cluster/parasitics/{CORNER}.spef]
set cluster_spef [need_file [string map [list \{CORNER\} $corner_name] $cluster_spef]]
set sdc [setting FLAT_SDC constraints/cluster_{MODE}.sdc]
set sdc [need_file [string map [list \{MODE\} $mode] $sdc]]
set sram_tile [setting FLAT_SRAM_TILE {u_(?:coef|vec)(\d)}]
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
} else {
  set platform_dir [setting PLATFORM_DIR ""]
}

# Libraries of the corner, one file for each group and flavour: the SS file,
# or its FF twin, as the stages and sign-off read them. The kit holds two
# dated FF files of the RVT simple cells, and a glob for FF read both.
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    if {[llength $found] != 1} {
      finish FAIL "[llength $found] SS libraries of the $flavour $group cells under $platform_dir, not one"
    }
    set twin [string map [list _SS_ _${corner_name}_] [file tail [lindex $found 0]]]
    lappend libraries [need_file [file dirname [lindex $found 0]]/$twin]
  }
}
# The SRAMs have a typical view only
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  lappend libraries [need_file $platform_dir/lib/NLDM/$macro.lib]
}
foreach library $libraries {
  guarded read_liberty $library
}

# Design, linked flat
guarded read_verilog $tile_netlist
guarded read_verilog $cluster_netlist
guarded link_design $top

# Settings of the timer that runs this script (tools/flat_timing.sh gives
# those of the layout tool)
set timer_settings [setting FLAT_TIMER_SETTINGS ""]
if {$timer_settings ne ""} {
  guarded eval $timer_settings
}

# (the test modes' constraints use a variable named tiles of their own)
set tile_cells [get_cells -filter "ref_name == $tile" *]
if {[llength $tile_cells] == 0} {
  finish FAIL "$top holds no instance of $tile"
}

# In the flat view the tiles are modules, and a budget that counts from a
# tile's clock pin counts from the first cell behind that pin instead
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

# Port budgets. The cluster's ports are registered at the top, and the
# chip's integration times them against the cluster's timing model, whose
# arcs count from the top's own port registers. The constraints' budgets
# count from a reference register that at_mean_arrival picks by the mean
# clock arrival, and here they count from the register that sign-off picked
# for the same mode and corner, read from its effective constraints. Picked
# anew in the flat view, even over the top's registers alone, the reference
# moved: at FF in the test modes a ring-domain register behind the ring
# branch's delay cells, whose clock shares almost no path with the ports'
# registers, and its OCV spread read every output's hold 22 ps short (R35).
set signoff_sdc [setting FLAT_SIGNOFF_SDC build/signoff/cluster/timing/{MODE}/{CORNER}/effective.sdc]
set signoff_sdc [string map [list \{MODE\} $mode \{CORNER\} $corner_name] $signoff_sdc]
proc signoff_reference {clock} {
  set channel [open [need_file $::signoff_sdc]]
  set references {}
  set bare 0
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay } $line]
        || ![regexp {\-clock \[get_clocks \{?([^\]\}]+)\}?\]} $line -> named] || $named ne $clock} {
      continue
    }
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      if {$pin ni $references} {
        lappend references $pin
      }
    } else {
      incr bare
    }
  }
  close $channel
  if {[llength $references] > 1} {
    finish FAIL "sign-off's constraints $::signoff_sdc count $clock's budgets from [llength $references] reference pins"
  }
  if {[llength $references] == 0} {
    if {$bare == 0} {
      finish FAIL "sign-off's constraints $::signoff_sdc give no budget on $clock"
    }
    puts "FLAT reference $clock none, as in sign-off"
    return [list -clock $clock]
  }
  set pin [get_pins -quiet [lindex $references 0]]
  if {[llength $pin] != 1} {
    finish FAIL "sign-off's reference pin [lindex $references 0] of $clock is not in the flat design"
  }
  puts "FLAT reference $clock [lindex $references 0] from sign-off"
  return [list -clock $clock -reference_pin $pin]
}
set calls [regexp -all {\[at_mean_arrival } $text]
set text [string map {{[at_mean_arrival } {[signoff_reference }} $text]
puts "FLAT $mode $corner budget_references $calls"
set flat_sdc [file join [setting FLAT_LOG_DIR build/flat_timing] flat_$mode.sdc]
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
# Parasitics: the top's, then the tile's for each instance. They are read
# before the constraints, which choose the budgets' reference register on
# the wires as they are, and again after them, since loads that the
# constraints set are timed right only from a later read.
proc read_parasitics {} {
  guarded read_spef $::cluster_spef
  foreach instance $::tile_cells {
    guarded read_spef -path [get_full_name $instance] $::tile_spef
  }
}
read_parasitics

# The budgets count from the built tree's mean arrival
set ::clock_tree_built 1
guarded read_sdc $flat_sdc
set_propagated_clock [all_clocks]
read_parasitics

# Every driver must have its parasitics, or the paths through it are timed short
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  finish FAIL "cannot read the parasitic annotation report: $annotation"
}
# Drivers with no load (the unused CON output of some full adders) have no
# wire and no parasitics, and time nothing
if {$unannotated > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set dangling 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $listing] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0} {
      incr dangling
    }
  }
  puts "FLAT $mode $corner unannotated_drivers_without_loads $dangling"
  set unannotated [expr {$unannotated - $dangling}]
}
puts "FLAT $mode $corner unannotated_drivers $unannotated partially $partial"
if {$unannotated > 0 || $partial > 0} {
  finish FAIL "$mode at $corner: $unannotated drivers without parasitics and $partial with only some"
}

# Worst slack
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![constrained $setup] || ![constrained $hold]} {
  finish FAIL "$mode at $corner: no constrained path (setup $setup, hold $hold)"
}
set failures {}
set figures [list [format "setup %.1f ps" $setup] [format "hold %.1f ps" $hold]]
puts [format "FLAT %s %s setup_ps %.3f" $mode $corner $setup]
puts [format "FLAT %s %s hold_ps %.3f" $mode $corner $hold]
if {$setup < 0} {
  lappend failures "setup"
}

# Worst setup within each tile, to set beside the tile's own session
if {$corner eq "slow"} {
  foreach instance $tile_cells {
    set name [get_full_name $instance]
    set cells [get_cells $name/*]
    set path [lindex [find_timing_paths -path_delay max -from $cells -to $cells -group_path_count 1] 0]
    if {$path eq ""} {
      finish FAIL "no timed path within $name"
    }
    puts [format "FLAT %s %s tile_setup_ps %s %.3f %s %s" $mode $corner $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$hold < 0} {
  lappend failures "hold"
}

# SRAMs: instances, clock pins and the other inputs
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
if {[llength $srams] == 0} {
  finish FAIL "$top holds no SRAM"
}
set sram_clocks [dict create]
set sram_inputs {}
foreach sram $srams {
  set name [get_full_name $sram]
  if {![regexp -- $sram_tile $name -> tile_index]} {
    finish FAIL "cannot tell the tile of SRAM $name by $sram_tile"
  }
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[regexp {/(clk|wclk|rclk)$} [get_full_name $pin]]} {
      dict lappend sram_clocks $tile_index $pin
    } else {
      lappend sram_inputs $pin
    }
  }
}

# Hold at every SRAM input, at the fast corner
if {$corner eq "fast"} {
  set worst_pin ""
  set worst_slack ""
  set unconstrained 0
  foreach pin $sram_inputs {
    set slack [get_property $pin slack_min]
    if {![constrained $slack]} {
      incr unconstrained
      continue
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst_slack $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts "FLAT $mode $corner sram_unconstrained_pins $unconstrained of [llength $sram_inputs]"
  if {$worst_slack eq ""} {
    if {$mode eq "func"} {
      lappend failures "no SRAM pin is constrained"
    }
  } else {
    puts [format "FLAT %s %s sram_hold_ps %.3f %s" $mode $corner $worst_slack $worst_pin]
    lappend figures [format "SRAM hold %.1f ps" $worst_slack]
    if {$worst_slack < 0} {
      lappend failures "hold at $worst_pin"
    }
  }
}

# In shift the SRAM clock gates are held shut, so that the SRAMs see no
# clock edge: a clock at any SRAM clock pin fails, and the lead is judged in
# the other modes
if {$mode eq "shift"} {
  set clocked {}
  set sram_clock_pins 0
  dict for {tile_index pins} $sram_clocks {
    foreach pin $pins {
      incr sram_clock_pins
      if {[constrained [get_property $pin arrival_max_rise]]} {
        lappend clocked [get_full_name $pin]
      }
    }
  }
  puts "FLAT $mode $corner sram_clocked_pins [llength $clocked] of $sram_clock_pins"
  if {[llength $clocked] > 0} {
    lappend failures "a clock reaches [llength $clocked] SRAM clock pins, [lindex $clocked 0] first"
  } else {
    lappend figures "no clock at the $sram_clock_pins SRAM clock pins"
  }
  set text "$mode at $corner ([llength $tile_cells] tiles, [llength $srams] SRAMs): [join $figures {, }]"
  if {[llength $failures] > 0} {
    finish FAIL "$text; missed: [join $failures {, }]"
  }
  finish PASS $text
}

# Clock lead of each tile's SRAMs over the tile's registers
set tile_of [dict create]
foreach instance $tile_cells {
  if {![regexp {(\d+)$} [get_full_name $instance] -> tile_index]} {
    finish FAIL "cannot tell the number of tile [get_full_name $instance]"
  }
  dict set tile_of [get_full_name $instance] $tile_index
}
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[regexp {^([^/]+)/} [get_full_name $pin] -> instance] && [dict exists $tile_of $instance]} {
    dict lappend register_clocks [dict get $tile_of $instance] $pin
  }
}
set lead_least ""
set lead_most ""
foreach tile_index [lsort -integer [dict keys $sram_clocks]] {
  if {![dict exists $register_clocks $tile_index]} {
    finish FAIL "tile $tile_index has SRAMs but no registers"
  }
  set register_early ""
  set register_late ""
  foreach pin [dict get $register_clocks $tile_index] {
    set arrival [get_property $pin arrival_max_rise]
    if {![constrained $arrival]} {
      finish FAIL "no clock reaches [get_full_name $pin]"
    }
    if {$register_early eq "" || $arrival < $register_early} {
      set register_early $arrival
    }
    if {$register_late eq "" || $arrival > $register_late} {
      set register_late $arrival
    }
  }
  set sram_early ""
  set sram_late ""
  foreach pin [dict get $sram_clocks $tile_index] {
    set arrival [get_property $pin arrival_max_rise]
    if {![constrained $arrival]} {
      finish FAIL "no clock reaches [get_full_name $pin]"
    }
    if {$sram_early eq "" || $arrival < $sram_early} {
      set sram_early $arrival
    }
    if {$sram_late eq "" || $arrival > $sram_late} {
      set sram_late $arrival
    }
  }
  set least [expr {$register_early - $sram_late}]
  set most [expr {$register_late - $sram_early}]
  puts [format "FLAT %s %s sram_lead_ps tile %s %.3f to %.3f" $mode $corner $tile_index $least $most]
  if {$lead_least eq "" || $least < $lead_least} {
    set lead_least $least
  }
  if {$lead_most eq "" || $most > $lead_most} {
    set lead_most $most
  }
}
if {$corner eq "fast"} {
  lappend figures [format "least SRAM clock lead %.1f ps" $lead_least]
  if {$lead_least < 60} {
    lappend failures "SRAM clock lead under 60 ps"
  }
} else {
  lappend figures [format "greatest SRAM clock lead %.1f ps" $lead_most]
  if {$lead_most > 170} {
    lappend failures "SRAM clock lead over 170 ps"
  }
}

set text "$mode at $corner ([llength $tile_cells] tiles, [llength $srams] SRAMs): [join $figures {, }]"
if {[llength $failures] > 0} {
  finish FAIL "$text; missed: [join $failures {, }]"
}
finish PASS $text
