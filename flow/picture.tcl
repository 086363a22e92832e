# Picture of a layout, run in openroad (flow notes: stage scripts).

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$master.lef
}

# Hardened blocks
set hardened {}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
    foreach master [[lindex [[ord::get_db] getLibs] end] getMasters] {
      lappend hardened [$master getName]
    }
  }
}
read_def $::env(DEF)

set width 900
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

# Highlight groups: red for flip-flops and clock gates, yellow for the other
# standard cells, magenta for the SRAMs
set registers 4
set logic 1
set memories 3

# The GUI only warns when it cannot write the picture, so a stale one is
# removed first and the new one checked for at the end.
file delete -force $::env(IMAGE)

# Display controls are ignored in batch mode, so the picture is drawn in a
# GUI session of its own, which the offscreen platform keeps off the screen.
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false

  # A hardened tile is drawn by its abstract, which obstructs M6 over the L
  # and leaves the notch open. The level's own M6 wires stay hidden with the
  # nets.
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M6" color "#3a4454"

  # Cells and memories
  # Standard cells are too small to be drawn at this scale, but highlighted
  # ones are, so their spread shows the placement density.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[lsearch -exact $hardened [$master getName]] < 0} {
        gui::highlight_inst [$inst getName] $memories
      } else {
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + 0.2 * [$box getDX]) / $dbu}] \
          [expr {([$box yMin] + 0.2 * [$box getDY]) / $dbu}]] -color white -size 16 [$inst getName]
      }
    } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      if {[$master isSequential]} {
        gui::highlight_inst [$inst getName] $registers
      } else {
        gui::highlight_inst [$inst getName] $logic
      }
    }
  }

  save_image -width $width $::env(IMAGE)
} false

if {![file exists $::env(IMAGE)]} {
  error "no picture written to $::env(IMAGE)"
}
