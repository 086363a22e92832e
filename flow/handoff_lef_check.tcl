# Read-back of a hand-off abstract (flow notes: stage scripts).

set problems {}
set facts {}

proc problem {text} {
  lappend ::problems $text
}

proc finish {} {
  set name "the abstract"
  if {[info exists ::env(LEF)]} {
    set name [file tail $::env(LEF)]
  }
  foreach fact $::facts {
    puts "handoff_lef_check: $fact"
  }
  if {[llength $::problems] > 0} {
    foreach text [lrange $::problems 0 29] {
      puts "handoff_lef_check:   $text"
    }
    if {[llength $::problems] > 30} {
      puts "handoff_lef_check:   and [expr {[llength $::problems] - 30}] more"
    }
    puts "handoff_lef_check: FAIL, $name: [llength $::problems] problems"
    exit 1
  }
  puts "handoff_lef_check: PASS, $name reads back clean and matches $::env(IN_DB)"
  exit 0
}

foreach name {DESIGN TOP LEF IN_DB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    problem "environment variable $name is not set"
    finish
  }
}
set design $::env(DESIGN)
set top $::env(TOP)
if {$design ni {tile cluster}} {
  problem "DESIGN is $design, not tile or cluster"
  finish
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

# The kit's technology, the SRAMs and the tile for the cluster, then the abstract
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
if {$design eq "cluster"} {
  foreach master {fakeram7_64x256 fakeregfile_64x64} {
    lappend lefs $platform_dir/lef/$master.lef
  }
  if {![info exists ::env(TILE_LEF)]} {
    problem "TILE_LEF is not set, and the cluster's abstract is read beside the tile's"
    finish
  }
  lappend lefs $::env(TILE_LEF)
}
lappend lefs $::env(LEF)
foreach file [concat $lefs [list $::env(IN_DB)]] {
  if {![file isfile $file]} {
    problem "$file does not exist"
  }
}
if {[llength $problems] > 0} {
  finish
}

# A warning of the LEF reader means a shape or a property was dropped, so it
# fails the check as an error does
utl::teeStringBegin
foreach file $lefs {
  if {[catch {read_lef $file} message]} {
    problem "read_lef $file: $message"
  }
}
set messages [utl::teeStringEnd]
foreach line [split $messages \n] {
  if {[regexp {^\[(ERROR|WARNING|CRITICAL)} $line]} {
    problem "reading the LEFs: $line"
  }
}

set db [ord::get_db]
set tech [$db getTech]
if {$tech eq "NULL"} {
  problem "no technology was read"
  finish
}
set micron [$tech getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL" || $master eq ""} {
  problem "[file tail $::env(LEF)] defines no macro $top"
  finish
}

# The abstract in microns
set lef_class [$master getType]
set lef_width [expr {double([$master getWidth]) / $micron}]
set lef_height [expr {double([$master getHeight]) / $micron}]
set lef_pins [dict create]
foreach term [$master getMTerms] {
  set shapes {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
        [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    }
  }
  dict set lef_pins [$term getName] [list [$term getSigType] [$term getIoType] $shapes]
}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || $layer eq ""} {
    continue
  }
  lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $lef_pins] == 0} {
  problem "$top has no pins"
}

# The database's top block. Reading it replaces the session's libraries, so
# everything of the abstract is taken above.
if {[catch {read_db $::env(IN_DB)} message]} {
  problem "read_db $::env(IN_DB): $message"
  finish
}
set block [ord::get_db_block]
if {[$block getName] ne $top} {
  problem "the top block of $::env(IN_DB) is [$block getName], not $top"
}
set block_micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $block_micron}]
set die_height [expr {double([$die dy]) / $block_micron}]
set block_pins [dict create]
foreach term [$block getBTerms] {
  dict set block_pins [$term getName] [list [$term getSigType] [$term getIoType]]
}

# Class, size and pins against the database
if {$lef_class ne "BLOCK"} {
  problem "$top is of class $lef_class, not BLOCK"
}
if {abs($lef_width - $die_width) > 0.0005 || abs($lef_height - $die_height) > 0.0005} {
  problem [format "%s is %.3f x %.3f um, the database's die %.3f x %.3f um" $top $lef_width $lef_height $die_width $die_height]
}
if {[dict size $lef_pins] != [dict size $block_pins]} {
  problem "$top has [dict size $lef_pins] pins, the database's block [dict size $block_pins]"
}
dict for {name pin} $lef_pins {
  if {![dict exists $block_pins $name]} {
    problem "pin $name is not a port of the database's block"
  } elseif {[lrange $pin 0 1] ne [dict get $block_pins $name]} {
    problem "pin $name is [join [lrange $pin 0 1] /] in the abstract and [join [dict get $block_pins $name] /] in the database"
  }
}
dict for {name pin} $block_pins {
  if {![dict exists $lef_pins $name]} {
    problem "port $name of the database has no pin in the abstract"
  }
}
lappend facts [format "%s: class %s, %.3f x %.3f um, %d pins, %d obstructions" \
  $top $lef_class $lef_width $lef_height [dict size $lef_pins] [llength $obstructions]]

# Shapes against the outline. A signal pin must touch an edge, given as
# {x0 y0 x1 y1} in microns.
proc touches {shape edges} {
  lassign $shape layer x0 y0 x1 y1
  foreach edge $edges {
    lassign $edge ex0 ey0 ex1 ey1
    if {$x0 <= $ex1 + 0.0005 && $x1 >= $ex0 - 0.0005 && $y0 <= $ey1 + 0.0005 && $y1 >= $ey0 - 0.0005} {
      return 1
    }
  }
  return 0
}

proc inside {shape x0 y0 x1 y1} {
  lassign $shape layer sx0 sy0 sx1 sy1
  return [expr {$sx0 >= $x0 - 0.0005 && $sy0 >= $y0 - 0.0005 && $sx1 <= $x1 + 0.0005 && $sy1 <= $y1 + 0.0005}]
}

# Area in um2 that the obstructions of one layer cover inside the given
# rectangles, which are in database units
proc covered {layer rectangles} {
  set sets {}
  foreach obstruction $::obstructions {
    if {[lindex $obstruction 0] eq $layer} {
      lappend sets [odb::newSetFromRect {*}[lrange $obstruction 1 4]]
    }
  }
  if {[llength $sets] == 0} {
    return 0.0
  }
  set area [odb::newSetFromRect {*}[lindex $rectangles 0]]
  foreach rectangle [lrange $rectangles 1 end] {
    set area [odb::orSet $area [odb::newSetFromRect {*}$rectangle]]
  }
  set total 0.0
  foreach rectangle [odb::getRectangles [odb::andSet [odb::orSets $sets] $area]] {
    set total [expr {$total + double([$rectangle dx]) * [$rectangle dy]}]
  }
  return [expr {$total / $::micron / $::micron}]
}

proc area_of {rectangles} {
  set total 0.0
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return [expr {$total / $::micron / $::micron}]
}

# Rails, straps and via pads at the outline reach a few nm past it, as the
# kit draws them centred on the row and die edges. They are reported, not
# judged: the check holds signal pins inside the outline.
set width $lef_width
set height $lef_height
set overhang [dict create]
foreach shape [concat [lmap obstruction $obstructions {
    lassign $obstruction layer x0 y0 x1 y1
    list $layer [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
      [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]
  }] [concat {*}[lmap {name pin} $lef_pins { lindex $pin 2 }]]] {
  lassign $shape layer x0 y0 x1 y1
  set past [expr {max(-$x0, -$y0, $x1 - $width, $y1 - $height)}]
  if {$past > 0.0005 && (![dict exists $overhang $layer] || $past > [dict get $overhang $layer])} {
    dict set overhang $layer $past
  }
}
if {[dict size $overhang] > 0} {
  lappend facts "shapes past the outline, the most on each layer: [join [lmap {layer past} $overhang { format {%s %.3f um} $layer $past }] {, }]"
}

if {$design eq "tile"} {
  # The L: the notch is open on every layer, the arms are closed
  if {![info exists ::env(TILE_PLAN)] || ![file isfile $::env(TILE_PLAN)]} {
    problem "TILE_PLAN names no plan with the tile's notch"
    finish
  }
  set channel [open $::env(TILE_PLAN)]
  set notch {}
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "notch"} {
      set notch [lrange $line 1 4]
    }
  }
  close $channel
  if {[llength $notch] != 4} {
    problem "$::env(TILE_PLAN) gives no notch"
    finish
  }
  lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
  if {abs($notch_x1 - $width) > 0.0005 || abs($notch_y1 - $height) > 0.0005} {
    problem "the notch $notch does not take the north-east corner of the $width x $height um tile"
  }

  # The rails of the arms reach 0.023 um past their edges into the notch
  set reach 0.025
  set in_notch 0
  set example ""
  foreach obstruction $obstructions {
    lassign $obstruction layer x0 y0 x1 y1
    if {$x1 > ($notch_x0 + $reach) * $micron && $y1 > ($notch_y0 + $reach) * $micron} {
      incr in_notch
      if {$example eq ""} {
        set example [format "%s %.3f %.3f %.3f %.3f" $layer [expr {double($x0) / $micron}] \
          [expr {double($y0) / $micron}] [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]]
      }
    }
  }
  if {$in_notch > 0} {
    problem "$in_notch obstructions lie in the notch, such as $example"
  }

  # Signal pins on the L's six edges, and no pin shape in the notch
  set edges [list \
    [list 0 0 $width 0] [list $width 0 $width $notch_y0] [list $notch_x0 $notch_y0 $width $notch_y0] \
    [list $notch_x0 $notch_y0 $notch_x0 $height] [list 0 $height $notch_x0 $height] [list 0 0 0 $height]]
  set loose 0
  set signal 0
  dict for {name pin} $lef_pins {
    lassign $pin type direction shapes
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$x1 > $notch_x0 + $reach && $y1 > $notch_y0 + $reach} {
        problem "pin $name has a shape in the notch ($shape)"
      }
    }
    if {$type in {POWER GROUND}} {
      continue
    }
    foreach shape $shapes {
      if {![inside $shape 0 0 $width $height]} {
        problem "pin $name reaches outside the outline ($shape)"
      }
    }
    incr signal
    set on_edge 0
    foreach shape $shapes {
      if {[touches $shape $edges]} {
        set on_edge 1
      }
    }
    if {!$on_edge} {
      incr loose
      if {$loose <= 5} {
        problem "signal pin $name touches no edge of the L"
      }
    }
  }
  if {$loose > 5} {
    problem "and [expr {$loose - 5}] more signal pins off the L's edges"
  }

  # Inside the band along its edges, the L is closed on every layer of the tile
  set band 1.2
  set interior [list \
    [list [expr {round($band * $micron)}] [expr {round($band * $micron)}] \
      [expr {round(($notch_x0 - $band) * $micron)}] [expr {round(($height - $band) * $micron)}]] \
    [list [expr {round(($notch_x0 - $band) * $micron)}] [expr {round($band * $micron)}] \
      [expr {round(($width - $band) * $micron)}] [expr {round(($notch_y0 - $band) * $micron)}]]]
  set l_shape [list [list 0 0 [expr {round($notch_x0 * $micron)}] [expr {round($height * $micron)}]] \
    [list [expr {round($notch_x0 * $micron)}] 0 [expr {round($width * $micron)}] [expr {round($notch_y0 * $micron)}]]]
  set interior_area [area_of $interior]
  set l_area [area_of $l_shape]
  set coverage {}
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set closed [covered $layer $interior]
    if {$closed < $interior_area - 0.01} {
      problem [format "%s leaves %.2f um2 of the L's interior open" $layer [expr {$interior_area - $closed}]]
    }
    lappend coverage [format "%s %.1f%%" $layer [expr {100.0 * [covered $layer $l_shape] / $l_area}]]
  }
  lappend facts [format "notch %.3f %.3f to %.3f %.3f open on every layer: %s; %d of %d signal pins on the L's edges" \
    $notch_x0 $notch_y0 $notch_x1 $notch_y1 [expr {$in_notch == 0 ? "yes" : "no"}] [expr {$signal - $loose}] $signal]
  lappend facts "obstructed share of the L: [join $coverage {, }]"
} else {
  # A rectangle, with every signal pin on an edge
  set polygon [$block getDieAreaPolygon]
  if {![$polygon isRect]} {
    problem "the database's die is not a rectangle"
  }
  set edges [list [list 0 0 $width 0] [list $width 0 $width $height] [list 0 $height $width $height] [list 0 0 0 $height]]
  set loose 0
  set signal 0
  dict for {name pin} $lef_pins {
    lassign $pin type direction shapes
    if {$type in {POWER GROUND}} {
      continue
    }
    foreach shape $shapes {
      if {![inside $shape 0 0 $width $height]} {
        problem "pin $name reaches outside the outline ($shape)"
      }
    }
    incr signal
    set on_edge 0
    foreach shape $shapes {
      if {[touches $shape $edges]} {
        set on_edge 1
      }
    }
    if {!$on_edge} {
      incr loose
      if {$loose <= 5} {
        problem "signal pin $name touches no edge of the outline"
      }
    }
  }
  if {$loose > 5} {
    problem "and [expr {$loose - 5}] more signal pins off the edges"
  }
  set outline [list [list 0 0 [expr {round($width * $micron)}] [expr {round($height * $micron)}]]]
  set coverage {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend coverage [format "%s %.1f%%" $layer [expr {100.0 * [covered $layer $outline] / ($width * $height)}]]
  }
  lappend facts "rectangle of [format %.3f $width] x [format %.3f $height] um: [expr {[$polygon isRect] ? "yes" : "no"}]; [expr {$signal - $loose}] of $signal signal pins on its edges"
  lappend facts "obstructed share of the outline: [join $coverage {, }]"
}

finish
