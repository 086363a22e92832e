# Tile block views, one corner a session (flow notes: stage scripts).

foreach name {OUT_DIR VIEW_CORNER VIEW_LIB VIEW_LEF SDC} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/hooks.tcl
source $flow_dir/route_steps.tcl
set out_dir $::env(OUT_DIR)
set corner $::env(VIEW_CORNER)
if {$corner ni {SS TT FF}} {
  error "VIEW_CORNER is $corner, not SS, TT or FF"
}
set view_dir [file dirname $::env(VIEW_LIB)]
file mkdir $view_dir
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads [expr {min($::env(THREADS), 8)}]
}
set_thread_count $threads
set in_db $out_dir/final.odb
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set in_db $::env(IN_DB)
}

# This corner's twin of every library that the layout stages read at SS
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] {
      regsub {_SS_} [file tail $file] _${corner}_ twin
      if {![file exists $platform_dir/lib/NLDM/$twin]} {
        error "no $corner twin of $file"
      }
      read_liberty $platform_dir/lib/NLDM/$twin
    }
  }
}
read_db $in_db

# The constraints without their driving cells: the model would count the
# clock pin's driver into every arc, and the top adds its own.
proc copy_without_drivers {source target sources} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    foreach {from to} $sources {
      set line [string map [list "source $from" "source $to"] $line]
    }
    lappend lines $line
  }
  set channel [open $target w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}
set common constraints/tile_common.sdc
set model_sdc $view_dir/model_func.sdc
copy_without_drivers $common $view_dir/model_common.sdc {}
copy_without_drivers $::env(SDC) $model_sdc [list $common $view_dir/model_common.sdc]

set ::clock_tree_built 1
read_sdc $model_sdc

# Parasitics, then the model from them. The wires are extracted as the
# route and final stages extract them (OpenROAD's extractor, extract_wires):
# the layout tool's own extraction read the SRAM clock leads 7 to 15 ps
# longer and setup 4 ps worse on the same layout (R25), and the cluster's
# stages read the tile through this model.
set spef $view_dir/bcg_tile_$corner.spef
extract_wires $spef
# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read: read them again on the extracted wires, as
# sign-off and the ECO and final stages do. Read before the extraction
# alone, the cluster's budgets at FF counted from a register picked on
# unextracted wires, and the views' hold check read 156 outputs short by up
# to 6.98 ps that read +8.72 ps once the constraints were read again (REL8).
read_sdc $model_sdc
report_checks -path_delay min_max -format end -group_path_count 3
# The session's checks judge the model's own constraints at this corner,
# now: the test modes' constraints, read below only to be written out, are
# timed by sign-off at every corner. Judged at the end of the session, the
# capture mode's output budgets at TT read 346 ends short of hold by up to
# 18.1 ps in the layout tool's timer, which takes the reference register's
# clock from the late end of each delay cell's input capacitance, where
# sign-off's timer reads +73.8 ps on the same port (REL4).
# Ends that the functional mode leaves untimed (the scan inputs' false
# paths) are judged in the test modes by the final stage and by sign-off.
flow_step stage_checks_now {setup hold limits}
write_timing_model -library_name bcg_tile_$corner -cell_name bcg_tile $::env(VIEW_LIB)

# Netlist, constraints and abstract; the same at every corner
write_verilog $view_dir/bcg_tile.v
write_sdc $view_dir/bcg_tile_func.sdc
foreach {mode name} {shift SDC_SHIFT capture SDC_CAPTURE} {
  if {[info exists ::env($name)]} {
    set_mode $mode
    read_sdc $::env($name)
    flow_step write_mode_sdc $mode $view_dir/bcg_tile_$mode.sdc
  }
}
# Shapes near the edges go into the abstract as drawn (-bloat_factor 0). Grown
# to merge, as by default, the pins' own wires and via pads at the outer edges
# joined into obstructions across neighbouring pins, and the cluster's router
# left 40 markers at such pins (R16).
# Each pin also takes in the tile's own wire and via pads of its net that
# touch it in the edge band, read from the routed layout: drawn as
# obstruction, they stood in the end-of-line keep-out of every top wire that
# ends on the pin, 4,338 markers in sign-off's routing check (S09).
flow_step write_edge_abstract 1.2 $view_dir/bcg_tile_abstract.lef -bloat_factor 0
write_def $view_dir/bcg_tile_routed.def
exec python3 $flow_dir/abstract_l.py --abstract $view_dir/bcg_tile_abstract.lef --plan $out_dir/tile.plan \
  --straps $out_dir/straps.plan --def $view_dir/bcg_tile_routed.def \
  --tech-lef $platform_dir/lef/asap7_tech_1x_201209.lef --out $::env(VIEW_LEF)
