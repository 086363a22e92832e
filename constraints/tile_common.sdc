# Drivers and loads at the tile's pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# SRAM port outputs drive wires across the notch: up to 12 fF of wire to the
# stacked vector memory plus its 5 fF pin, 2 fF of wire to the coefficient
# memory. At 4 fF the drivers came out too weak, and the cluster's extracted
# nets to the stacked memory reached 370 ps of slew against 320.
set_load 20 [get_ports -filter "direction == output" {vec0_* vec1_* vec2_*}]
set_load 8 [get_ports -filter "direction == output" {coef_*}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
