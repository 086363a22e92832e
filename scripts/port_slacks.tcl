# usage: PORT_CORNER=SS|FF PORT_OUT=FILE TIMER scripts/port_slacks.tcl
#
# Times the cluster's final layout in functional mode at one corner, with the
# tile as its timing model, and writes the worst setup and hold slack at each
# port with the arrivals and slews behind them, as tab-separated lines:
#   clock NAME SLEW_MAX SLEW_MIN
#   port NAME DIRECTION then, for max and for min, rise and fall:
#        slack, arrival and slew at the port
# Times are in ps; a port that no path constrains gives INF.
#
# Inputs, with their defaults ({CORNER} stands for the corner):
#   PORT_DB        build/cluster/final.odb
#   PORT_SPEF      build/cluster/views/bcg_cluster_{CORNER}.spef
#   PORT_TILE_LIB  build/tile/views/bcg_tile_{CORNER}.lib
#   PORT_SDC       constraints/cluster_func.sdc
#   PLATFORM_DIR   $FLOW_HOME/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [string map [list \{CORNER\} $::corner] $::env($name)]
  }
  return [string map [list \{CORNER\} $::corner] $default]
}

proc finish {verdict text} {
  puts "port_slacks: $verdict, $text"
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

set corner ""
if {[info exists ::env(PORT_CORNER)]} {
  set corner $::env(PORT_CORNER)
}
if {$corner ni {SS FF}} {
  finish FAIL "PORT_CORNER must be SS or FF"
}
if {![info exists ::env(PORT_OUT)] || $::env(PORT_OUT) eq ""} {
  finish FAIL "PORT_OUT names no file to write"
}
set db [need_file [setting PORT_DB build/cluster/final.odb]]
set spef [need_file [setting PORT_SPEF build/cluster/views/bcg_cluster_{CORNER}.spef]]
set tile_lib [need_file [setting PORT_TILE_LIB build/tile/views/bcg_tile_{CORNER}.lib]]
set sdc [need_file [setting PORT_SDC constraints/cluster_func.sdc]]
set platform_dir ""
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set platform_dir [setting PLATFORM_DIR $platform_dir]

# The corner's twin of every library that the layout stages read at SS; the
# SRAMs have a typical view only
set libraries {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] {
      regsub {_SS_} [file tail $file] _${corner}_ twin
      lappend libraries [need_file $platform_dir/lib/NLDM/$twin]
    }
  }
}
if {[llength $libraries] != 15} {
  finish FAIL "[llength $libraries] cell libraries found for $corner under $platform_dir, not 15"
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  lappend libraries [need_file $platform_dir/lib/NLDM/$macro.lib]
}
lappend libraries $tile_lib
foreach library $libraries {
  guarded read_liberty $library
}

# The parasitics come before the constraints, since the budgets' reference
# register is chosen by its clock arrival when they are read
guarded read_db $db
guarded read_spef $spef
set ::clock_tree_built 1
guarded read_sdc $sdc
set_propagated_clock [all_clocks]

# Every driver with a load must have its parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  finish FAIL "cannot read the parasitic annotation report: $annotation"
}
set loaded 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
  set pin [get_pins -quiet [string trim $name]]
  if {[llength $pin] == 1
      && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] > 0} {
    incr loaded
  }
}
if {$loaded > 0 || $partial > 0} {
  finish FAIL "$loaded loaded drivers without parasitics and $partial with only some"
}

set channel [open $::env(PORT_OUT) w]
foreach clock [all_clocks] {
  set port [get_ports [get_name $clock]]
  puts $channel [join [list clock [get_name $clock] [get_property $port slew_max] [get_property $port slew_min]] \t]
}
set constrained 0
foreach port [get_ports *] {
  set fields [list port [get_full_name $port] [get_property $port direction]]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach what {slack arrival slew} {
        lappend fields [get_property $port ${what}_${side}_$edge]
      }
    }
  }
  set slack [lindex $fields 3]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr constrained
  }
  puts $channel [join $fields \t]
}
close $channel

set ports [llength [get_ports *]]
if {$constrained == 0} {
  finish FAIL "no port of $ports has a constrained path"
}
finish PASS [format "%s: %d of %d ports timed, worst setup %.1f ps and hold %.1f ps, in %s" \
  $corner $constrained $ports [worst_slack -max] [worst_slack -min] $::env(PORT_OUT)]
