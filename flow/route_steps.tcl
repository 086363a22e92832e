# Steps that both levels' routing stages share.

# Global route that stops the stage on overflow, with the congestion report
# beside the database. Returns the usage in percent.
proc global_route_without_overflow {out_dir} {
  set report $out_dir/route_congestion.rpt
  file delete -force $report
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $report
  set route_log [utl::teeStringEnd]
  if {![regexp {\nTotal\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage max_h max_v overflow]} {
    error "no congestion table in the global router's report"
  }
  if {$overflow > 0} {
    error "global route overflows by $overflow (usage $usage%); see $report"
  }
  return $usage
}

# Fillers in every gap of the rows, after routing, in every flavour, since a
# gap takes the implant of its neighbours. Decap cells would add metal beside
# routed wires, so only plain fillers go in.
proc fill_rows {} {
  filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
  global_connect
}

# Utilization over an area in um2: cells without taps, end caps and fillers
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return $area
}

# Markers in a report of the router's checker
proc count_markers {path} {
  set channel [open $path]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Extraction of the routed layout for the timer, in OpenROAD's extractor with
# the platform's rules and via resistances (flow/extract.tcl), through a DEF
# beside SPEF. The layout tool's own extractor read the SRAM clock leads 7 to
# 15 ps longer at SS than sign-off's parasitics and the flat check do, and
# timed setup some 4 ps worse (R25); repairs and trims on extracted wires
# read these. LEFS: abstracts of blocks beyond the platform's cells and SRAMs.
proc extract_wires {spef {lefs {}}} {
  set def [file rootname $spef].rc.def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_LEFS) $lefs
  set ::env(EXTRACT_SPEF) $spef
  set ::env(PLATFORM_DIR) $::platform_dir
  set log [file rootname $spef].rc.log
  file delete -force $spef
  if {[catch {exec openroad -no_splash -no_init -threads $::threads -exit $::flow_dir/extract.tcl > $log 2>@1} message]} {
    error "extraction of $def failed: $message (see $log)"
  }
  if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
    error "extraction of $def wrote no $spef (see $log)"
  }
  file delete $def
  read_spef $spef
}
