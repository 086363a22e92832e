# Drivers and loads at the cluster's pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set wide_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_* ring_*}]
set_load 8 $wide_outputs
set_load 4 [delete_from_list [all_outputs] $wide_outputs]

# With two FMA lanes every vector write covers the whole word, so the tile
# ties its write masks high and its timing view has no arcs on them
set_case_analysis 1 [get_pins {u_tile*/vec*_wmask*}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they take twice the derate: on their
# delays, and on their setup and hold checks, each made 10% larger (a setup
# check takes the late derate and a hold check the early one)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
