# The cluster's hand-off views beside its GDS: netlist, parasitics and the
# constraints of each mode as the routed layout resolves them.
#   OUT_DIR      build/cluster, with final.odb; the views go to OUT_DIR/views
#   IN_DB        final database (default OUT_DIR/final.odb)
#   TILE_DIR     build/tile
#   TILE_LEF     the tile's abstract (default TILE_DIR/views/bcg_tile.lef)
#   TILE_LIB     the tile's SS timing model
#   SDC, SDC_SHIFT, SDC_CAPTURE  constraints of the three modes
#   THREADS      at most 8

source [file dirname [info script]]/setup.tcl

set out_dir [require_env OUT_DIR]
set tile_dir [require_env TILE_DIR]
set view_dir $out_dir/views
file mkdir $view_dir
set in_db $out_dir/final.odb
if {[info exists ::env(IN_DB)] && $::env(IN_DB) ne ""} {
  set in_db $::env(IN_DB)
}
set tile_lef $tile_dir/views/bcg_tile.lef
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
  set tile_lef $::env(TILE_LEF)
}

read_lef $tile_lef
read_liberty [require_env TILE_LIB]
read_db $in_db
set ::clock_tree_built 1

# One extraction serves every corner: the kit has one set of rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $view_dir/bcg_cluster.spef
read_spef $view_dir/bcg_cluster.spef
write_verilog $view_dir/bcg_cluster.v

foreach {mode sdc} [list func [require_env SDC] shift [require_env SDC_SHIFT] capture [require_env SDC_CAPTURE]] {
  set_mode $mode
  read_sdc $sdc
  write_sdc -mode $mode $view_dir/bcg_cluster_$mode.sdc
}
