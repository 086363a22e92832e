# Corners, modes and timing reports of the stages from the clock tree on.
# Sourced after setup.tcl, which has read the slow libraries.

# Fast corner: the FF twin of every SS library. The SRAMs have a typical
# view only, which serves both corners.
proc read_fast_libraries {} {
  set ::slow_libraries {}
  set ::fast_libraries {}
  foreach lib [get_libs *] {
    set file [get_property $lib filename]
    lappend ::slow_libraries $file
    if {[regsub {_SS_} [file tail $file] {_FF_} twin]} {
      set twin [file dirname $file]/$twin
      if {![file exists $twin]} {
        error "no fast twin of $file"
      }
      read_liberty $twin
      lappend ::fast_libraries $twin
    } else {
      lappend ::fast_libraries $file
    }
  }
}

# A hardened block's views, one for each corner
proc read_block_views {slow fast} {
  foreach file [list $slow $fast] {
    if {![file exists $file]} {
      error "block view $file does not exist"
    }
  }
  read_liberty $slow
  read_liberty $fast
  lappend ::slow_libraries $slow
  lappend ::fast_libraries $fast
}

# Modes as {name sdc ...} and scenes as {mode corner ...}. Each scene is
# named MODE_CORNER.
proc define_modes {modes scenes} {
  set ::modes $modes
  foreach {mode sdc} $modes {
    set_mode $mode
    read_sdc $sdc
  }
  foreach {mode corner} $scenes {
    define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libraries]
  }
}

# Port budgets count from the tree's mean arrival once it is built, so every
# mode's constraints are read again.
proc read_modes_again {} {
  set ::clock_tree_built 1
  foreach {mode sdc} $::modes {
    set_mode $mode
    read_sdc $sdc
  }
}

# Nets held constant by case analysis (scan enable, test mode) are left alone
# by repair_design, but sign-off holds them to the slew limit too: the
# repair runs with the case analysis lifted, and the modes are read again.
proc repair_design_all_nets {ports args} {
  foreach {mode sdc} $::modes {
    set_mode $mode
    unset_case_analysis [get_ports $ports]
  }
  repair_design {*}$args
  foreach {mode sdc} $::modes {
    set_mode $mode
    read_sdc $sdc
  }
}

# Worst setup and hold slack of each scene, as "setup_SCENE_ps" lines
proc scene_slacks {} {
  set lines {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1 -sort_by_slack]
      set slack NaN
      if {[llength $ends] > 0} {
        set slack [format %.1f [get_property [lindex $ends 0] slack]]
      }
      lappend lines "${kind}_${name}_ps $slack"
    }
  }
  return $lines
}

# Clock latency of register clock pins, as {pin latency ...}: the midpoint of
# early and late arrival of the rising edge in one scene
proc register_latencies {scene pins} {
  set latencies {}
  foreach pin $pins {
    tee -variable text -quiet [list report_arrival -scene $scene $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend latencies $pin [expr {($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# Register clock pins without the clock gates
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {[string match ICG* [get_name $cell]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc latency_summary {latencies} {
  set values [lsort -real [dict values $latencies]]
  if {[llength $values] == 0} {
    error "no register clock pin has a propagated arrival"
  }
  set sum [tcl::mathop::+ {*}$values]
  return [format "mean %.1f min %.1f max %.1f count %d" \
    [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end] [llength $values]]
}

# The tile's clock latency at SS and FF, over all registers and over those
# at the SRAM ports, which set the lead of the SRAM clocks at the top
proc write_tile_clock_latency {path} {
  set registers [register_clock_pins]
  set sram_registers {}
  foreach pin [get_fanin -to [get_ports -filter "direction == output" {coef_* vec*}] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend sram_registers $pin
    }
  }
  foreach pin [get_fanout -from [get_ports {coef_rdata* vec*_rdata*}] -endpoints_only] {
    set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    if {[llength $clock_pin] == 1} {
      lappend sram_registers $clock_pin
    }
  }
  set lines {"# clock latency from the clk pin in ps: registers or SRAM port registers, corner, figures"}
  foreach corner {slow fast} {
    lappend lines "registers $corner [latency_summary [register_latencies func_$corner $registers]]"
    lappend lines "sram_port_registers $corner [latency_summary [register_latencies func_$corner $sram_registers]]"
  }
  write_report $path $lines
  puts [join $lines \n]
}

proc write_report {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}
