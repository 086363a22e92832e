#!/usr/bin/env python3
"""usage: make_case.py FOLDER [--clock-buffers N] [--period PS] [--shift-sram-clock]

Writes a small two-level design for the flat timing script's test: a
bcg_tile with a launch, an inner and a capture register behind N clock
buffers, and a bcg_cluster with eight of them, each beside a register file
whose clock comes from the port through a gate that shift mode holds shut
(--shift-sram-clock leaves it open), with netlists, lumped parasitics
(SS.spef and FF.spef of each level) and an SDC for each mode. Nothing it writes is kept
in the repository."""

import argparse
import os

TILES = 8
SRAM_INPUTS = [("wen_in", 1), ("ren_in", 1), ("waddr_in", 6), ("raddr_in", 6), ("wdata_in", 64), ("wmask_in", 64)]


class Design:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.wires = []
        self.cells = []
        self.nets = {}

    def connect(self, net, instance, pin, direction):
        self.nets.setdefault(net, []).append((instance, pin, direction))

    def cell(self, master, instance, pins):
        text = ", ".join(f".{pin}({net})" for pin, net, _ in pins)
        self.cells.append(f"  {master} {instance} ({text});")
        for pin, net, direction in pins:
            if not net.startswith("1'b"):
                self.connect(net, instance, pin, direction)

    def verilog(self):
        names = ", ".join(name for name, _, _ in self.ports)
        lines = [f"module {self.name} ({names});"]
        for name, direction, width in self.ports:
            size = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {direction} {size}{name};")
        lines += [f"  wire {wire};" for wire in self.wires]
        lines += self.cells + ["endmodule", ""]
        return "\n".join(lines)

    def spef(self, capacitance):
        lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{self.name}"', '*DATE "0"', '*VENDOR "test"',
                 '*PROGRAM "make_case.py"', '*VERSION "1"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
                 "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
                 "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
        port_directions = {}
        for name, direction, width in self.ports:
            for index in range(width):
                bit = f"{name}[{index}]" if width > 1 else name
                port_directions[bit] = "I" if direction == "input" else "O"
        for net, pins in sorted(self.nets.items()):
            nodes = []
            lines.append(f"*D_NET {net} {capacitance * len(pins):.3f}")
            lines.append("*CONN")
            if net in port_directions:
                lines.append(f"*P {net} {port_directions[net]}")
                nodes.append(net)
            for instance, pin, direction in pins:
                lines.append(f"*I {instance}:{pin} {'O' if direction == 'output' else 'I'}")
                nodes.append(f"{instance}:{pin}")
            lines.append("*CAP")
            for index, node in enumerate(nodes, 1):
                lines.append(f"{index} {node} {capacitance:.3f}")
            lines.append("*RES")
            for index, node in enumerate(nodes[1:], 1):
                lines.append(f"{index} {nodes[0]} {node} 20.0")
            lines.append("*END")
            lines.append("")
        return "\n".join(lines)


def tile(clock_buffers):
    design = Design("bcg_tile", [("clk", "input", 1), ("d", "input", 1), ("q", "output", 1),
                                 ("ram_addr", "output", 1), ("ram_rdata", "input", 1)])
    clock = "clk"
    for index in range(clock_buffers):
        wire = f"clock_{index}"
        design.wires.append(wire)
        design.cell("BUFx2_ASAP7_75t_L", f"clock_buffer_{index}", [("A", clock, "input"), ("Y", wire, "output")])
        clock = wire
    design.wires += ["launch_qn", "capture_qn"]
    design.cell("DFFHQNx1_ASAP7_75t_L", "launch_reg",
                [("D", "d", "input"), ("CLK", clock, "input"), ("QN", "launch_qn", "output")])
    design.cell("BUFx2_ASAP7_75t_L", "address_buffer", [("A", "launch_qn", "input"), ("Y", "ram_addr", "output")])
    design.wires += ["inner_d", "inner_qn"]
    design.cell("BUFx2_ASAP7_75t_L", "inner_buffer", [("A", "launch_qn", "input"), ("Y", "inner_d", "output")])
    design.cell("DFFHQNx1_ASAP7_75t_L", "inner_reg",
                [("D", "inner_d", "input"), ("CLK", clock, "input"), ("QN", "inner_qn", "output")])
    design.cell("DFFHQNx1_ASAP7_75t_L", "capture_reg",
                [("D", "ram_rdata", "input"), ("CLK", clock, "input"), ("QN", "capture_qn", "output")])
    design.cell("BUFx2_ASAP7_75t_L", "output_buffer", [("A", "capture_qn", "input"), ("Y", "q", "output")])
    return design


def cluster():
    design = Design("bcg_cluster", [("clk", "input", 1), ("d", "input", 1), ("q", "output", TILES),
                                    ("sram_clock_enable", "input", 1)])
    for index in range(TILES):
        address = f"address_{index}"
        read_data = f"read_data_{index}"
        design.wires += [address, f"[63:0] {read_data}"]
        design.cells.append(f"  bcg_tile u_tile{index} (.clk(clk), .d(d), .q(q[{index}]), "
                            f".ram_addr({address}), .ram_rdata({read_data}[0]));")
        for pin, net, direction in [("clk", "clk", "input"), ("d", "d", "input"), ("q", f"q[{index}]", "output"),
                                    ("ram_addr", address, "output"), ("ram_rdata", f"{read_data}[0]", "input")]:
            design.connect(net, f"u_tile{index}", pin, direction)
        sram_clock = f"sram_clock_{index}"
        design.wires.append(sram_clock)
        design.cell("AND2x2_ASAP7_75t_L", f"sram_clock_gate_{index}",
                    [("A", "clk", "input"), ("B", "sram_clock_enable", "input"), ("Y", sram_clock, "output")])
        pins = [("wclk", sram_clock, "input"), ("rclk", sram_clock, "input")]
        for pin, width in SRAM_INPUTS:
            pins.append((pin, address if width == 1 else "{" + ", ".join([address] * width) + "}", "input"))
        pins.append(("rdata_out", read_data, "output"))
        text = ", ".join(f".{pin}({net})" for pin, net, _ in pins)
        design.cells.append(f"  fakeregfile_64x64 u_vec{index}_0 ({text});")
        design.connect(sram_clock, f"u_vec{index}_0", "wclk", "input")
        design.connect(sram_clock, f"u_vec{index}_0", "rclk", "input")
        for pin, width in SRAM_INPUTS:
            for bit in range(width):
                design.connect(address, f"u_vec{index}_0", f"{pin}[{bit}]" if width > 1 else pin, "input")
        for bit in range(64):
            design.connect(f"{read_data}[{bit}]", f"u_vec{index}_0", f"rdata_out[{bit}]", "output")
    return design


def sdc(period, sram_clock_enable):
    return "\n".join([
        f"create_clock -name clk -period {period} [get_ports clk]",
        f"set_case_analysis {sram_clock_enable} [get_ports sram_clock_enable]",
        "set_input_delay 400 -clock clk [get_ports d]",
        "set_output_delay 50 -clock clk [get_ports q*]",
        "set_timing_derate -early 0.95",
        "set_timing_derate -late 1.05",
        "",
    ])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--clock-buffers", type=int, default=12)
    parser.add_argument("--period", type=float, default=3000)
    parser.add_argument("--shift-sram-clock", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    levels = {"tile": tile(arguments.clock_buffers), "cluster": cluster()}
    for level, design in levels.items():
        with open(os.path.join(arguments.folder, f"{level}.v"), "w") as handle:
            handle.write(design.verilog())
        for corner in ("SS", "FF"):
            with open(os.path.join(arguments.folder, f"{level}_{corner}.spef"), "w") as handle:
                handle.write(design.spef(0.5))
    for mode, period in (("func", arguments.period), ("shift", 5000), ("capture", 5000)):
        enable = 1 if mode != "shift" or arguments.shift_sram_clock else 0
        with open(os.path.join(arguments.folder, f"cluster_{mode}.sdc"), "w") as handle:
            handle.write(sdc(period, enable))
    print(f"make_case: the flat timing case is in {arguments.folder}")


if __name__ == "__main__":
    main()
