#!/usr/bin/env python3
"""usage: make_case.py FOLDER [--period PS] [--coupling FF] [--no-coupling LEVEL]

Writes a small two-level design for the crosstalk bound's test, laid out as
sign-off's runs are (RUN/layout/final.v, RUN/parasitics/SS.spef and FF.spef)
with a configuration and an SDC for each level. The tile has a launch and a
capture register, and the wire between them runs beside an aggressor net
with the given coupling capacitance; the cluster holds two tiles.
--no-coupling writes that level's parasitics with the coupling grounded.
Nothing it writes is kept in the repository."""

import argparse
import os


def net_block(name, pins, ground, coupling, partner):
    """One *D_NET whose pins meet at one wire node, coupled to the partner's
    node or, without a partner, with the coupling grounded."""
    if not partner:
        ground, coupling = ground + coupling, 0.0
    lines = [f"*D_NET {name} {ground + coupling:.3f}", "*CONN"]
    for pin, kind in pins:
        if ":" in pin:
            lines.append(f"*I {pin} {kind}")
        else:
            lines.append(f"*P {pin} {kind}")
    lines.append("*CAP")
    lines.append(f"1 {name}:1 {ground:.3f}")
    if coupling:
        lines.append(f"2 {name}:1 {partner}:1 {coupling:.3f}")
    lines.append("*RES")
    for index, (pin, _) in enumerate(pins, 1):
        lines.append(f"{index} {pin} {name}:1 40.0")
    lines += ["*END", ""]
    return "\n".join(lines)


def spef(design, nets):
    header = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "test"',
              '*PROGRAM "make_case.py"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
              "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
              "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    return "\n".join(header + [net_block(*net) for net in nets])


TILE = """module bcg_tile (clk, d, a, q, b);
  input clk;
  input d;
  input a;
  output q;
  output b;
  wire clock;
  wire victim;
  wire victim_out;
  wire capture_qn;
  wire aggressor;
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock));
  DFFHQNx1_ASAP7_75t_L launch_reg (.D(d), .CLK(clock), .QN(victim));
  BUFx2_ASAP7_75t_L victim_buffer (.A(victim), .Y(victim_out));
  DFFHQNx1_ASAP7_75t_L capture_reg (.D(victim_out), .CLK(clock), .QN(capture_qn));
  BUFx2_ASAP7_75t_L output_buffer (.A(capture_qn), .Y(q));
  BUFx2_ASAP7_75t_L aggressor_buffer (.A(a), .Y(aggressor));
  BUFx2_ASAP7_75t_L aggressor_load (.A(aggressor), .Y(b));
endmodule
"""

CLUSTER = """module bcg_cluster (clk, d, a, q, b);
  input clk;
  input d;
  input a;
  output [1:0] q;
  output [1:0] b;
  bcg_tile u_tile0 (.clk(clk), .d(d), .a(a), .q(q[0]), .b(b[0]));
  bcg_tile u_tile1 (.clk(clk), .d(d), .a(a), .q(q[1]), .b(b[1]));
endmodule
"""


def tile_nets(coupling, grounded):
    partner_victim = None if grounded else "aggressor"
    partner_aggressor = None if grounded else "victim"
    return [
        ("clk", [("clk", "I"), ("clock_buffer:A", "I")], 1.0, 0.0, None),
        ("clock", [("clock_buffer:Y", "O"), ("launch_reg:CLK", "I"), ("capture_reg:CLK", "I")], 2.0, 0.0, None),
        ("d", [("d", "I"), ("launch_reg:D", "I")], 1.0, 0.0, None),
        ("victim", [("launch_reg:QN", "O"), ("victim_buffer:A", "I")], 4.0, coupling, partner_victim),
        ("victim_out", [("victim_buffer:Y", "O"), ("capture_reg:D", "I")], 1.0, 0.0, None),
        ("capture_qn", [("capture_reg:QN", "O"), ("output_buffer:A", "I")], 1.0, 0.0, None),
        ("q", [("output_buffer:Y", "O"), ("q", "O")], 1.0, 0.0, None),
        ("a", [("a", "I"), ("aggressor_buffer:A", "I")], 1.0, 0.0, None),
        ("aggressor", [("aggressor_buffer:Y", "O"), ("aggressor_load:A", "I")], 4.0, coupling, partner_aggressor),
        ("b", [("aggressor_load:Y", "O"), ("b", "O")], 1.0, 0.0, None),
    ]


def cluster_nets(coupling, grounded):
    nets = [
        ("clk", [("clk", "I"), ("u_tile0:clk", "I"), ("u_tile1:clk", "I")], 1.0, coupling, None if grounded else "d"),
        ("d", [("d", "I"), ("u_tile0:d", "I"), ("u_tile1:d", "I")], 1.0, coupling, None if grounded else "clk"),
        ("a", [("a", "I"), ("u_tile0:a", "I"), ("u_tile1:a", "I")], 1.0, 0.0, None),
    ]
    for index in range(2):
        nets.append((f"q[{index}]", [(f"u_tile{index}:q", "O"), (f"q[{index}]", "O")], 1.0, 0.0, None))
        nets.append((f"b[{index}]", [(f"u_tile{index}:b", "O"), (f"b[{index}]", "O")], 1.0, 0.0, None))
    return nets


def sdc(period):
    return "\n".join([
        f"create_clock -name clk -period {period} [get_ports clk]",
        "set_clock_uncertainty -setup 30 [get_clocks clk]",
        "set_clock_uncertainty -hold 8 [get_clocks clk]",
        "set_input_delay 100 -clock clk [get_ports {d a}]",
        "set_output_delay 20 -clock clk [get_ports {q b}]",
        "set_load 4 [all_outputs]",
        "set_timing_derate -early 0.95",
        "set_timing_derate -late 1.05",
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--period", type=float, default=1111)
    parser.add_argument("--coupling", type=float, default=6.0)
    parser.add_argument("--no-coupling", choices=["tile", "cluster"], action="append", default=[])
    arguments = parser.parse_args()
    levels = {"tile": (TILE, tile_nets, "bcg_tile"), "cluster": (CLUSTER, cluster_nets, "bcg_cluster")}
    for level, (netlist, nets, design) in levels.items():
        run = os.path.join(arguments.folder, level)
        os.makedirs(os.path.join(run, "layout"), exist_ok=True)
        os.makedirs(os.path.join(run, "parasitics"), exist_ok=True)
        with open(os.path.join(run, "layout", "final.v"), "w") as handle:
            handle.write(netlist)
        text = spef(design, nets(arguments.coupling, level in arguments.no_coupling))
        for corner in ("SS", "FF"):
            with open(os.path.join(run, "parasitics", f"{corner}.spef"), "w") as handle:
                handle.write(text)
        constraints = os.path.join(arguments.folder, f"{level}_func.sdc")
        with open(constraints, "w") as handle:
            handle.write(sdc(arguments.period))
        with open(os.path.join(arguments.folder, f"{level}.toml"), "w") as handle:
            handle.write(f'[[mode]]\nname = "func"\nsdc = ["{constraints}"]\n')
    print(f"make_case: the crosstalk case is in {arguments.folder}")


if __name__ == "__main__":
    main()
