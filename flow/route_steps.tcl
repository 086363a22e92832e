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
