# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode: the core clock, with scan and test logic idle
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]

source constraints/tile_common.sdc

# Port budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Halo links and reduction chains, each through a link stage in the channel
set link_inputs [get_ports -filter "direction == input" {halo_* row_* col_*}]
set link_outputs [get_ports -filter "direction == output" {halo_* row_* col_*}]
set_input_delay {*}$core -max 555 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 555 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# SRAM read data, from macros clocked up to 170 ps ahead of the tile's registers
set sram_inputs [get_ports {coef_rdata vec0_rdata vec1_rdata vec2_rdata}]
set_input_delay {*}$core -max 260 $sram_inputs
set_input_delay {*}$core -min 25 $sram_inputs

# SRAM address, enables, data and masks
set sram_outputs [get_ports -filter "direction == output" {coef_* vec0_* vec1_* vec2_*}]
set_output_delay {*}$core -max 250 $sram_outputs
set_output_delay {*}$core -min 0 $sram_outputs

# Scalar broadcasts, ring settings, load stream and the core reset, from top registers
set top_inputs [get_ports {rst_n scalar_* ctrl_* load_*}]
set_input_delay {*}$core -max 666 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

# Status and unload data, to top registers
set top_outputs [get_ports {status_* unload_*}]
set_output_delay {*}$core -max 666 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Scan chains, which functional flip-flops drive once they are stitched
set_input_delay {*}$core -max 555 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 555 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
