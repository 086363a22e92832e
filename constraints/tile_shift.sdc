# The tile's clock pin carries its group's scan clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode: the group's scan clock, scan enable high
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held for the whole mode
set_case_analysis 1 [get_ports scan_en]

source constraints/tile_common.sdc

# Every port against the tile's own clock
source /opt/signoff/sdc.tcl
set phase [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
set_input_delay {*}$phase -max 2000 $inputs
set_input_delay {*}$phase -min 0 $inputs
set_output_delay {*}$phase -max 2000 [all_outputs]
set_output_delay {*}$phase -min 0 [all_outputs]
