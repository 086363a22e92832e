# Specification limits of the tile (one solver element, hardened once, placed eight times).
kind = "block"
kit = "asap7"

# About 27,000 cells with two FMA lanes; this is twice that, a ceiling for synthesis settings.
cells = 54000

[limits]
# 3% per rail at 1.25 times the workload power is 2.4% at sign-off's power, shared as 1.7% top and 0.7% tile.
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# In test modes the tile's clock port carries its group's shift clock.
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: the L at 58% utilization with its notch, as a bounding box.
[[goal]]
figure = "die_area_um2"
max = 9952
