# Own static drop estimate on one supply (flow notes: stage scripts).

foreach name {ODB NET POWER_TSV SOURCES OUT} {
  if {![info exists ::env($name)]} { puts stderr "ir_probe: $name is not set"; exit 1 }
}
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(PDN_SCRIPT)] && $::env(PDN_SCRIPT) ne ""} {
  set plan [dict create]
  set handle [open $::env(PLAN)]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne "" && [string index $line 0] ne "#"} { dict lappend plan [lindex $line 0] [lrange $line 1 end] }
  }
  close $handle
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
      foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
    }
  }
  if {[info commands to_microns] eq ""} {
    proc to_microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
  }
  source $::env(PDN_SCRIPT)
  if {[info exists ::env(WRITE_ODB)]} { write_db $::env(WRITE_ODB) }
}

# The kit's resistances, as sign-off applies them
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set ideal [expr {[info exists ::env(IDEAL_LAYERS)] ? $::env(IDEAL_LAYERS) : ""}]
dict for {layer value} $ohms {
  if {$layer in $ideal} { set value 1e-6 }
  [$tech findLayer $layer] setResistance $value
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

set handle [open $::env(POWER_TSV)]
gets $handle
set watts [dict create]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] inst cell internal switching leakage total
  dict set watts $inst $total
}
close $handle
# Power that the run's table leaves out, in mW a master (EXTRA_MW, such as
# "bcg_tile 6.5 fakeram7_64x256 3.0"): a hardened block's own run, and what
# sign-off adds to each SRAM
set extra [expr {[info exists ::env(EXTRA_MW)] ? $::env(EXTRA_MW) : ""}]
set powered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[dict exists $watts $name] || [dict exists $extra $master]} {
    set power [expr {[dict exists $watts $name] ? [dict get $watts $name] : 0.0}]
    if {[dict exists $extra $master]} { set power [expr {$power + 1e-3 * [dict get $extra $master]}] }
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    incr powered
  }
}
if {$powered == 0} { puts stderr "ir_probe: no instance of $::env(POWER_TSV) is in the database"; exit 1 }

# Feed points: 1.6 um squares at the given places, on the grid's top layer
file mkdir $::env(OUT)
set vsrc $::env(OUT)/$::env(NET).vsrc
set points 0
set volts [expr {[[$block findNet $::env(NET)] getSigType] eq "POWER" ? 0.7 : 0.0}]
set out [open $vsrc w]
if {$::env(SOURCES) eq "bumps"} {
  # Each bump of the net (the plan's bump lines) feeds the net's straps on
  # the top layer under its 16 um pad, at five points along each
  set plan [dict create]
  set handle [open $::env(PLAN)]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne "" && [string index $line 0] ne "#"} { dict lappend plan [lindex $line 0] [lrange $line 1 end] }
  }
  close $handle
  set boxes {}
  foreach wire [[$block findNet $::env(NET)] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend boxes [list [$box xMin] [$box xMax]] }
    }
  }
  foreach bump [dict get $plan bump] {
    lassign $bump x y net
    if {$net ne $::env(NET)} { continue }
    foreach box $boxes {
      lassign $box x0 x1
      set centre [expr {($x0 + $x1) / 2.0 / $dbu}]
      if {abs($centre - $x) > 8.0 - 0.8} { continue }
      foreach step {-6.0 -3.0 0.0 3.0 6.0} {
        puts $out "[format %.3f $centre], [format %.3f [expr {$y + $step}]], 1.6, $volts"
        incr points
      }
    }
  }
} else {
  set in [open $::env(SOURCES)]
  while {[gets $in line] >= 0} {
    lassign $line layer x y
    if {$layer eq ""} { continue }
    puts $out "$x, $y, 1.6, $volts"
    incr points
  }
  close $in
}
close $out
if {$points == 0} { puts stderr "ir_probe: no feed point in $::env(SOURCES)"; exit 1 }
puts "ir_probe: $powered powered instances, $points feed points on $::env(NET), ideal layers: [expr {$ideal eq {} ? {none} : $ideal}]"
analyze_power_grid -net $::env(NET) -vsrc $vsrc -voltage_file $::env(OUT)/$::env(NET).voltage.csv
