# Clock entry, branch balance and SRAM clocks of the cluster's tree.

# Midpoint of early and late arrival of the rising clock edge at a pin
proc pin_arrival {scene pin} {
  tee -variable text -quiet [list report_arrival -scene $scene $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrives at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# The tile's latency from its clock pin to its registers, by corner: a dict
# of registers and sram_port_registers to {slow mean fast mean}, their
# spreads, registers_late to {slow {min max} fast {min max}} (late arrivals
# from the clk pin's load) and clock_pin_slew to {slow ps fast ps}. With the
# tile's SS and FF timing models, also clock_tree_path: the models' rising
# min and max clock tree path tables at each corner, by input slew.
proc read_tile_latency {path {libs {}}} {
  if {![file exists $path]} {
    error "$path does not exist: the tile's final stage writes it"
  }
  set latency [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\w+) (slow|fast) mean ([-0-9.]+) min ([-0-9.]+) max ([-0-9.]+)} $line -> kind corner mean low high]} {
      dict set latency $kind $corner $mean
      dict set latency ${kind}_spread $corner [list [expr {$low - $mean}] [expr {$high - $mean}]]
      dict set latency ${kind}_range $corner [list $low $high]
    } elseif {[regexp {^clock_pin_slew (slow|fast) ([-0-9.]+)$} $line -> corner slew]} {
      dict set latency clock_pin_slew $corner $slew
    }
  }
  close $channel
  foreach kind {registers sram_port_registers registers_late clock_pin_slew} {
    foreach corner {slow fast} {
      if {![dict exists $latency $kind $corner]} {
        error "$path gives no $kind at $corner"
      }
    }
  }
  if {[llength $libs] > 0} {
    foreach corner {slow fast} lib $libs {
      foreach kind {min max} {
        dict set latency clock_tree_path $corner $kind [clock_tree_path_table $lib clk $kind]
      }
    }
  }
  return $latency
}

# The rising clock tree path table of a block's clock pin in its Liberty
# model, as {slews delays}
proc clock_tree_path_table {lib pin kind} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "$lib has no pin $pin"
  }
  set body [string range $text $start [expr {$start + 20000}]]
  # The table's opening brace is matched by "." so that no brace stands
  # in the pattern
  set pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $body -> template values]} {
    error "$lib: no rising ${kind}_clock_tree_path table on pin $pin"
  }
  set pattern "lu_table_template\\($template\\)\\s*.\\s*variable_1\[^;\]*;\\s*index_1\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $text -> index]} {
    error "$lib: no index of template $template"
  }
  set slews [split [string map {" " ""} $index] ,]
  set delays [split [string map {" " ""} $values] ,]
  if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
    error "$lib: ${kind}_clock_tree_path table and its index differ in length"
  }
  return [list $slews $delays]
}

# Linear interpolation in a {slews delays} table, held to its ends
proc table_at {table slew} {
  lassign $table slews delays
  set last [expr {[llength $slews] - 1}]
  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i <= $last} {incr i} {
    set x1 [lindex $slews $i]
    if {$slew <= $x1 || $i == $last} {
      set x0 [lindex $slews [expr {$i - 1}]]
      set y0 [lindex $delays [expr {$i - 1}]]
      set y1 [lindex $delays $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# The five clock muxes, each named by the clock it passes in the test modes:
# a dict of group0..group3 and ring to instance names
proc clock_muxes {functional_clocks scan_clocks} {
  set block [ord::get_db_block]
  set muxes [dict create]
  foreach functional $functional_clocks {
    foreach iterm [port_loads [$block findBTerm $functional]] {
      set inst [$iterm getInst]
      set group ""
      foreach input [$inst getITerms] {
        set net [$input getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach port [net_ports $net] {
          set index [lsearch $scan_clocks $port]
          if {$index >= 0} {
            set group $index
          }
        }
      }
      if {$group eq ""} {
        error "[$inst getName] takes $functional but no scan clock"
      }
      set name [expr {$functional eq [lindex $functional_clocks 0] ? "group$group" : "ring"}]
      dict set muxes $name [$inst getName]
    }
  }
  if {[dict size $muxes] != 5} {
    error "found [dict size $muxes] clock muxes, not 5: [dict keys $muxes]"
  }
  return $muxes
}

# Loads of a port's net, through the port's own buffer if it has one
proc port_loads {bterm} {
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *_port_buffer* [$inst getName]]} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Ports that drive a net, directly or through a port buffer
proc net_ports {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *_port_buffer* [$inst getName]]} {
      lappend ports {*}[lmap bterm [[[$inst findITerm A] getNet] getBTerms] {$bterm getName}]
    }
  }
  return $ports
}

# The muxes side by side in the row beside the clock ports, fixed there
proc place_clock_muxes {muxes ports} {
  set block [ord::get_db_block]

  # Beside the ports, in the row that holds their midpoint
  set ys {}
  foreach port $ports {
    set box [[$block findBTerm $port] getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] == 0 && [$box yMin] <= $y && [$box yMax] > $y} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    error "no row beside the clock ports"
  }
  set site_width [[$row getSite] getWidth]
  set x [expr {[[$row getBBox] xMin] + 4 * $site_width}]
  set row_y [[$row getBBox] yMin]
  set orient [$row getOrient]
  foreach name [lsort [dict keys $muxes]] {
    set inst [$block findInst [dict get $muxes $name]]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
  }
}

# Port buffers on the clock ports come out: each mode names only some of
# them as clocks, and the others were buffered as data in front of the muxes.
proc unbuffer_clock_ports {ports} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port $ports {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
      }
    }
  }
  if {[llength $buffers] > 0} {
    remove_buffers {*}$buffers
  }
}

# The clock gate that drives an SRAM clock pin (the SRAM wrappers gate each
# port's clock by its enable), or "" where the pin is on the clock itself
proc sram_clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
      return [$other getInst]
    }
  }
  return ""
}

# Takes the SRAMs' clocks off the tree: the clock input of the gate in front
# of each SRAM clock pin, or the pin itself where none is. Returns
# {hung_pin sram_pin ...}.
proc detach_sram_clocks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "bcg_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set sram_pin [$inst getName]/[[$iterm getMTerm] getName]
      set gate [sram_clock_gate $iterm]
      if {$gate ne ""} {
        set clock_input [$gate findITerm CLK]
        if {[$clock_input getNet] eq "NULL"} {
          error "$sram_pin: its clock gate [$gate getName] has no clock"
        }
        lappend pins [$gate getName]/CLK $sram_pin
        $clock_input disconnect
      } else {
        lappend pins $sram_pin $sram_pin
        $iterm disconnect
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no SRAM clock pin found"
  }
  return $pins
}

# The tile whose SRAM port drives a pin of an SRAM: its address or enable
proc sram_tile {sram} {
  set block [ord::get_db_block]
  foreach iterm [[$block findInst $sram] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getName] eq "bcg_tile" && [$other isOutputSignal]} {
        return [[$other getInst] getName]
      }
    }
  }
  error "$sram: no tile drives it"
}

# Whether an input pin is the clock of a gate in front of an SRAM clock pin
proc sram_gate_input {iterm} {
  if {[[$iterm getMTerm] getName] ne "CLK" || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  set output [[$iterm getInst] findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$output getNet] getITerms] {
    if {[[[$other getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Pins that a clock mux's output reaches through buffers and inverters, as
# {pin kind ...} with kind register, tile or macro
proc clock_sinks {mux} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[[$block findInst $mux] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {$master eq "bcg_tile"} {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName] tile
        } elseif {[[$inst getMaster] isBlock] || [sram_gate_input $iterm]} {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName] macro
        } else {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName] register
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Latency of each branch behind a clock mux, over its registers and its
# tiles' registers (the tile's clock pin plus its own mean latency); lines of
# "branch NAME CORNER mean .. min .. max .."
proc branch_latencies {muxes tile_latency} {
  set lines {}
  dict for {name mux} $muxes {
    set sinks [clock_sinks $mux]
    foreach corner {slow fast} {
      set values {}
      foreach {pin kind} $sinks {
        if {$kind eq "tile"} {
          lappend values [expr {[pin_arrival func_$corner [get_pins $pin]] + [dict get $tile_latency registers $corner]}]
        } elseif {$kind eq "register"} {
          lappend values [pin_arrival func_$corner [get_pins $pin]]
        }
      }
      if {[llength $values] == 0} {
        error "no register behind clock mux $mux"
      }
      set values [lsort -real $values]
      lappend lines [format "branch %s %s mean %.1f min %.1f max %.1f count %d" $name $corner \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end] [llength $values]]
    }
  }
  return $lines
}

proc branch_mean {lines name corner} {
  foreach line $lines {
    if {[regexp "^branch $name $corner mean (\[-0-9.\]+)" $line -> mean]} {
      return $mean
    }
  }
  error "no latency of branch $name at $corner"
}

# The branches of the top's registers (group0, which also holds tiles 0 and
# 1, and the ring) get delay cells at their roots until each one's mean
# latency at SS is within 10 ps of the latest branch's. Each step takes the
# largest cell that does not pass it.
#
# The branches that hold only tiles are then padded to group0 at SS and FF
# at once. A tile's registers sit behind its own tree and its two HB4xp67,
# whose delay shrinks more from SS to FF than the top's tree does, and
# delay cells at the branch root shrink more again: with them, tiles 6 and 7
# reached FF some 28 ps before the top's registers (R25, R30). Each step
# tries the cells below at the root and keeps the one that leaves the least
# of the larger gap, SS or FF; buffers win where the tiles need less shrink.
set ::branch_trial_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc balance_branches {muxes tile_latency} {
  set tile_branches [dict create]
  set register_branches [dict create]
  dict for {name mux} $muxes {
    set kinds [lsort -unique [dict values [clock_sinks $mux]]]
    if {"register" ni $kinds} {
      dict set tile_branches $name $mux
    } else {
      dict set register_branches $name $mux
    }
  }
  if {![dict exists $register_branches group0]} {
    error "group0 holds no register of the top"
  }

  # The top's registers, at SS
  set steps {HB4xp67_ASAP7_75t_L 55 HB3xp67_ASAP7_75t_L 40 HB2xp67_ASAP7_75t_L 28 BUFx2_ASAP7_75t_L 18}
  set balanced 0
  for {set round 0} {$round < 40} {incr round} {
    set lines [branch_latencies $muxes $tile_latency]
    set latest [tcl::mathfunc::max {*}[lmap name [dict keys $muxes] {branch_mean $lines $name slow}]]
    set padded 0
    dict for {name mux} $register_branches {
      set gap [expr {$latest - [branch_mean $lines $name slow]}]
      if {$gap < 10} {
        continue
      }
      set chosen ""
      foreach {cell delay} $steps {
        if {$delay <= $gap} {
          set chosen $cell
          break
        }
      }
      if {$chosen eq ""} {
        continue
      }
      puts [format "branch %s: %.1f ps ahead at SS, %s at its root" $name $gap $chosen]
      pad_branch_root $name $mux $chosen
      incr padded
    }
    if {$padded == 0} {
      set balanced 1
      break
    }
    estimate_parasitics -placement
  }
  if {!$balanced} {
    error "the top's clock branches did not come within 10 ps of each other"
  }

  # The tiles' branches, at SS and FF against group0
  dict for {name mux} $tile_branches {
    for {set round 0} {$round < 40} {incr round} {
      set lines [branch_latencies $muxes $tile_latency]
      set gaps [lmap corner {slow fast} {
        expr {[branch_mean $lines group0 $corner] - [branch_mean $lines $name $corner]}
      }]
      set now [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
      if {[lindex $gaps 0] < 5} {
        break
      }
      # One cell at the root, tried in each size and kind
      set trial [pad_branch_root $name $mux [lindex $::branch_trial_cells 0]]
      set best ""
      foreach cell $::branch_trial_cells {
        replace_cell [get_cells $trial] $cell
        estimate_parasitics -placement
        set trial_lines [branch_latencies [dict create $name $mux] $tile_latency]
        set left [lmap corner {slow fast} gap $gaps {
          expr {$gap - ([branch_mean $trial_lines $name $corner] - [branch_mean $lines $name $corner])}
        }]
        set cost [tcl::mathfunc::max {*}[lmap gap $left {expr {abs($gap)}}]]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cell {*}$left]
        }
      }
      lassign $best cost cell left_slow left_fast
      if {$cost > $now - 0.5} {
        unpad_branch_root $trial
        estimate_parasitics -placement
        break
      }
      replace_cell [get_cells $trial] $cell
      puts [format "branch %s: %.1f ps ahead at SS and %.1f at FF, %s at its root leaves %.1f and %.1f" \
        $name {*}$gaps $cell $left_slow $left_fast]
      estimate_parasitics -placement
    }
  }
  estimate_parasitics -placement
}

# Takes a root cell out again: its loads go back to its input's net
proc unpad_branch_root {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[[$iterm getInst] getName] ne $name} {
      lappend loads $iterm
    }
  }
  if {[llength [$out_net getBTerms]] > 0} {
    error "$name drives a port"
  }
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# A cell between a clock mux and its branch, beside the mux; returns its name
proc pad_branch_root {name mux cell} {
  set net [get_nets -of_objects [get_pins $mux/Y]]
  lassign [[[ord::get_db_block] findInst $mux] getLocation] x y
  set inst [insert_buffer -buffer_cell $cell -net $net -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay \
    -location [list [to_microns $x] [to_microns $y]]]
  return [get_full_name $inst]
}

# The SRAM clocks of a tile in three stages. The clock gate in front of each
# SRAM clock pin (a bare pin: a buffer of its own in the row nearest to it,
# since the notch has none) hangs on a local driver amid them, and the local
# driver on a trunk of repeaters from a net of the tile's branch. The trunk runs through
# the channels and borders round the tiles, a repeater every trunk_step um,
# so that its delay is mostly cells and scales between corners as the tile's
# own tree does: a single buffer driving the whole way, as first built, was
# mostly wire, and the second row's SRAMs, whose notches open away from the
# spine, then led their registers by less than 60 ps at FF. The tap net and
# the first repeater's cell are chosen so that the lead over the tile's SRAM
# port registers is at least LOW at FF and at most HIGH at SS, with equal
# margins to both where the window allows.
set ::trunk_step 60.0
set ::trunk_cell BUFx8_ASAP7_75t_L
set ::trunk_first_cells {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# The ECO stage's trim also tries the sizes between those, for steps of a
# picosecond or two at the head of a trunk
set ::trunk_trim_cells [concat $::trunk_first_cells {BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}]

proc hang_sram_clocks {pins muxes tile_latency low high} {
  set block [ord::get_db_block]
  set by_tile [dict create]
  set hung_by_tile [dict create]
  foreach {hung pin} $pins {
    lassign [split $pin /] sram port
    set tile [sram_tile $sram]
    dict lappend by_tile $tile $pin
    dict lappend hung_by_tile $tile $hung
  }
  set lines {}
  dict for {tile tile_pins} $by_tile {
    set tile_net [get_nets -of_objects [get_pins $tile/clk]]
    set tile_db_net [$block findNet [get_full_name $tile_net]]

    # A clock gate's input is a light load, and hangs on the local driver
    # itself; a bare SRAM clock pin gets a buffer of its own first. All are
    # on the tile's net until the trunk is built.
    set loads {}
    set places {}
    foreach hung [dict get $hung_by_tile $tile] {
      connect_pin $tile_net [get_pins $hung]
      lassign [split $hung /] inst port
      set box [[[$block findInst $inst] findITerm $port] getBBox]
      if {$port eq "CLK"} {
        lappend loads [get_pins $hung]
        lappend places $inst
        continue
      }
      lassign [nearest_row_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      set leaf [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $hung] \
        -buffer_name sram_clock_pin -net_name sram_clock_pin -location [list [to_microns $x] [to_microns $y]]]
      lappend loads [get_pins [get_full_name $leaf]/A]
      lappend places [get_full_name $leaf]
    }
    lassign [centroid $places] leaves_x leaves_y
    lassign [nearest_row_point $leaves_x $leaves_y] local_x local_y
    set local [get_full_name [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $loads \
      -buffer_name sram_clock_$tile -net_name sram_clock_$tile \
      -location [list [to_microns $local_x] [to_microns $local_y]]]]

    # The tile's SRAM port registers at SS, and each branch net with its
    # driver's place and arrival
    set registers [expr {[pin_arrival func_slow [get_pins $tile/clk]] + [dict get $tile_latency sram_port_registers slow]}]
    set candidates {}
    foreach net [branch_nets [tile_branch $muxes $tile]] {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [[$block findInst [lindex [split $driver /] 0]] getLocation] dx dy
      set route [trunk_route $dx $dy $local_x $local_y]
      lappend candidates [list [$net getName] $route [route_length $route] [pin_arrival func_slow [get_pins $driver]]]
    }
    if {[llength $candidates] == 0} {
      error "$tile: its branch has no driven net"
    }

    # Trials from the nearest and the farthest net give the delay of a trunk
    # as a fixed part and a part for each micron; the nets whose lead would
    # then lie nearest the aim are tried in full.
    set by_length [lsort -real -index 2 $candidates]
    set trials {}
    foreach candidate [list [lindex $by_length 0] [lindex $by_length end]] {
      lassign $candidate name route length arrival
      set chain [build_trunk $local $route $name]
      estimate_parasitics -placement
      set trial_lead [tile_sram_lead $tile $tile_pins slow $tile_latency]
      lappend trials [list $length [expr {$registers - $arrival - $trial_lead}]]
      remove_trunk $local $chain $tile_db_net
    }
    lassign $trials near far
    set per_um [expr {([lindex $far 0] - [lindex $near 0]) > 1.0 ?
      ([lindex $far 1] - [lindex $near 1]) / ([lindex $far 0] - [lindex $near 0]) : 1.0}]
    set fixed [expr {[lindex $near 1] - $per_um * [lindex $near 0]}]
    set wanted [expr {$high - ($high - $low) / 3.0}]
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate name route length arrival
      set lead [expr {$registers - $arrival - $fixed - $per_um * $length}]
      lappend ranked [list [expr {abs($lead - $wanted)}] {*}$candidate]
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 5]
    puts [format "%s trunk: %.1f ps and %.2f ps/um at SS; registers at %.1f" $tile $fixed $per_um $registers]
    foreach candidate $ranked {
      puts [format "  candidate %s arrival %.1f length %.0f gap %.1f" [lindex $candidate 1] [lindex $candidate 4] \
        [lindex $candidate 3] [lindex $candidate 0]]
    }

    set best ""
    foreach candidate $ranked {
      lassign $candidate gap name route length arrival
      set chain [build_trunk $local $route $name]
      set first [lindex $chain 0]
      foreach cell $::trunk_first_cells {
        replace_cell [get_cells $first] $cell
        estimate_parasitics -placement
        set slow [tile_sram_lead $tile $tile_pins slow $tile_latency]
        set fast [tile_sram_lead $tile $tile_pins fast $tile_latency]
        set cost [expr {abs(($slow - $high) + ($fast - $low)) + 1000 * (($slow > $high) + ($fast < $low))}]
        puts [format "    %s %s: lead %.1f at SS, %.1f at FF" $name $cell $slow $fast]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $name $route $cell $slow $fast [llength $chain]]
        }
      }
      remove_trunk $local $chain $tile_db_net
    }
    lassign $best cost name route cell slow fast stages
    set chain [build_trunk $local $route $name]
    replace_cell [get_cells [lindex $chain 0]] $cell
    set line [format "%s SRAM clocks from %s through %d repeaters (%s first), %.0f um: lead %.1f ps at SS, %.1f at FF" \
      $tile $name $stages $cell [route_length $route] $slow $fast]
    puts $line
    lappend lines $line
  }
  estimate_parasitics -placement
  return $lines
}

# Repeaters along a route, from the local driver back to the tap net; the
# first of the returned names sits on the tap net.
proc build_trunk {local route tap} {
  set block [ord::get_db_block]
  set points [route_points $route $::trunk_step]
  set chain {}
  set load $local/A
  foreach point [lreverse $points] {
    lassign [nearest_row_point {*}$point] x y
    set repeater [get_full_name [insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $load] \
      -buffer_name sram_clock_trunk -net_name sram_clock_trunk -location [list [to_microns $x] [to_microns $y]]]]
    set chain [linsert $chain 0 $repeater]
    set load $repeater/A
  }
  set input [[$block findInst [lindex $chain 0]] findITerm A]
  $input disconnect
  $input connect [$block findNet $tap]
  return $chain
}

# Takes a trunk out again and puts the local driver's input back on NET,
# the tile's net, from which build_trunk starts.
proc remove_trunk {local chain net} {
  set block [ord::get_db_block]
  set input [[$block findInst $local] findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach repeater $chain {
    set inst [$block findInst $repeater]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
  }
  foreach trunk_net [$block getNets] {
    if {[string match sram_clock_trunk* [$trunk_net getName]] && [llength [$trunk_net getITerms]] == 0} {
      odb::dbNet_destroy $trunk_net
    }
  }
  $input connect $net
}

# Route from a tap to the local driver through rows only: the shortest of
# the L-shaped and channel-routed paths that crosses no tile. A route is a
# list of points in database units.
proc trunk_route {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bcg_tile"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set margin [microns 2.0]
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 2] + $margin}]
    lappend ys [expr {[lindex $box 1] - $margin}] [expr {[lindex $box 3] + $margin}]
  }
  set routes [list [list [list $x0 $y0] [list $x0 $y1] [list $x1 $y1]] \
                   [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1]]]
  foreach x $xs {
    lappend routes [list [list $x0 $y0] [list $x $y0] [list $x $y1] [list $x1 $y1]]
  }
  foreach y $ys {
    lappend routes [list [list $x0 $y0] [list $x0 $y] [list $x1 $y] [list $x1 $y1]]
  }
  set best ""
  foreach route $routes {
    if {[route_crosses $route $boxes]} {
      continue
    }
    set length [route_length $route]
    if {$best eq "" || $length < [lindex $best 0]} {
      set best [list $length $route]
    }
  }
  if {$best eq ""} {
    error "no route through the channels from ($x0 $y0) to ($x1 $y1)"
  }
  return [lindex $best 1]
}

proc route_crosses {route boxes} {
  foreach point [route_points $route 1.0] {
    lassign $point x y
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        return 1
      }
    }
  }
  return 0
}

# Length of a route in microns
proc route_length {route} {
  set length 0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return [to_microns $length]
}

# Points every STEP um along a route, from its start, the start included and
# the end left out
proc route_points {route step} {
  set step_dbu [microns $step]
  set points {}
  set carry 0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    set at $carry
    while {$at < $length} {
      set fraction [expr {double($at) / $length}]
      lappend points [list [expr {round($ax + ($bx - $ax) * $fraction)}] [expr {round($ay + ($by - $ay) * $fraction)}]]
      set at [expr {$at + $step_dbu}]
    }
    set carry [expr {$at - $length}]
  }
  return $points
}

# Mean location of instances, in database units
proc centroid {names} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The clock mux whose branch holds a tile's clock pin
proc tile_branch {muxes tile} {
  dict for {name mux} $muxes {
    foreach {pin kind} [clock_sinks $mux] {
      if {$pin eq "$tile/clk"} {
        return $mux
      }
    }
  }
  error "$tile/clk lies behind no clock mux"
}

# The nets of a branch: the mux's output and those of the buffers behind it
proc branch_nets {mux} {
  set block [ord::get_db_block]
  set nets [list [[[$block findInst $mux] findITerm Y] getNet]]
  set all {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend all $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]
            && ![string match sram_clock_* [[$iterm getInst] getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $all
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return ""
}

# Lead of a tile's SRAM clocks over its SRAM port registers at one corner:
# the smallest over the pins at SS, where it is bounded from above, and the
# smallest at FF, where it is bounded from below, both from midpoints
proc tile_sram_lead {tile pins corner tile_latency {model mean}} {
  if {$model eq "flat"} {
    return [tile_sram_lead_flat $tile $pins $corner $tile_latency]
  }
  set latency [dict get $tile_latency sram_port_registers $corner]
  set registers [expr {[pin_arrival func_$corner [get_pins $tile/clk]] + $latency}]
  set leads {}
  foreach pin $pins {
    lappend leads [expr {$registers - [pin_arrival func_$corner [get_pins $pin]]}]
  }
  if {$corner eq "slow"} {
    return [tcl::mathfunc::max {*}$leads]
  }
  return [tcl::mathfunc::min {*}$leads]
}

# Late arrival of the rising clock edge at a pin
proc pin_late_arrival {scene pin} {
  tee -variable text -quiet [list report_arrival -scene $scene $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrives at [get_full_name $pin] in $scene"
  }
  return $late
}

# The lead as the flat check counts it: late arrivals alone, at FF the
# tile's earliest register against the latest SRAM pin, at SS its latest
# register against the earliest pin. The tile's part is its own session's,
# from the clk pin's load, moved by the difference that its timing model's
# clock tree path table gives between the slew at the tile's pin here and
# the slew in the tile's session. On release 1.1's layout this agreed with
# the flat check within 0.3 ps (R25).
proc tile_sram_lead_flat {tile pins corner tile_latency} {
  lassign [dict get $tile_latency registers_late_range $corner] earliest latest
  set kind [expr {$corner eq "slow" ? "max" : "min"}]
  set inside [expr {$corner eq "slow" ? $latest : $earliest}]
  set table [dict get $tile_latency clock_tree_path $corner $kind]
  set slew [pin_rise_slew func_$corner [get_pins $tile/clk]]
  set shift [expr {[table_at $table $slew] - [table_at $table [dict get $tile_latency clock_pin_slew $corner]]}]
  set registers [expr {[pin_late_arrival func_$corner [get_pins $tile/clk]] + $inside + $shift}]
  set leads {}
  foreach pin $pins {
    lappend leads [expr {$registers - [pin_late_arrival func_$corner [get_pins $pin]]}]
  }
  if {$corner eq "slow"} {
    return [tcl::mathfunc::max {*}$leads]
  }
  return [tcl::mathfunc::min {*}$leads]
}

# Lead of every SRAM clock pin at SS and FF, as report lines
proc sram_clock_leads {tile_latency {model mean}} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "bcg_tile"} {
      continue
    }
    set tile [sram_tile [$inst getName]]
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {$port ni {clk rclk wclk}} {
        continue
      }
      set pin [$inst getName]/$port
      set slow [tile_sram_lead $tile [list $pin] slow $tile_latency $model]
      set fast [tile_sram_lead $tile [list $pin] fast $tile_latency $model]
      lappend lines [format "sram_lead %s %s slow %.1f fast %.1f" $pin $tile $slow $fast]
    }
  }
  return $lines
}

# Skew within each branch, which is a shift phase group in the test modes
# (group0 and the ring branch share scan_clk0): the spread of its registers'
# latency, the tiles' own spread included, as "skew NAME CORNER ps" lines
proc branch_skews {muxes tile_latency} {
  set lines {}
  foreach corner {slow fast} {
    set spread [dict create]
    dict for {name mux} $muxes {
      set values {}
      foreach {pin kind} [clock_sinks $mux] {
        if {$kind eq "tile"} {
          set arrival [expr {[pin_arrival func_$corner [get_pins $pin]] + [dict get $tile_latency registers $corner]}]
          foreach offset [dict get $tile_latency registers_spread $corner] {
            lappend values [expr {$arrival + $offset}]
          }
        } elseif {$kind eq "register"} {
          lappend values [pin_arrival func_$corner [get_pins $pin]]
        }
      }
      dict set spread $name $values
    }
    dict set spread group0_ring [concat [dict get $spread group0] [dict get $spread ring]]
    dict for {name values} $spread {
      lappend lines [format "skew %s %s %.1f" $name $corner \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
  return $lines
}

# The first repeater of the SRAM clock trunk that reaches an SRAM clock pin:
# back from the pin through its gate or buffer, the local driver and the
# repeaters, the last sram_clock_* cell before the tap net
proc trunk_head {pin} {
  set block [ord::get_db_block]
  lassign [split $pin /] inst port
  set net [[[$block findInst $inst] findITerm $port] getNet]
  set head ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set cell [$block findInst [lindex [split $driver /] 0]]
    set master [[$cell getMaster] getName]
    if {[string match sram_clock_* [$cell getName]]} {
      set head [$cell getName]
      set net [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
  }
  if {$head eq ""} {
    error "$pin: no SRAM clock driver before its tap"
  }
  return $head
}

# On extracted wires, a tile whose SRAM clocks lead its earliest register
# by less than LOW + MARGIN at FF or its latest by more than HIGH - MARGIN at
# SS gets
# another cell at the head of its trunk, or the head moves up to a net one
# or two buffers nearer the root: the choice that centres the leads in the
# window best. The moved pin's wire is estimated from the extracted net
# until the ECO routes it. Returns report lines and the names of changed cells.
proc trim_sram_leads {tile_latency low high margin {taps_up 2}} {
  set by_tile [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "bcg_tile"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        dict lappend by_tile [sram_tile [$inst getName]] [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set lines {}
  set changed {}
  dict for {tile pins} $by_tile {
    set slow [tile_sram_lead $tile $pins slow $tile_latency flat]
    set fast [tile_sram_lead $tile $pins fast $tile_latency flat]
    if {min($high - $slow, $fast - $low) >= $margin} {
      lappend lines [format "sram_trim %s kept: lead %.1f ps at SS, %.1f at FF" $tile $slow $fast]
      continue
    }
    set head [trunk_head [lindex $pins 0]]
    set head_input [[[ord::get_db_block] findInst $head] findITerm A]
    set original_net [$head_input getNet]
    set original [[[[ord::get_db_block] findInst $head] getMaster] getName]

    # Taps: the present net and up to TAPS_UP nets nearer the root, through
    # buffers only, each a buffer's delay earlier
    set taps [list $original_net]
    set net $original_net
    for {set step 0} {$step < $taps_up} {incr step} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set cell [[ord::get_db_block] findInst [lindex [split $driver /] 0]]
      if {![string match BUF* [[$cell getMaster] getName]]} {
        break
      }
      set net [[$cell findITerm A] getNet]
      lappend taps $net
    }

    set best ""
    foreach tap $taps {
      $head_input disconnect
      $head_input connect $tap
      foreach cell [list $original {*}[lsort -unique $::trunk_trim_cells]] {
        replace_cell [get_cells $head] $cell
        set trial_slow [tile_sram_lead $tile $pins slow $tile_latency flat]
        set trial_fast [tile_sram_lead $tile $pins fast $tile_latency flat]
        # The lead that stands nearer its bound decides: the trial that
        # leaves the most to both bounds is kept, the present cell and tap on
        # a tie, since the estimate lies some 5 ps from the flat check's
        set score [expr {min($high - $trial_slow, $trial_fast - $low)}]
        if {$best eq "" || $score > [lindex $best 0] + 0.05} {
          set best [list $score $tap $cell $trial_slow $trial_fast]
        }
      }
    }
    lassign $best cost tap cell trial_slow trial_fast
    $head_input disconnect
    $head_input connect $tap
    replace_cell [get_cells $head] $cell
    if {$cell ne $original || $tap ne $original_net} {
      lappend changed $head
    }
    lappend lines [format "sram_trim %s %s %s on %s to %s on %s: lead %.1f to %.1f ps at SS, %.1f to %.1f at FF" \
      $tile $head $original [$original_net getName] $cell [$tap getName] $slow $trial_slow $fast $trial_fast]
  }
  return [list $lines $changed]
}
