# usage: PINS_LEVEL=model|flat PINS_MODE=func|shift|capture PINS_CORNER=slow|fast PINS_OUT=FILE TIMER scripts/tile_pin_slacks.tcl
#
# Worst setup and hold slack through every pin of every tile instance, as
# tab-separated lines for scripts/tile_model_vs_flat.py:
#   session LEVEL MODE CORNER
#   pin INSTANCE PIN DIRECTION SLACK_MAX SLACK_MIN
# Times in ps; a pin that no path crosses gives INF.
#
# model: the cluster's netlist and parasitics with the tile as its timing
# model, as the cluster's stages and sign-off read it; the slack is the
# pin's own. flat: the design exactly as scripts/flat_timing.tcl builds it
# (read as it is, stopped at its first timing query); the slack of a tile
# input is the worst at the cells inside the tile that its net reaches, that
# of an output the worst at the cells and ports outside.
#
# Inputs, with their defaults ({CORNER} stands for SS or FF):
#   PINS_TILE_NETLIST     build/signoff/tile/layout/final.v (flat)
#   PINS_CLUSTER_NETLIST  build/signoff/cluster/layout/final.v
#   PINS_TILE_SPEF        build/signoff/tile/parasitics/{CORNER}.spef (flat)
#   PINS_CLUSTER_SPEF     build/signoff/cluster/parasitics/{CORNER}.spef
#   PINS_TILE_VIEW        build/tile/views/bcg_tile_{CORNER}.lib (model)
#   PINS_SDC              constraints/cluster_{MODE}.sdc
#   PLATFORM_DIR          $FLOW_HOME/platforms/asap7

namespace eval pins {}

proc pins::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc pins::finish {verdict text} {
  puts "tile_pin_slacks: $verdict, $text"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc pins::need_file {path} {
  if {![file isfile $path]} {
    pins::finish FAIL "$path does not exist"
  }
  return $path
}

proc pins::guarded {args} {
  if {[catch {uplevel 1 $args} message]} {
    pins::finish FAIL "[lindex $args 0] [lindex $args end]: $message"
  }
}

# Session settings
namespace eval pins {
  variable level [setting PINS_LEVEL ""]
  variable mode [setting PINS_MODE func]
  variable corner [setting PINS_CORNER ""]
  variable out [setting PINS_OUT ""]
  if {$level ni {model flat} || $mode ni {func shift capture} || $corner ni {slow fast} || $out eq ""} {
    finish FAIL "PINS_LEVEL must be model or flat, PINS_MODE func, shift or capture, PINS_CORNER slow or fast, and PINS_OUT a file"
  }
  variable corner_name [dict get {slow SS fast FF} $corner]
  variable tile_netlist [setting PINS_TILE_NETLIST build/signoff/tile/layout/final.v]
  variable cluster_netlist [setting PINS_CLUSTER_NETLIST build/signoff/cluster/layout/final.v]
  variable tile_spef [string map [list \{CORNER\} $corner_name] [setting PINS_TILE_SPEF build/signoff/tile/parasitics/{CORNER}.spef]]
  variable cluster_spef [string map [list \{CORNER\} $corner_name] [setting PINS_CLUSTER_SPEF build/signoff/cluster/parasitics/{CORNER}.spef]]
  variable tile_view [string map [list \{CORNER\} $corner_name] [setting PINS_TILE_VIEW build/tile/views/bcg_tile_{CORNER}.lib]]
  variable sdc [string map [list \{MODE\} $mode] [setting PINS_SDC constraints/cluster_{MODE}.sdc]]
  if {[info exists ::env(FLOW_HOME)]} {
    variable platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
  } else {
    variable platform_dir [setting PLATFORM_DIR ""]
  }
  if {$level eq "flat"} {
    variable inputs [list $tile_netlist $cluster_netlist $tile_spef $cluster_spef $sdc scripts/flat_timing.tcl]
  } else {
    variable inputs [list $cluster_netlist $cluster_spef $tile_view $sdc]
  }
  foreach path $inputs {
    need_file $path
  }
}

if {$pins::level eq "flat"} {
  # The flat design as the flat check builds it. Its script is stopped at
  # its first timing query, once the constraints and parasitics are read.
  set ::env(FLAT_MODE) $pins::mode
  set ::env(FLAT_CORNER) $pins::corner
  set ::env(FLAT_TILE_NETLIST) $pins::tile_netlist
  set ::env(FLAT_CLUSTER_NETLIST) $pins::cluster_netlist
  set ::env(FLAT_TILE_SPEF) $pins::tile_spef
  set ::env(FLAT_CLUSTER_SPEF) $pins::cluster_spef
  set ::env(FLAT_SDC) $pins::sdc
  set ::env(FLAT_LOG_DIR) [file dirname $pins::out]
  file mkdir [file dirname $pins::out]
  rename ::worst_slack ::pins::builtin_worst_slack
  proc ::worst_slack {args} {
    return -code error -errorcode {PINS SETUP_DONE} "the flat design is set up"
  }
  set status [catch {source scripts/flat_timing.tcl} message options]
  rename ::worst_slack {}
  rename ::pins::builtin_worst_slack ::worst_slack
  if {$status != 1 || [dict get $options -errorcode] ne {PINS SETUP_DONE}} {
    pins::finish FAIL "scripts/flat_timing.tcl did not reach its timing: $message"
  }
} else {
  # Libraries of the corner, the SRAMs' typical view and the tile's model
  set libraries {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libraries {*}[glob -nocomplain $pins::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${pins::corner_name}_nldm_2*.lib*]
    }
  }
  if {[llength $libraries] < 15} {
    pins::finish FAIL "only [llength $libraries] cell libraries found for $pins::corner_name under $pins::platform_dir"
  }
  foreach macro {fakeram7_64x256 fakeregfile_64x64} {
    lappend libraries [pins::need_file $pins::platform_dir/lib/NLDM/$macro.lib]
  }
  lappend libraries $pins::tile_view
  foreach library $libraries {
    pins::guarded read_liberty $library
  }
  pins::guarded read_verilog $pins::cluster_netlist
  pins::guarded link_design bcg_cluster
  pins::guarded read_spef $pins::cluster_spef
  set ::clock_tree_built 1
  pins::guarded read_sdc $pins::sdc
  set_propagated_clock [all_clocks]
  pins::guarded read_spef $pins::cluster_spef

  # Every driver with a load must have its parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    pins::finish FAIL "cannot read the parasitic annotation report: $annotation"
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
    pins::finish FAIL "$loaded loaded drivers without parasitics and $partial with only some"
  }
}

# A slack that no path sets comes back as a huge number
proc pins::slack {pins side} {
  set worst INF
  foreach pin $pins {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) >= 1e20} {
      continue
    }
    if {$worst eq "INF" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

set tiles [get_cells -filter "ref_name == bcg_tile" *]
if {[llength $tiles] == 0} {
  pins::finish FAIL "bcg_cluster holds no instance of bcg_tile"
}
set channel [open $pins::out w]
puts $channel [join [list session $pins::level $pins::mode $pins::corner_name] \t]
set count 0
set crossed 0
foreach tile $tiles {
  set instance [get_full_name $tile]
  foreach pin [get_pins -of_objects $tile] {
    set name [get_full_name $pin]
    set port [string range $name [string length $instance/] end]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      pins::finish FAIL "$name is neither an input nor an output"
    }
    if {$pins::level eq "model"} {
      set ends [list $pin]
    } else {
      # The leaf pins on the far side of the boundary: inside for an input,
      # outside for an output
      if {$direction eq "input"} {
        set net [[$pin term] net]
      } else {
        set net [get_nets -of_objects $pin]
      }
      set ends {}
      foreach leaf [get_pins -quiet -of_objects $net] {
        if {[get_property $leaf direction] ne "input"} {
          continue
        }
        if {![get_property $leaf is_hierarchical]} {
          lappend ends $leaf
          continue
        }
        # An output that drives another tile's input without a cell between
        # (a chain link between tiles) ends at that tile's cells
        if {$direction eq "output" && [get_full_name [get_cells -of_objects $leaf]] ne $instance} {
          foreach inner [get_pins -quiet -of_objects [[$leaf term] net]] {
            if {[get_property $inner direction] eq "input" && ![get_property $inner is_hierarchical]} {
              lappend ends $inner
            }
          }
        }
      }
      if {$direction eq "output"} {
        lappend ends {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
      }
    }
    set setup [pins::slack $ends max]
    set hold [pins::slack $ends min]
    if {$setup ne "INF" || $hold ne "INF"} {
      incr crossed
    }
    puts $channel [join [list pin $instance $port $direction $setup $hold] \t]
    incr count
  }
}
close $channel
if {$crossed == 0} {
  pins::finish FAIL "no path crosses any of the $count tile pins"
}
pins::finish PASS "$pins::level $pins::mode at $pins::corner_name: $crossed of $count tile pins crossed by a timed path, in $pins::out"
