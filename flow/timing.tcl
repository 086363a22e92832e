# Corners, modes and timing reports, sourced after setup.tcl.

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
# by repair_design, but sign-off holds them to the slew limit too. Where the
# tool's hook can buffer them with the case analysis kept, it does; else the
# repair runs with the case analysis lifted, and the modes are read again.
# (Lifting it was not what grew scan enable's tree in release 1.1: the clock
# tree stage's incremental timing-driven placement took the top's 293 buffers
# to 1,968, and the repair added one; R25.)
proc repair_design_all_nets {ports args} {
  if {[info commands flow_hook_repair_constant_nets] ne ""} {
    flow_hook repair_constant_nets {*}$args
    return
  }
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

# Port buffers back at their pins. Setup repair before detailed routing
# sizes all cells together and places them again, and drew port buffers
# towards their loads: row_out_ready's stood 87 um from its pin at the end of
# the tile's tree stage and left the pin 24 fF of the tile's wire, which the
# tile's model lumps at the pin where the flat check sees it through the
# wire's resistance (R35). A buffer or delay cell that is a signal port's
# only cell and stands farther than LIMIT um from the pin goes back to the
# nearest row point at the pin, for detailed_placement to legalise. RESTORE
# gives, by direction (INPUT, OUTPUT), the cell that a moved delay cell
# becomes again (buffer_ports' own), where no hold repair has sized it yet.
# Returns the number of cells moved.
proc pull_port_buffers {limit {restore {}}} {
  set block [ord::get_db_block]
  set moved 0
  set resized 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set direction [$bterm getIoType]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $direction ni {INPUT OUTPUT}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]] || [$inst isFixed]} {
      continue
    }
    # The port must be the buffer's input (an input port) or its output
    if {($direction eq "INPUT") != [$iterm isInputSignal]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set cell_box [$inst getBBox]
    set cell_x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set cell_y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {abs($cell_x - $pin_x) + abs($cell_y - $pin_y) <= [microns $limit]} {
      continue
    }
    lassign [nearest_row_point $pin_x $pin_y] x y
    set width [$master getWidth]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr moved
    if {[dict exists $restore $direction] && [string match HB* [$master getName]]} {
      replace_cell [$inst getName] [dict get $restore $direction]
      incr resized
    }
  }
  puts "port buffers: $moved moved back to their pins, $resized of them given their first cell again"
  return $moved
}

# The SRAM ports' buffers stand in a column along the notch edges, each at
# its pin, and the router ran out of tracks between them. A site of padding
# on each side of every one leaves room for their pins' wires.
proc pad_notch_port_buffers {plan} {
  set block [ord::get_db_block]
  lassign [lindex [dict get $plan notch] 0] notch_x0 notch_y0 notch_x1 notch_y1
  set west [microns $notch_x0]
  set south [microns $notch_y0]
  set padded {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set on_west [expr {[$box xMax] >= $west - 1 && [$box xMin] <= $west + 1 && [$box yMin] >= $south - 1}]
    set on_south [expr {[$box yMax] >= $south - 1 && [$box yMin] <= $south + 1 && [$box xMin] >= $west - 1}]
    if {!$on_west && !$on_south} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![$inst isFixed]} {
        lappend padded [$inst getName]
      }
    }
  }
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  puts "notch port buffers padded: [llength $padded]"
  return [llength $padded]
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
# early and late arrival of the rising edge in one scene, or with KIND late
# the late arrival alone
proc register_latencies {scene pins {kind mean}} {
  set latencies {}
  foreach pin $pins {
    tee -variable text -quiet [list report_arrival -scene $scene $pin]
    if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend latencies $pin [expr {$kind eq "late" ? $late : ($early + $late) / 2.0}]
    }
  }
  return $latencies
}

# Greatest rising slew over PINS in one scene
proc pin_rise_slew {scene pins} {
  set worst ""
  foreach pin $pins {
    tee -variable text -quiet [list report_slews -scenes $scene $pin]
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> least greatest]} {
      error "no rising slew at [get_full_name $pin] in $scene: $text"
    }
    if {$worst eq "" || $greatest > $worst} {
      set worst $greatest
    }
  }
  if {$worst eq ""} {
    error "no pin to read a slew at"
  }
  return $worst
}

# The input pins that a port's net drives
proc port_load_pins {port} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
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
  # The late arrival alone, as the flat check counts the SRAM clock lead,
  # and the rising slew at the clk port's loads that these go with
  # from the clk port's load, whose arrival holds the delay of the port's
  # driving cell (1.7 ps at SS), which the tile's pin at the top does not see
  lappend lines "# late arrival at the registers from the clk pin's load, and the pin's slew, in ps"
  foreach corner {slow fast} {
    set start 0.0
    foreach pin [port_load_pins clk] {
      set start [expr {max($start, [dict get [register_latencies func_$corner [list $pin] late] $pin])}]
    }
    set late {}
    dict for {pin arrival} [register_latencies func_$corner $registers late] {
      lappend late $pin [expr {$arrival - $start}]
    }
    lappend lines "registers_late $corner [latency_summary $late]"
    lappend lines "clock_pin_slew $corner [format %.2f [pin_rise_slew func_$corner [port_load_pins clk]]]"
  }
  write_report $path $lines
  puts [join $lines \n]
}

# Tie cells and the loads of each, after the tie repair: a line for each
# tie master, "ties MASTER cells N loads N max_fanout N", from the database
proc tie_fanouts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} {
        continue
      }
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
    if {![dict exists $counts $master]} {
      dict set counts $master {0 0 0}
    }
    lassign [dict get $counts $master] cells total widest
    dict set counts $master [list [expr {$cells + 1}] [expr {$total + $loads}] [expr {max($widest, $loads)}]]
  }
  set lines {}
  foreach master [lsort [dict keys $counts]] {
    lassign [dict get $counts $master] cells total widest
    lappend lines "ties $master cells $cells loads $total max_fanout $widest"
  }
  if {$lines eq {}} {
    lappend lines "ties none"
  }
  puts [join $lines \n]
  return $lines
}

proc write_report {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# Delay of a constant net's buffer tree in one scene: the latest arrival, in
# ps, of either edge at the pins that the port reaches through buffers and
# inverters, from the port with no input delay on clk, with its case
# analysis lifted for the measure. Returns {delay pins}; the mode's
# constraints are read again after.
proc constant_net_delay {port scene sdc} {
  set block [ord::get_db_block]
  set loads {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } else {
          lappend loads [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set nets $next
  }
  if {[llength $loads] == 0} {
    error "$port reaches no pin"
  }
  set mode [lindex [split $scene _] 0]
  set_mode $mode
  unset_case_analysis [get_ports $port]
  set_input_delay 0 -clock [get_clocks clk] [get_ports $port]
  set latest ""
  foreach pin $loads {
    tee -variable text -quiet [list report_arrival -scene $scene [get_pins $pin]]
    foreach {all value} [regexp -all -inline {[rf] [-0-9.]+:([-0-9.]+)} $text] {
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  read_sdc $sdc
  if {$latest eq ""} {
    error "no arrival from $port at its [llength $loads] pins in $scene"
  }
  return [list $latest [llength $loads]]
}

# A planned buffer tree for a port's constant net (scan enable): the
# repairs' buffers and inverters behind the port's own buffer are taken out,
# every pin that they fed goes back on that buffer's net, and the pins are
# split by place, the longer side of their box halved again and again, into
# groups of at most GROUP; each group gets a buffer at its middle. The
# buffers of one level are split the same way for the next, with the next
# cell of CELLS, until one level has no more than GROUP, which the port's
# buffer drives. Returns {levels buffers pins}.
proc build_fanout_tree {port group cells} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set port_buffer ""
  set iterms [$root getITerms]
  if {[llength $iterms] == 1 && [string match input* [[[lindex $iterms 0] getInst] getName]]} {
    set port_buffer [[lindex $iterms 0] getInst]
    set root [[$port_buffer findITerm Y] getNet]
  }

  # The standing tree, with the inversions on the way to each pin
  set loads {}
  set inverted_loads {}
  set old_cells {}
  set old_nets {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set next {}
    foreach item $pending {
      lassign $item net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
          lappend old_cells $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend old_nets $output
            lappend next [list $output [expr {$inverted ^ [string match INV* $master]}]]
          }
        } elseif {$inverted} {
          lappend inverted_loads $iterm
        } else {
          lappend loads $iterm
        }
      }
    }
    set pending $next
  }
  if {[llength $loads] == 0} {
    error "$port reaches no pin"
  }
  foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $old_cells {
    odb::dbInst_destroy $inst
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  # The few pins that take the port's complement (the SRAM enables' gating
  # on scan enable) get one inverter of their own amid them
  if {[llength $inverted_loads] > 0} {
    set sum_x 0
    set sum_y 0
    foreach iterm $inverted_loads {
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [nearest_row_point [expr {$sum_x / [llength $inverted_loads]}] [expr {$sum_y / [llength $inverted_loads]}]] x y
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] ${port}_inverter]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set inverted_net [odb::dbNet_create $block ${port}_inverted]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $inverted_net
    foreach iterm $inverted_loads {
      $iterm disconnect
      $iterm connect $inverted_net
    }
    global_connect
  }

  # Levels from the pins up
  set level_pins {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend level_pins [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set levels 0
  set buffers 0
  set tree_cells {}
  foreach cell $cells {
    if {[llength $level_pins] <= $group} {
      break
    }
    set next {}
    foreach members [split_by_place $level_pins $group] {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member $members {
        lassign $member pin x y
        lappend pins $pin
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lassign [nearest_row_point [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]] x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${port}_tree \
        -net_name ${port}_tree -location [list [to_microns $x] [to_microns $y]]]
      lappend next [list [get_pins [get_full_name $buffer]/A] $x $y]
      lappend tree_cells [get_full_name $buffer]
      incr buffers
    }
    set level_pins $next
    incr levels
  }
  if {[llength $level_pins] > $group} {
    error "$port: [llength $level_pins] drivers are left at the top of the tree, more than $group"
  }
  # One root buffer of the last cell drives the top level, so that the
  # port's buffer drives one pin
  if {[llength $level_pins] > 1} {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach member $level_pins {
      lassign $member pin x y
      lappend pins $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lassign [nearest_row_point [expr {round($sum_x / [llength $level_pins])}] [expr {round($sum_y / [llength $level_pins])}]] x y
    set buffer [insert_buffer -buffer_cell [lindex $cells end] -load_pins $pins -buffer_name ${port}_tree \
      -net_name ${port}_tree -location [list [to_microns $x] [to_microns $y]]]
    lappend tree_cells [get_full_name $buffer]
    incr buffers
    incr levels
  }
  # The repairs size the cells of a net under case analysis for area alone,
  # since no path is timed through them: without this, setup repair took the
  # tile's root BUFx12 down to HB1xp67 and its BUFx8 to BUFx2, and the root's
  # net reached 1 ns of slew (R25). Repair may still buffer their nets.
  set_dont_touch [get_cells $tree_cells]
  return [list $levels $buffers [llength $loads] [llength $inverted_loads]]
}

# Splits {pin x y} items into the fewest groups of at most SIZE: the
# longer side of a box is cut where the count of groups on either side
# leaves each about the same share
proc split_by_place {items size {count 0}} {
  if {$count == 0} {
    set count [expr {([llength $items] + $size - 1) / $size}]
  }
  if {$count <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set left [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $left / $count)}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size $left] \
    [split_by_place [lrange $sorted $cut end] $size [expr {$count - $left}]]]
}
