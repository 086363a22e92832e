# Cluster block views, one corner a session (flow notes: stage scripts).

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/hooks.tcl
source $flow_dir/route_steps.tcl

foreach name {OUT_DIR VIEW_CORNER VIEW_LIB VIEW_LEF TILE_LIB TILE_LEF SDC SDC_SHIFT SDC_CAPTURE} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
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

# This corner's cells and tile; the SRAMs have a typical view only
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
foreach master {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
set tile_lib [string map [list _SS. _$corner.] $::env(TILE_LIB)]
if {![file exists $tile_lib]} {
  error "the tile has no $corner view $tile_lib"
}
read_liberty $tile_lib
read_db $in_db
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01

# The model's constraints without their driving cells: the model would count
# the clock pins' driver into every arc, and the chip adds its own.
set common constraints/cluster_common.sdc
set model_common $view_dir/model_common.sdc
set model_sdc $view_dir/model_func.sdc
foreach {source target} [list $common $model_common $::env(SDC) $model_sdc] {
  set channel [open $source]
  set lines {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      continue
    }
    lappend lines [string map [list "source $common" "source $model_common"] $line]
  }
  close $channel
  set channel [open $target w]
  puts -nonewline $channel [join $lines \n]
  close $channel
}

set ::clock_tree_built 1
read_sdc $model_sdc

# Parasitics, then the model from them. The wires are extracted as the ECO
# and final stages extract them (OpenROAD's extractor, extract_wires), so
# that the views' hold agrees with the hold that the ECO stage repaired: on
# the layout tool's own extraction, which reads wires longer, the views of
# release 1.2's first build found 428 ends short of hold by up to 17.6 ps
# where sign-off and the flat check found hold met (REL3).
set tile_lef $::env(TILE_LEF)
set spef $view_dir/bcg_cluster_$corner.spef
extract_wires $spef $tile_lef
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
write_timing_model -library_name bcg_cluster_$corner -cell_name bcg_cluster $::env(VIEW_LIB)

# Netlist, constraints and abstract; the same at every corner
write_verilog $view_dir/bcg_cluster.v
write_sdc $view_dir/bcg_cluster_func.sdc
foreach {mode name} {shift SDC_SHIFT capture SDC_CAPTURE} {
  set_mode $mode
  read_sdc $::env($name)
  flow_step write_mode_sdc $mode $view_dir/bcg_cluster_$mode.sdc
}
write_abstract_lef $::env(VIEW_LEF)
