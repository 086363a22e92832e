# Core and ring clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Functional mode: the clock-entry multiplexers pass clk and ring_clk, so each
# carries one clock and needs no generated clock
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside shift
set_case_analysis 0 [get_ports scan_en]
# The scan clocks stand still outside the test modes
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

source constraints/cluster_common.sdc

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Halo links and reduction chains to the abutting clusters
set mesh_inputs [get_ports -filter "direction == input" {halo_* row* col*}]
set mesh_outputs [get_ports -filter "direction == output" {halo_* row* col*}]
set_input_delay {*}$core -max 444 $mesh_inputs
set_input_delay {*}$core -min 0 $mesh_inputs
set_output_delay {*}$core -max 444 $mesh_outputs
set_output_delay {*}$core -min 0 $mesh_outputs

# Load and unload streams from the chip's DMA
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_input_delay {*}$core -max 611 $stream_inputs
set_input_delay {*}$core -min 0 $stream_inputs
set_output_delay {*}$core -max 611 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# Core reset, and scan ports, which functional flip-flops drive once chains are stitched
set_input_delay {*}$core -max 444 [get_ports {rst_n scan_in}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in}]
set_output_delay {*}$core -max 444 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
# Scan inputs reach only SI pins, which scan_en low (case analysis above)
# keeps from capturing; the testbench asserts scan_en low at every clk edge
# outside test mode. Timed, their setup here left no room for the hold delay
# that the strings need in the test modes (R23).
set_false_path -from [get_ports scan_in]

# Register ring and its reset
set ring_inputs [get_ports {ring_in_* ring_rst_n}]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Ring crossings. Writes cross from the ring node to the core by request and
# acknowledge through two-flop synchronizers, and status returns as held words
# qualified the same way. The synchronizers, not the clocks, settle these paths,
# so each is bounded by one core period instead of being timed between clocks.

# Ring to core: held write data and requests
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Ring reset to its two-flop synchronizer in the core: the bound counts from the port, after the ring's 5 ns outside
set_max_delay 6111 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
# Ring to core: hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: acknowledges and held status words
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Core to ring: hold has no meaning between unrelated clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
