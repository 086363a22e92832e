"""The test modes' ring clock (constraints/cluster_ring_test_clock.sdc) on
small netlists written here: created at the ring domain's multiplexer once
the tree is built, not before it, and an error where no single cell takes
both ring_clk and scan_clk0."""

import os

# Two clock-entry multiplexers as synthesis maps them (OA222 with the test
# mode and its inverse), each behind port buffers, and a register on each
MUXES = """
module top (clk, ring_clk, scan_clk0, test_mode, d, q_core, q_ring);
  input clk, ring_clk, scan_clk0, test_mode, d;
  output q_core, q_ring;
  wire clk_b, ring_b, scan_b, mode_b, mode_n, core_clock, ring_clock;
  BUFx4_ASAP7_75t_L clk_port_buffer1 (.A(clk), .Y(clk_b));
  BUFx4_ASAP7_75t_L ring_clk_port_buffer2 (.A(ring_clk), .Y(ring_b));
  BUFx4_ASAP7_75t_L scan_clk0_port_buffer3 (.A(scan_clk0), .Y(scan_b));
  BUFx4_ASAP7_75t_L mode_buffer (.A(test_mode), .Y(mode_b));
  INVx1_ASAP7_75t_L mode_inverter (.A(mode_b), .Y(mode_n));
  OA222x2_ASAP7_75t_L core_mux (.A1(mode_n), .A2(scan_b), .B1(mode_b), .B2(clk_b), .C1(scan_b), .C2(clk_b), .Y(core_clock));
  OA222x2_ASAP7_75t_L ring_mux (.A1(mode_n), .A2(scan_b), .B1(mode_b), .B2(ring_b), .C1(scan_b), .C2(ring_b), .Y(ring_clock));
  DFFHQNx1_ASAP7_75t_L core_register (.CLK(core_clock), .D(d), .QN(q_core));
  DFFHQNx1_ASAP7_75t_L ring_register (.CLK(ring_clock), .D(d), .QN(q_ring));
endmodule
"""

# The ring domain clocked straight from ring_clk: no cell takes both clocks
NO_MUX = """
module top (clk, ring_clk, scan_clk0, test_mode, d, q_core, q_ring);
  input clk, ring_clk, scan_clk0, test_mode, d;
  output q_core, q_ring;
  wire clk_b, mode_b, mode_n, core_clock;
  BUFx4_ASAP7_75t_L clk_port_buffer1 (.A(clk), .Y(clk_b));
  BUFx4_ASAP7_75t_L mode_buffer (.A(test_mode), .Y(mode_b));
  INVx1_ASAP7_75t_L mode_inverter (.A(mode_b), .Y(mode_n));
  OA222x2_ASAP7_75t_L core_mux (.A1(mode_n), .A2(scan_clk0), .B1(mode_b), .B2(clk_b), .C1(scan_clk0), .C2(clk_b), .Y(core_clock));
  DFFHQNx1_ASAP7_75t_L core_register (.CLK(core_clock), .D(d), .QN(q_core));
  DFFHQNx1_ASAP7_75t_L ring_register (.CLK(ring_clk), .D(d), .QN(q_ring));
endmodule
"""

SESSION = """
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {{INVBUF OA SEQ}} {{
  foreach file [glob $platform/asap7sc7p5t_${{group}}_LVT_SS_nldm_2*.lib*] {{
    read_liberty $file
  }}
}}
read_verilog {netlist}
link_design top
set ::clock_tree_built {built}
create_clock -name scan_clk0 -period 5000 [get_ports scan_clk0]
source constraints/cluster_ring_test_clock.sdc
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {{clk ring_clk}}]
set_propagated_clock [all_clocks]
puts "CLOCKS [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
puts "PHASE0 [phase0_clocks]"
foreach clock [all_clocks] {{
  if {{[get_name $clock] eq "scan_clk0_ring"}} {{
    puts "SOURCE [get_full_name [get_property $clock sources]]"
  }}
}}
set_input_delay 0 -clock scan_clk0 [get_ports d]
report_checks -to [get_pins ring_register/D] -path_delay max -format full_clock_expanded
"""


def session(run, folder, netlist, built):
    (folder / "top.v").write_text(netlist)
    (folder / "session.tcl").write_text(SESSION.format(netlist=folder / "top.v", built=built))
    return run("tools/timer_session.sh", str(folder / "session.tcl"), timeout=400)


def test_cell_libraries_are_found():
    assert os.environ.get("FLOW_HOME"), "FLOW_HOME is not set, so the cell libraries cannot be found"


def test_ring_clock_at_the_ring_multiplexer(run, tmp_path):
    result = session(run, tmp_path, MUXES, 1)
    assert result.code == 0, result.output
    assert "CLOCKS scan_clk0 scan_clk0_ring" in result.output
    assert "PHASE0 scan_clk0 scan_clk0_ring" in result.output
    assert "SOURCE ring_mux/Y" in result.output
    # The ring register's clock counts from the scan_clk0 port, through the mux
    assert "clocked by scan_clk0_ring" in result.output
    report = result.output[result.output.index("clocked by scan_clk0_ring"):]
    assert "scan_clk0_port_buffer3/Y" in report and "ring_mux/Y" in report


def test_no_ring_clock_before_the_tree(run, tmp_path):
    result = session(run, tmp_path, MUXES, 0)
    assert result.code == 0, result.output
    assert "CLOCKS scan_clk0\n" in result.output
    assert "PHASE0 scan_clk0\n" in result.output


def test_no_ring_multiplexer_fails(run, tmp_path):
    result = session(run, tmp_path, NO_MUX, 1)
    assert "0 cells take both ring_clk and scan_clk0, not one" in result.output, result.output
    assert "CLOCKS" not in result.output
