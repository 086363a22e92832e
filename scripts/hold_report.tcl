# Hold, setup across scan phases and exception counts of one level, mode and corner

namespace eval hold {
  variable records {}
  variable exceptions {}
  variable sources {}
  variable counted {set_false_path set_max_delay set_min_delay set_multicycle_path}
  variable uncounted {set_disable_timing set_clock_groups set_data_check set_clock_sense}
}

proc hold::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc hold::finish {verdict text} {
  puts "hold_report: $verdict, $text"
  exit [expr {$verdict eq "DONE" ? 0 : 1}]
}

proc hold::need_file {path} {
  if {![file isfile $path]} {
    hold::finish FAIL "$path does not exist"
  }
  return $path
}

proc hold::guarded {args} {
  if {[catch {uplevel 1 $args} message]} {
    hold::finish FAIL "[lindex $args 0] [lindex $args end]: $message"
  }
}

proc hold::stamp {path} {
  return "$path ([clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
}

proc hold::record {args} {
  variable records
  lappend records [join [lmap word $args {string map {\t { } \n { }} $word}] \t]
}

proc hold::name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  if {[catch {get_full_name $object} name]} {
    set name [get_property $object full_name]
  }
  return $name
}

# The SDC file and line of the command being run: the innermost sourced file
proc hold::site {} {
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      set file [dict get $frame file]
      if {[string first [pwd]/ $file] == 0} {
        set file [string range $file [string length [pwd]/] end]
      }
      # flat timing rewrites the cluster's SDC line for line
      if {$file eq $hold::flat_sdc} {
        set file $hold::sdc
      }
      return [list $file [dict get $frame line]]
    }
  }
  return {- 0}
}

# Object handles in an exception's arguments, as names
proc hold::readable {words} {
  set text {}
  foreach word $words {
    set handles [regexp -all -inline {_[0-9a-f]+_p_[A-Za-z]+} $word]
    if {[llength $handles] == 0} {
      lappend text $word
    } elseif {[llength $handles] <= 3} {
      lappend text [join [lmap handle $handles {hold::name $handle}] " "]
    } else {
      regexp {_p_([A-Za-z]+)$} [lindex $handles 0] -> kind
      lappend text "[llength $handles] [string tolower $kind]s ([hold::name [lindex $handles 0]] ...)"
    }
  }
  return [join $text " "]
}

# Exceptions are held back while the SDC is read, so that each is counted on
# the paths that it would cover, and then applied in their order. Case
# analysis is applied at once, because the paths depend on it.
proc hold::wrap {command handler} {
  set origin [namespace origin $command]
  rename $origin ::hold::builtin_$command
  if {[info commands ::$command] ne ""} {
    rename ::$command {}
  }
  interp alias {} ::$command {} {*}$handler $command
  if {$origin ne "::$command"} {
    interp alias {} $origin {} {*}$handler $command
  }
}

proc hold::held_back {command args} {
  variable exceptions
  lassign [hold::site] file line
  lappend exceptions [list $command $file $line $args]
  return ""
}

proc hold::case_analysis {command args} {
  lassign [hold::site] file line
  hold::record case $file $line [lindex $args 0] [llength [lindex $args end]]
  return [uplevel 1 [list ::hold::builtin_$command {*}$args]]
}

proc hold::refused {command args} {
  lassign [hold::site] file line
  hold::finish FAIL "$file:$line: the paths of $command cannot be counted"
}

proc hold::sourced {args} {
  variable sources
  set path [lindex $args end]
  lappend sources $path
  uplevel #0 [list source $path]
}

foreach command $hold::counted {
  hold::wrap $command hold::held_back
}
foreach command $hold::uncounted {
  hold::wrap $command hold::refused
}
hold::wrap set_case_analysis hold::case_analysis
# read_sdc runs a file's commands without its name and lines, so the files
# are sourced instead, which gives each command its place
rename ::read_sdc ::hold::builtin_read_sdc
interp alias {} ::read_sdc {} hold::sourced

# Session settings, kept apart from the variables that the SDC files set
namespace eval hold {
  variable level [setting HOLD_LEVEL ""]
  variable mode [setting HOLD_MODE ""]
  variable corner [setting HOLD_CORNER ""]
  if {$level ni {tile cluster flat} || $mode ni {func shift capture} || $corner ni {fast slow}} {
    finish FAIL "HOLD_LEVEL must be tile, cluster or flat, HOLD_MODE func, shift or capture, HOLD_CORNER fast or slow"
  }
  variable corner_name [dict get {slow SS fast FF} $corner]
  variable check [expr {$corner eq "fast" ? "min" : "max"}]
  variable out_dir [setting HOLD_OUT build/reports/hold]
  variable path_count [setting HOLD_PATHS 10]
  variable session $level-$mode-$corner
  file mkdir $out_dir
  file delete -force $out_dir/$session.tsv $out_dir/$session.paths.rpt

  variable tile_netlist [setting HOLD_TILE_NETLIST build/signoff/tile/layout/final.v]
  variable cluster_netlist [setting HOLD_CLUSTER_NETLIST build/signoff/cluster/layout/final.v]
  variable tile_spef [string map [list \{CORNER\} $corner_name] [setting HOLD_TILE_SPEF build/signoff/tile/parasitics/{CORNER}.spef]]
  variable cluster_spef [string map [list \{CORNER\} $corner_name] [setting HOLD_CLUSTER_SPEF build/signoff/cluster/parasitics/{CORNER}.spef]]
  variable tile_view [string map [list \{CORNER\} $corner_name] [setting HOLD_TILE_VIEW build/tile/views/bcg_tile_{CORNER}.lib]]
  variable design [expr {$level eq "tile" ? "tile" : "cluster"}]
  variable sdc [string map [list \{MODE\} $mode] [setting HOLD_SDC constraints/${design}_{MODE}.sdc]]
  variable flat_sdc [expr {$level eq "flat" ? [file join $out_dir/flat flat_$mode.sdc] : ""}]
  if {[info exists ::env(FLOW_HOME)]} {
    variable platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
  } else {
    variable platform_dir [setting PLATFORM_DIR ""]
  }

  if {$level eq "flat"} {
    variable inputs [list $tile_netlist $cluster_netlist $tile_spef $cluster_spef $sdc scripts/flat_timing.tcl]
  } elseif {$level eq "cluster"} {
    variable inputs [list $cluster_netlist $cluster_spef $tile_view $sdc]
  } else {
    variable inputs [list $tile_netlist $tile_spef $sdc]
  }
  foreach path $inputs {
    need_file $path
  }

  # Libraries of the corner; the SRAMs have a typical view only
  variable libraries {}
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libraries {*}[glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner_name}_nldm_2*.lib*]
    }
  }
  if {[llength $libraries] < 15} {
    finish FAIL "only [llength $libraries] cell libraries found for $corner_name under $platform_dir"
  }
  if {$level ne "tile"} {
    foreach macro {fakeram7_64x256 fakeregfile_64x64} {
      lappend libraries [need_file $platform_dir/lib/NLDM/$macro.lib]
    }
  }
  if {$level eq "cluster"} {
    lappend libraries $tile_view
  }
}

# Flat: the design as flat timing reads it. Its script runs on to its first
# timing query, which stops it here, and the checks below still apply.
if {$hold::level eq "flat"} {
  set ::env(FLAT_MODE) $hold::mode
  set ::env(FLAT_CORNER) $hold::corner
  set ::env(FLAT_TILE_NETLIST) $hold::tile_netlist
  set ::env(FLAT_CLUSTER_NETLIST) $hold::cluster_netlist
  set ::env(FLAT_TILE_SPEF) $hold::tile_spef
  set ::env(FLAT_CLUSTER_SPEF) $hold::cluster_spef
  set ::env(FLAT_SDC) $hold::sdc
  set ::env(FLAT_LOG_DIR) $hold::out_dir/flat
  file mkdir $hold::out_dir/flat
  rename ::worst_slack ::hold::builtin_worst_slack
  proc ::worst_slack {args} {
    return -code error -errorcode {HOLD SETUP_DONE} "the flat design is set up"
  }
  set status [catch {source scripts/flat_timing.tcl} message options]
  rename ::worst_slack {}
  rename ::hold::builtin_worst_slack ::worst_slack
  if {$status != 1 || [dict get $options -errorcode] ne {HOLD SETUP_DONE}} {
    hold::finish FAIL "scripts/flat_timing.tcl did not reach its timing: $message"
  }
} else {
  foreach library $hold::libraries {
    hold::guarded read_liberty $library
  }

  # Design and parasitics; the port budgets count from the built tree
  if {$hold::level eq "tile"} {
    hold::guarded read_verilog $hold::tile_netlist
    hold::guarded link_design bcg_tile
    hold::guarded read_spef $hold::tile_spef
  } else {
    hold::guarded read_verilog $hold::cluster_netlist
    hold::guarded link_design bcg_cluster
    hold::guarded read_spef $hold::cluster_spef
  }
  set ::clock_tree_built 1
  hold::guarded read_sdc $hold::sdc
  set_propagated_clock [all_clocks]
}

# Every driver must have its parasitics; drivers with no load have no wire
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  hold::finish FAIL "cannot read the parasitic annotation report: $annotation"
}
if {$unannotated > 0} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  foreach {line name} [regexp -all -inline -line {^ (\S+)$} $listing] {
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
      set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 1
        && [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]] == 0} {
      incr unannotated -1
    }
  }
}
if {$unannotated > 0 || $partial > 0} {
  hold::finish FAIL "$unannotated drivers without parasitics and $partial with only some"
}

# Count each exception's endpoints, one path each, then apply it
proc hold::endpoints {delay options} {
  return [llength [find_timing_paths -path_delay $delay {*}$options -group_path_count 10000000 -endpoint_path_count 1]]
}

foreach exception $hold::exceptions {
  lassign $exception command file line arguments
  set options {}
  set checks {max min}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -from - -to - -through - -rise_from - -fall_from - -rise_to - -fall_to - -rise_through - -fall_through {
        incr index
        lappend options $word [lindex $arguments $index]
      }
      -setup {
        set checks max
      }
      -hold {
        set checks min
      }
      -comment {
        incr index
      }
    }
  }
  if {$command eq "set_max_delay"} {
    set checks max
  } elseif {$command eq "set_min_delay"} {
    set checks min
  } elseif {$command eq "set_multicycle_path" && $checks eq {max min}} {
    set checks max
  }
  set setup_count -
  set hold_count -
  if {"max" in $checks} {
    set setup_count [hold::endpoints max $options]
  }
  if {"min" in $checks} {
    set hold_count [hold::endpoints min $options]
  }
  hold::record exception $file $line $command [hold::readable $arguments] $setup_count $hold_count
}
foreach exception $hold::exceptions {
  lassign $exception command file line arguments
  if {[catch {::hold::builtin_$command {*}$arguments} message]} {
    hold::finish FAIL "$file:$line: $command: $message"
  }
}

proc hold::clock_name {path key} {
  set clock [get_property $path $key]
  return [hold::name $clock]
}

# Worst paths: hold at the fast corner, setup at the slow
set check $hold::check
set all_paths [find_timing_paths -path_delay $check -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $all_paths] == 0} {
  hold::finish FAIL "$hold::session: no constrained path"
}
set worst [lrange $all_paths 0 [expr {$hold::path_count - 1}]]
set rank 0
foreach path $worst {
  incr rank
  hold::record path $check $rank [format %.3f [get_property $path slack]] \
    [hold::name [get_property $path startpoint]] [hold::name [get_property $path endpoint]] \
    [hold::clock_name $path startpoint_clock] [hold::clock_name $path endpoint_clock]
}
set violating 0
foreach path $all_paths {
  if {[get_property $path slack] < 0} {
    incr violating
  } else {
    break
  }
}
hold::record summary $check [format %.3f [get_property [lindex $all_paths 0] slack]] $violating [llength $all_paths]

# Hops between the scan phase groups
if {$hold::mode eq "shift" && $hold::level ne "tile"} {
  # The ring domain's clock, once the tree is built, is phase 0's too
  set scan_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
  set phase_of [dict create scan_clk0 0 scan_clk1 1 scan_clk2 2 scan_clk3 3]
  if {[llength [get_clocks -quiet scan_clk0_ring]]} {
    lappend scan_clocks scan_clk0_ring
    dict set phase_of scan_clk0_ring 0
  }
  foreach launch $scan_clocks {
    foreach capture $scan_clocks {
      if {[dict get $phase_of $launch] == [dict get $phase_of $capture]} {
        continue
      }
      set found [find_timing_paths -path_delay $check -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
      foreach kind {scan data} {
        set count 0
        set first ""
        foreach path $found {
          set endpoint [hold::name [get_property $path endpoint]]
          set is_scan [regexp {(/SI|/scan_in\[\d+\])$} $endpoint]
          if {($kind eq "scan") == $is_scan} {
            incr count
            if {$first eq ""} {
              set first $path
            }
          }
        }
        if {$first eq ""} {
          hold::record hop $check $launch $capture $kind 0 - - -
        } else {
          hold::record hop $check $launch $capture $kind $count [format %.3f [get_property $first slack]] \
            [hold::name [get_property $first startpoint]] [hold::name [get_property $first endpoint]]
        }
      }
    }
  }
}

# Session files, each headed by its inputs
set read $hold::inputs
foreach path $hold::sources {
  if {$path ni $read && $path ne $hold::flat_sdc} {
    lappend read $path
  }
}
foreach line $hold::records {
  set fields [split $line \t]
  if {[lindex $fields 0] in {case exception} && [lindex $fields 1] ni $read && [file isfile [lindex $fields 1]]} {
    lappend read [lindex $fields 1]
  }
}
set heading "# inputs: [join [lmap path [concat $read $hold::libraries] {hold::stamp $path}] {, }]"
set check_name [expr {$check eq "min" ? "hold" : "setup"}]
set stem $hold::out_dir/$hold::session
set channel [open $stem.paths.rpt.new w]
puts $channel $heading
puts $channel "# $hold::session: the $hold::path_count worst $check_name paths at $hold::corner_name"
close $channel
sta::redirect_file_append_begin $stem.paths.rpt.new
foreach path $worst {
  sta::report_path_end $path
}
sta::redirect_file_end
set channel [open $stem.tsv.new w]
puts $channel $heading
foreach line $hold::records {
  puts $channel $line
}
puts $channel done
close $channel
file rename -force $stem.paths.rpt.new $stem.paths.rpt
file rename -force $stem.tsv.new $stem.tsv

hold::finish DONE [format "%s: worst %s %.1f ps, %d of %d endpoints violate, %d exceptions counted" \
  $hold::session $check_name [get_property [lindex $all_paths 0] slack] $violating [llength $all_paths] [llength $hold::exceptions]]
