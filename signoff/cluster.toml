# Sign-off of the cluster top: eight hardened tiles, the scalar unit, link
# stages, stream, ring and 32 SRAMs.
# -D variant=shift judges power and IR drop on the shift run instead of the workload.
include = ["signoff/cluster.limits.toml", "signoff/power-$variant.toml", "signoff/cluster-sources.toml"]
design = "designs/cluster.json"

# The chip drives the four shift clocks from one scan controller: 0.5 ns apart
# in shift mode and aligned in capture mode, and the test modes' constraints
# time them together.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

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

# The tile, hardened by its own flow; its views are written one corner a session.
# Each copy counts with the power of the tile's own run. The shift variant
# gets the tile's shift power as power.macro_mw.bcg_tile, from a configuration
# that make writes (signoff-cluster-shift), because a report key that names
# the tile's --only run counts every copy at zero.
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

# The register ring's crossings into and out of the core (interface
# specification, register ring: crossing writes and ring-domain copies)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_status.acknowledge", "u_ring_node.u_status.request", "u_ring_node.u_write.acknowledge", "u_ring_node.u_write.request"]
reason = "request and acknowledge levels of the write crossing and of the status copies, each into a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.first"]
modes = ["func"]
reason = "the ring reset is asynchronous to clk; its synchronised copy resets the core halves of the ring crossings. In the test modes the ring domain runs on scan_clk0 and the tester drives ring_rst_n on that phase"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status.held_*"]
to = ["u_ring_node.u_status.copy_*"]
reason = "status held in the core domain and taken into the ring-domain copies only after the synchronised request; the held registers do not change until the acknowledgement"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_write.core_refused"]
to = ["u_ring_node.u_frame.confirm_count", "u_ring_node.u_frame.write_status"]
reason = "the core's answer to a crossing write, held until the acknowledgement and read in the ring domain only after its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_write.held_address", "u_ring_node.u_write.held_data"]
reason = "a crossing write's address and data, held in the ring domain from the request until the acknowledgement, and taken by the core only after the synchronised request"

# Scan ports outside test mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs are false paths in functional mode: they reach only SI pins, which scan_en low keeps from capturing (the bench asserts scan_en low at every clk edge outside test mode)"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the scan outputs are read only in the test modes, where the ring domain runs on scan_clk0 with its chain; chains are stitched by location, so a top chain can end on a ring-domain register, whose value the functional budget on scan_out then times against clk although the chip does not read it (integration notes, test)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by the layout flow; the RTL ties scan_out low and reads no scan_in"
