# Platform, libraries and shared procedures of every stage.

set flow_dir [file dirname [file normalize [info script]]]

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

# Technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_masters {fakeram7_64x256 fakeregfile_64x64}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Slow corner
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] {
      read_liberty $file
    }
  }
}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

source $flow_dir/hooks.tcl

proc microns {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc require_env {name} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Reads a file of "key value..." lines written by the floorplan helpers.
proc read_plan {path} {
  set plan [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict lappend plan [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $plan
}

# Cells of each instance of the top's design units, as a dict of module to
# {path cells path cells ...}. A hierarchical netlist gives its module
# instances; a flat one keeps each instance path as a name prefix, which is
# matched against the instance names in the RTL.
proc find_units {top rtl_dir} {
  set block [ord::get_db_block]
  set units [dict create]
  set mod_insts [[$block getTopModule] getChildren]
  if {[llength $mod_insts] > 0} {
    foreach mod_inst $mod_insts {
      set module [[$mod_inst getMaster] getName]
      regsub {(_[0-9a-f]{8,}|\$.*)$} $module {} module
      dict lappend units $module [$mod_inst getName] [[$mod_inst getMaster] getLeafInsts]
    }
    return $units
  }

  set listing [exec python3 $::flow_dir/units.py --rtl-dir $rtl_dir --top $top]
  set module_of [dict create]
  foreach {module instance} $listing {
    dict set module_of $instance $module
  }
  set cells_of [dict create]
  foreach inst [$block getInsts] {
    set parts [split [string map {\\. \x01} [$inst getName]] .]
    set path {}
    foreach part [lrange $parts 0 end-1] {
      lappend path [string map {\x01 \\.} $part]
      regsub {\\\[[0-9]+\\\]$} $part {} base
      if {[dict exists $module_of $base]} {
        dict lappend cells_of [join $path .] $inst
        break
      }
    }
  }
  foreach path [lsort [dict keys $cells_of]] {
    regsub {\\\[[0-9]+\\\]$} [lindex [split $path .] end] {} base
    dict lappend units [dict get $module_of $base] $path [dict get $cells_of $path]
  }
  return $units
}

# Synthesis names gates without their instance path, so a unit found by name
# holds its registers alone. Each group grows backwards from its cells
# through the gates ahead of them, up to registers, blocks and ports; a gate
# that several groups reach goes to the nearest.
proc grow_groups {groups} {
  set owner [dict create]
  set frontier [dict create]
  dict for {name cells} $groups {
    foreach inst $cells {
      dict set owner $inst $name
    }
    dict set frontier $name $cells
  }
  while {[dict size $frontier] > 0} {
    set next [dict create]
    dict for {name cells} $frontier {
      foreach inst $cells {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} {
              continue
            }
            set source [$driver getInst]
            set master [$source getMaster]
            if {[dict exists $owner $source] || [$master isSequential] || [$master isBlock]} {
              continue
            }
            dict set owner $source $name
            dict lappend next $name $source
          }
        }
      }
    }
    set frontier $next
  }
  set grown [dict create]
  dict for {inst name} $owner {
    dict lappend grown $name $inst
  }
  return $grown
}

# Area of a cell once its flip-flop is swapped for the scan twin
proc scan_area {inst} {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Scan flip-flop for a plain one: DFFHQNx1 to SDFHx1 and so on, in the same
# flavour. Flops with Q only get the x4 twin and an inverter.
proc scan_twin {name} {
  if {[regexp {^DFF(H|L)QNx([1-3])_(ASAP7_75t_\w+)$} $name -> edge size suffix]} {
    return SDF${edge}x${size}_$suffix
  }
  if {[regexp {^DFF(H|L)Qx4_(ASAP7_75t_\w+)$} $name -> edge suffix]} {
    return SDF${edge}x4_$suffix
  }
  return ""
}

proc create_fence {name type boxes cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [microns $x0] [microns $y0] [microns $x1] [microns $y1]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  return $region
}

# The point of the rows nearest to x y, in database units
proc nearest_row_point {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax] - 1000)}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

proc save_stage {out_dir stage} {
  write_db $out_dir/$stage.odb
  write_def $out_dir/$stage.def
}
