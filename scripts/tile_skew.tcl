# usage: TIMER scripts/tile_skew.tcl, from the project's root
#
# Clock skew between each tile and the top's registers that it exchanges data
# with, flat, in functional mode at SS and FF in one session. A tile's side
# is the mean clock arrival over its registers that take data from the top or
# give data to it, the top's side the mean over the top's registers at the
# other end of those paths. SRAMs, clock gates, ports and the scan ports of
# the tiles are left out. Prints, for each tile, the skew (tile less top) at
# both corners and its move from SS to FF, and exits 1 where a move exceeds
# SKEW_LIMIT ps or an input is missing or cannot be read.
#
# Inputs are those of scripts/flat_timing.tcl (FLAT_TILE_NETLIST,
# FLAT_CLUSTER_NETLIST, FLAT_TILE_SPEF, FLAT_CLUSTER_SPEF, FLAT_TOP,
# FLAT_TILE, PLATFORM_DIR), with the functional constraints
# constraints/cluster_func.sdc and SKEW_LIMIT (10 ps) of its own.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc finish {verdict text} {
  puts "tile_skew: $verdict, $text"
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

set top [setting FLAT_TOP bcg_cluster]
set tile [setting FLAT_TILE bcg_tile]
set limit [setting SKEW_LIMIT 10]
set tile_netlist [need_file [setting FLAT_TILE_NETLIST build/signoff/tile/layout/final.v]]
set cluster_netlist [need_file [setting FLAT_CLUSTER_NETLIST build/signoff/cluster/layout/final.v]]
set sdc [need_file constraints/cluster_func.sdc]
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
} else {
  set platform_dir [setting PLATFORM_DIR ""]
}

# Parasitics by corner. The kit has one set of RC rules, so both corners'
# files must be the same, and are read once for both scenes.
set spefs {}
foreach variable {FLAT_TILE_SPEF FLAT_CLUSTER_SPEF} default {
  build/signoff/tile/parasitics/{CORNER}.spef build/signoff/cluster/parasitics/{CORNER}.spef
} {
  set pattern [setting $variable $default]
  set slow [need_file [string map {\{CORNER\} SS} $pattern]]
  set fast [need_file [string map {\{CORNER\} FF} $pattern]]
  if {$slow ne $fast && [catch {exec cmp -s $slow $fast}]} {
    finish FAIL "$slow and $fast differ, and this check reads one set for both corners"
  }
  lappend spefs $slow
}
lassign $spefs tile_spef cluster_spef

# Libraries of each corner; the SRAMs have a typical view only
foreach corner {slow fast} name {SS FF} {
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files {*}[glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${name}_nldm_2*.lib*]
    }
  }
  if {[llength $files] < 15} {
    finish FAIL "only [llength $files] cell libraries found for $name under $platform_dir"
  }
  foreach file $files {
    guarded read_liberty $file
  }
  set libraries($corner) $files
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  set file [need_file $platform_dir/lib/NLDM/$macro.lib]
  guarded read_liberty $file
  lappend libraries(slow) $file
  lappend libraries(fast) $file
}

# Design, linked flat
guarded read_verilog $tile_netlist
guarded read_verilog $cluster_netlist
guarded link_design $top
set tile_cells [get_cells -filter "ref_name == $tile" *]
if {[llength $tile_cells] == 0} {
  finish FAIL "$top holds no instance of $tile"
}

# Functional constraints, with the port budgets counted from the clock alone:
# they move no clock arrival
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -all {\[at_mean_arrival } $text] == 0} {
  finish FAIL "$sdc no longer sets its budgets by at_mean_arrival; the copy below would differ from it"
}
set text [string map {{[at_mean_arrival } {[clock_only }} $text]
proc clock_only {clock} {
  return [list -clock $clock]
}
set skew_sdc [file join [setting FLAT_LOG_DIR build/flat_timing] skew_func.sdc]
file mkdir [file dirname $skew_sdc]
set channel [open $skew_sdc w]
puts -nonewline $channel $text
close $channel

guarded set_mode func
set ::clock_tree_built 1
guarded read_sdc $skew_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  guarded define_scene func_$corner -mode func -liberty $libraries($corner)
}
guarded read_spef $cluster_spef
foreach instance $tile_cells {
  guarded read_spef -path [get_full_name $instance] $tile_spef
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  finish FAIL "cannot read the parasitic annotation report: $annotation"
}
# Drivers with no load (the unused CON output of some full adders) have no
# wire and no parasitics
if {$unannotated > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set dangling 0
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $listing] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1
        && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 0} {
      incr dangling
    }
  }
  set unannotated [expr {$unannotated - $dangling}]
}
puts "SKEW unannotated_drivers $unannotated partially $partial"
if {$unannotated > 0 || $partial > 0} {
  finish FAIL "$unannotated drivers without parasitics and $partial with only some"
}

# Clock pin of every register, by instance; macros and clock gates are no
# registers here
set clock_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  dict set clock_pin [get_full_name $cell] $pin
}
if {[dict size $clock_pin] == 0} {
  finish FAIL "no register found"
}

# Registers at the far ends of a set of leaf pins
proc register_pins {pins direction} {
  if {[llength $pins] == 0} {
    return {}
  }
  if {$direction eq "in"} {
    set ends [get_fanout -from $pins -flat -endpoints_only]
  } else {
    set ends [get_fanin -to $pins -flat -startpoints_only]
  }
  set found {}
  foreach pin $ends {
    set name [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $::clock_pin $name]} {
      lappend found [dict get $::clock_pin $name]
    }
  }
  return [lsort -unique $found]
}

# Midpoint of early and late arrival of clk's rising edge, in a scene
proc arrival {scene pin} {
  sta::redirect_string_begin
  report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    finish FAIL "no clock arrives at [get_full_name $pin] in $scene: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {scene pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $scene $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Each tile's link registers and the top's at their other ends, through the
# tile's data ports: the leaf pins on the nets of its pins, inside and out.
# The control and status ports cross from and to the ring's clock, and the
# SRAM and scan ports reach no register of the top in functional mode.
set skipped {clk scan_en test_mode scan_in* scan_out* coef_* vec* ctrl_* status_*}
set failures {}
set lines {}
foreach instance [lsort $tile_cells] {
  set name [get_full_name $instance]
  set inside {}
  set outside {}
  foreach direction {in out} port_direction {input output} {
    set inner {}
    set outer {}
    foreach pin [get_pins -of_objects $instance -filter "direction == $port_direction"] {
      set port [lindex [split [get_full_name $pin] /] end]
      set skip 0
      foreach pattern $skipped {
        if {[string match $pattern $port]} {
          set skip 1
        }
      }
      if {$skip} {
        continue
      }
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet $name/$port] -filter "is_hierarchical == false"] {
        lappend inner $leaf
      }
      foreach leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "is_hierarchical == false"] {
        lappend outer $leaf
      }
    }
    # Inputs: the tile's registers after its pins, the top's before them;
    # outputs the other way round
    set other [expr {$direction eq "in" ? "out" : "in"}]
    foreach pin [register_pins $inner $direction] {
      if {[string first $name/ [get_full_name $pin]] == 0} {
        lappend inside $pin
      }
    }
    foreach pin [register_pins $outer $other] {
      if {![regexp {^u_tile\d+/} [get_full_name $pin]]} {
        lappend outside $pin
      }
    }
  }
  set inside [lsort -unique $inside]
  set outside [lsort -unique $outside]
  if {[llength $inside] == 0 || [llength $outside] == 0} {
    finish FAIL "$name: [llength $inside] link registers inside and [llength $outside] at the top"
  }
  set skews {}
  foreach corner {slow fast} {
    set tile_mean [mean_arrival func_$corner $inside]
    set top_mean [mean_arrival func_$corner $outside]
    lappend skews [expr {$tile_mean - $top_mean}]
    puts [format "SKEW %s %s tile %.1f top %.1f skew %.1f registers %d %d" $name $corner \
      $tile_mean $top_mean [lindex $skews end] [llength $inside] [llength $outside]]
  }
  set move [expr {[lindex $skews 1] - [lindex $skews 0]}]
  lappend lines [format "%s %.1f ps at SS, %.1f at FF, move %.1f" $name {*}$skews $move]
  puts [format "SKEW %s move %.1f" $name $move]
  if {abs($move) > $limit} {
    lappend failures $name
  }
}

set text "skew to the top's link registers, tile less top: [join $lines {; }]"
if {[llength $failures] > 0} {
  finish FAIL "$text; moved by more than $limit ps from SS to FF: [join $failures {, }]"
}
finish PASS $text
