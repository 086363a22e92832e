# Scan insertion by odb: flip-flop swap and chain stitching by location.

# Swaps every plain flip-flop for its scan twin under the same name, with SE
# on the scan enable port. ASAP7's scan flops have QN only: a flop with Q gets
# an inverter behind QN. Clock gates stay, with their test enable on the
# scan enable port.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable port $scan_enable drives nothing"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name] || [string match SDF* $name]} {
      continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} {
      error "[$inst getName]: $name has no scan twin"
    }
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    foreach pin {D CLK} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {[dict exists $nets QN]} {
      [$scan_inst findITerm QN] connect [dict get $nets QN]
    } elseif {[dict exists $nets Q]} {
      set inverted [odb::dbNet_create $block ${inst_name}_scan_qn]
      [$scan_inst findITerm QN] connect $inverted
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] ${inst_name}_scan_q]
      [$inverter findITerm A] connect $inverted
      [$inverter findITerm Y] connect [dict get $nets Q]
      if {$group ne "NULL"} {
        $group addInst $inverter
      }
    }
    incr swapped
  }

  # Clock gates must pass the clock while shifting, so their test enable
  # moves from the synthesized tie to the scan enable. A gate that clocks
  # only macros (the SRAM clock gates) keeps its tie: no scan flip-flop sits
  # behind it, and the SRAMs must see no clock edge during shift (R32).
  set ties [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    set gated_loads 0
    set macro_loads 0
    if {$gated_net ne "NULL"} {
      foreach iterm [$gated_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr gated_loads
          if {[[[$iterm getInst] getMaster] isBlock]} {
            incr macro_loads
          }
        }
      }
    }
    if {$gated_loads > 0 && $macro_loads == $gated_loads} {
      continue
    }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL" && $old_net ne $enable_net} {
      dict set ties [$old_net getName] $old_net
      $test_enable disconnect
    }
    $test_enable connect $enable_net
  }

  # Tie cells left without a load
  dict for {name net} $ties {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $net
    }
  }
  global_connect
  return $swapped
}

# First stages of the two-flop synchronizers: flops inside a synchronizer
# whose output reaches, through a few gates, another flop of the same
# synchronizer. Gates lose their instance paths in a flat netlist, so only
# the flops are matched by name. A chain never ends on a first stage.
proc synchronizer_first_stages {sync_paths} {
  set block [ord::get_db_block]
  set first [dict create]
  foreach path $sync_paths {
    set prefix "$path."
    set length [string length $prefix]
    foreach inst [$block getInsts] {
      if {![string equal -length $length $prefix [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
      }
      set nets [list [[$inst findITerm QN] getNet]]
      for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
          if {$net eq "NULL"} {
            continue
          }
          foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set cell [$load getInst]
            if {[[$cell getMaster] isSequential]} {
              if {$cell ne $inst && [string equal -length $length $prefix [$cell getName]]} {
                dict set first [$inst getName] 1
              }
              continue
            }
            foreach output [$cell getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
        set nets $next
      }
    }
  }
  return $first
}

# Removes the tie cell, or the buffer behind a shared tie cell, that drives
# a scan output in the synthesized netlist.
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
      continue
    }
    set input [$driver findITerm A]
    if {![string match BUF* $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      error "[$net getName] is driven by [$driver getName] ($master), not by a constant"
    }
    set tie_net [$input getNet]
    odb::dbInst_destroy $driver
    remove_constant_driver_if_unused $tie_net
  }
}

proc remove_constant_driver_if_unused {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  foreach tie $ties {
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "[$net getName] is driven by [$tie getName], not by a constant"
    }
    if {$loads == 0} {
      odb::dbInst_destroy $tie
    }
  }
}

# Orders the scan flops along a serpentine of bands, cuts the order into
# equal chains, wires SI to the previous flop's QN, and writes the chain
# definition. Chains use ports scan_in[first..] and scan_out[first..]. Bands
# run across the direction in which wires may cross macros: vertical bands
# at a top whose blocks leave only a vertical layer free over them. No chain
# starts on a flop named in not_first (a dict of instance names).
proc scan_stitch {chain_count first_port scan_enable chain_file sync_paths {direction horizontal} {not_first {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band [microns 2.16]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      if {$direction eq "vertical"} {
        lassign [list $y $x] x y
      }
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key $inst]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total < $chain_count} {
    error "$total scan flops for $chain_count chains"
  }
  set first_stages [synchronizer_first_stages $sync_paths]

  set channel [open $chain_file w]
  puts $channel "# Scan chains in shift order, from scan_in to scan_out. Every cell is an"
  puts $channel "# SDF cell whose QN feeds the next SI, so the data inverts at each stage."
  puts $channel "# No chain ends on a synchronizer's first stage, listed here."
  foreach name [lsort [dict keys $first_stages]] {
    puts $channel "first_stage [string map {\\ {}} $name]"
  }
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set members [lmap entry [lrange $flops $start [expr {$start + $length - 1}]] {lindex $entry 2}]
    incr start $length

    # Move the nearest flop that may open the chain to its front
    set index 0
    while {$index < $length && [dict exists $not_first [[lindex $members $index] getName]]} {
      incr index
    }
    if {$index == $length} {
      error "chain $chain holds only flops that may not start it"
    }
    if {$index > 0} {
      set keep [lindex $members $index]
      set members [linsert [lreplace $members $index $index] 0 $keep]
    }

    # Move a synchronizer's first stage away from the end of the chain
    set last [expr {$length - 1}]
    set index $last
    while {$index >= 0 && [dict exists $first_stages [[lindex $members $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain holds only synchronizer first stages"
    }
    if {$index != $last} {
      set keep [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $keep
    }

    set port [expr {$first_port + $chain}]
    set in_term [$block findBTerm "scan_in\[$port\]"]
    set out_term [$block findBTerm "scan_out\[$port\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      error "scan ports of chain $chain (index $port) are missing"
    }
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_term connect $previous
    }
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$inst getName]_qn]
      }
      set previous [$output getNet]
    }

    # The port is driven through a buffer beside the last flop, in place of
    # the constant that the RTL gives it.
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$port\]"]
      $out_term connect $out_net
    }
    remove_constant_driver $out_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    set group [[lindex $members end] getGroup]
    if {$group ne "NULL"} {
      $group addInst $buffer
    }

    puts $channel "chain $chain scan_in\[$port\] scan_out\[$port\] [llength $members]"
    foreach inst $members {
      puts $channel "  [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
    }
  }
  close $channel
  global_connect
}
