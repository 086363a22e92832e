# Sign-off of the tile, one solver element, hardened once and placed eight times.
# -D variant=shift judges power and IR drop on the shift run instead of the workload.
include = ["signoff/tile.limits.toml", "signoff/power-$variant.toml"]
design = "designs/tile.json"

[vars]
variant = "func"
level = "tile"

[files]
synth = "build/tile/synth.v"
def = "build/tile/final.def"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile_capture.sdc"]

# The SRAMs stand in the cluster, beside the tile, and serve here for the bench
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# With two lanes every vector write covers a whole word, so the masks are
# constant; the ports stay because the SRAMs' mask pins must be driven
[[allow]]
what = "constant_output"
names = ["vec0_wmask", "vec1_wmask", "vec2_wmask"]
reason = "with LANES = 2 both points of a word are written together, so every mask bit is 1"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no test-mode logic of its own; the pin is part of the tile's test interface and the cluster drives it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched by the layout flow; the RTL ties scan_out low and reads no scan_in"

# Port budgets of the tile, from the cluster's timing. Every tile port is
# registered, and a tile-to-tile path is a tile register, a link stage in the
# channel and a register in the next tile, so each hop to or from a link stage
# splits the 1.111 ns period in half between the tile and the top.

[[timing.port]]
name = "halo_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SRAM read data. The macros' clocks lead the tile's registers by at least
# 60 ps at FF and at most 170 ps at SS. Read data comes 218 ps after the
# macro's edge, 240 ps with the 10% derate of its typical-only view, plus
# 20 ps of wire; at the earliest 196 ps less the 170 ps lead.
[[timing.port]]
name = "coef_rdata"
modes = ["func"]
input_ns = [0.025, 0.260]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "vec*_rdata"
modes = ["func"]
input_ns = [0.025, 0.260]
driver = "BUFx4_ASAP7_75t_L"

# SRAM address, enables, data and masks: the 170 ps lead, 55 ps of derated
# setup and 25 ps of wire. Hold at the macro (55 ps) is met by the lead of
# at least 60 ps, so the tile only has to launch after its own edge.
# Their loads are the notch's wires and the SRAM pin, as the cluster's
# extraction gives them (up to 17 fF to the stacked vector memory).
[[timing.port]]
name = "coef_*"
modes = ["func"]
output_ns = [0.0, 0.250]
load_ff = 8

[[timing.port]]
name = "vec*"
modes = ["func"]
output_ns = [0.0, 0.250]
load_ff = 20

# Scalar and load broadcasts, ring settings and the reset come from top
# registers in the central channel and fan out to all eight tiles, so the
# top keeps 60% of the period for them; status and unload data return to the
# stream unit and the ring node the same way.
[[timing.port]]
name = "scalar_*"
modes = ["func"]
input_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.666]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [0.0, 0.666]
load_ff = 4

[[timing.port]]
name = "unload_*"
modes = ["func"]
output_ns = [0.0, 0.666]
load_ff = 4

# Scan chains, and the clock and test pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Test modes, against the group's scan clock at the tile's clock pin
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
