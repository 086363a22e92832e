# Sign-off of the cluster top: eight hardened tiles, the scalar unit, link
# stages, stream, ring and 32 SRAMs.
# -D variant=shift judges power and IR drop on the shift run instead of the workload.
include = ["signoff/cluster.limits.toml", "signoff/power-$variant.toml"]
design = "designs/cluster.json"

[vars]
variant = "func"
level = "cluster"
# The tile's views; -D tile_views=FOLDER points an early run at those of a placed tile
tile_views = "build/tile/views"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cluster_capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# The tile, hardened by its own flow; its views are written one corner a session
[[macro]]
name = "bcg_tile"
lef = "$tile_views/bcg_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "$tile_views/bcg_tile_SS.lib", typical = "$tile_views/bcg_tile_TT.lib", fast = "$tile_views/bcg_tile_FF.lib" }
model = [
  "rtl/booth_multiplier.sv",
  "rtl/chain_adder.sv",
  "rtl/chain_node.sv",
  "rtl/dot_accumulator.sv",
  "rtl/fma_lane.sv",
  "rtl/fp_add.sv",
  "rtl/halo_fifo.sv",
  "rtl/halo_sender.sv",
  "rtl/lane_operands.sv",
  "rtl/leading_zero_counter.sv",
  "rtl/load_unit.sv",
  "rtl/operand_window.sv",
  "rtl/sequencer.sv",
  "rtl/slot_decode.sv",
  "rtl/sram_port.sv",
  "rtl/bcg_tile.sv",
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by the layout flow; the RTL ties scan_out low and reads no scan_in"

# The outline at RTL freeze: eight tiles of the 58% L, 10.368 and 10.8 um
# channels, 6 um borders and the 17.28 um south border
[[goal]]
figure = "die_area_um2"
max = 103659
