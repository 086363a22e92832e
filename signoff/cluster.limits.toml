# Specification limits of the cluster top (eight tiles, scalar unit, link stages, stream, ring and 32 SRAMs).
kind = "block"
kit = "asap7"

# About 15,000 cells of its own; this is twice that, a ceiling for synthesis settings.
cells = 30000

[limits]
# 3% per rail at 1.25 times the workload power is 2.4% at sign-off's power, shared as 1.7% top and 0.7% tile.
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 1.2

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Functional ports

[[timing.port]]
name = "halo_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "row*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "col*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.611]
output_ns = [0.0, 0.611]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# The core reset, and scan outputs that functional flip-flops drive
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Test modes, against each port's own phase clock

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Throughput

# Issue cycles of one iteration on a 64-point column with two lanes: 24 multiply-adds a point, 12 cycles a point.
[[goal]]
figure = "bench_issue_cycles"
max = 768

# One reduction hop through a tile, port to port.
[[goal]]
figure = "bench_hop_cycles"
max = 6

# Outline at RTL freeze: eight tiles, channels of at most 12 um and the borders.
[[goal]]
figure = "die_area_um2"
max = 103659
