#!/usr/bin/env python3
"""usage: make_cases.py [FOLDER]

Writes the stitched test netlists and chain files of the scan scripts'
tests: a small bcg_tile with 16 chains, a bcg_cluster that strings eight of
them from tile 7 to tile 0 and has 8 chains of its own, and faulty variants.
The files beside this script were written by it; run it again after a
change here."""

import os
import sys

TILE_CHAINS = 16
TOP_CHAINS = 8
FLAVOURS = ["L", "L", "SL", "L", "R"]


def escaped(name):
    return f"\\{name} " if any(character in name for character in ".[]") else name


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Writer:
    def __init__(self):
        self.wires = []
        self.cells = []

    def wire(self, name):
        self.wires.append(f"  wire {escaped(name)};")
        return name


def connection(net):
    # Port bits are written as bus bits, other nets by their own names
    if net.startswith(("scan_in[", "scan_out[", "tile_scan_")) or net.startswith("1'b"):
        return net
    return escaped(net)


def chain_cells(writer, chain, length, clock, prefix, source):
    """Scan flops of one chain from source; returns the last QN net and the members."""
    members = []
    previous = source
    for position in range(length):
        flavour = FLAVOURS[(chain + position) % len(FLAVOURS)]
        master = f"SDFHx1_ASAP7_75t_{flavour}"
        name = f"{prefix}stage{chain}_reg[{position}]"
        output = writer.wire(f"{prefix}stage{chain}_q{position}")
        scan_input = previous
        if position and position % 7 == 0:
            scan_input = writer.wire(f"{prefix}hold{chain}_{position}")
            writer.cells.append(f"  HB1xp67_ASAP7_75t_L {escaped(prefix + f'hold{chain}_{position}_buffer')} "
                                f"(.Y({connection(scan_input)}), .A({connection(previous)}));")
        if position and position % 5 == 0 and chain % 3 == 0:
            inverted = writer.wire(f"{prefix}invert{chain}_{position}")
            writer.cells.append(f"  INVx1_ASAP7_75t_L {escaped(prefix + f'invert{chain}_{position}_cell')} "
                                f"(.Y({connection(inverted)}), .A({connection(scan_input)}));")
            scan_input = inverted
        writer.cells.append(f"  {master} {escaped(name)} (.QN({connection(output)}), .D(d), .SE(scan_en), "
                            f".SI({connection(scan_input)}), .CLK({clock}));")
        members.append((database_name(name), master))
        previous = output
    return previous, members


def chain_text(chains, first_port):
    lines = ["# Scan chains in shift order, from scan_in to scan_out. Every cell is an",
             "# SDF cell whose QN feeds the next SI, so the data inverts at each stage."]
    for chain, members in enumerate(chains):
        port = first_port + chain
        lines.append(f"chain {chain} scan_in[{port}] scan_out[{port}] {len(members)}")
        lines.extend(f"  {name} {master}" for name, master in members)
    return "\n".join(lines) + "\n"


def tile(lengths, loose=False):
    writer = Writer()
    chains = []
    for chain, length in enumerate(lengths):
        last, members = chain_cells(writer, chain, length, "clk", "u_core.", f"scan_in[{chain}]")
        writer.cells.append(f"  BUFx2_ASAP7_75t_L scan_out_buffer_{chain} (.Y(scan_out[{chain}]), "
                            f".A({connection(last)}));")
        chains.append(members)
    if loose:
        writer.wire("u_core.loose_q")
        writer.cells.append("  SDFHx1_ASAP7_75t_L \\u_core.loose_reg  (.QN(\\u_core.loose_q ), .D(d), .SE(scan_en), "
                            ".SI(1'b0), .CLK(clk));")
    text = ["module bcg_tile (clk, test_mode, scan_en, scan_in, scan_out, d);",
            "  input clk;", "  input test_mode;", "  input scan_en;",
            f"  input [{TILE_CHAINS - 1}:0] scan_in;", f"  output [{TILE_CHAINS - 1}:0] scan_out;", "  input d;"]
    text += writer.wires + [""] + writer.cells + ["endmodule", ""]
    return "\n".join(text), chain_text(chains, 0)


def cluster(top_lengths, order):
    writer = Writer()
    lines = []
    for tile_index in range(8):
        writer.wires.append(f"  wire [{TILE_CHAINS - 1}:0] tile_scan_in{tile_index};")
        writer.wires.append(f"  wire [{TILE_CHAINS - 1}:0] tile_scan_out{tile_index};")
    # Strings: scan_in into the first tile of the order, each tile into the next
    previous = "scan_in[15:0]"
    for position, tile_index in enumerate(order):
        lines.append(f"  assign tile_scan_in{tile_index} = {previous};")
        previous = f"tile_scan_out{tile_index}"
    lines.append(f"  assign scan_out[15:0] = {previous};")
    for tile_index in range(8):
        group = tile_index // 2
        writer.cells.append(f"  bcg_tile u_tile{tile_index} (.clk(scan_clk{group}), .test_mode(test_mode), "
                            f".scan_en(scan_en), .scan_in(tile_scan_in{tile_index}), "
                            f".scan_out(tile_scan_out{tile_index}), .d(d));")
    chains = []
    for chain, length in enumerate(top_lengths):
        port = 16 + chain
        last, members = chain_cells(writer, chain, length, "scan_clk0", "u_top.", f"scan_in[{port}]")
        writer.cells.append(f"  BUFx2_ASAP7_75t_L scan_out_buffer_{port} (.Y(scan_out[{port}]), "
                            f".A({connection(last)}));")
        chains.append(members)
    text = ["module bcg_cluster (scan_clk0, scan_clk1, scan_clk2, scan_clk3, test_mode, scan_en, "
            "scan_in, scan_out, d);",
            "  input scan_clk0;", "  input scan_clk1;", "  input scan_clk2;", "  input scan_clk3;",
            "  input test_mode;", "  input scan_en;", "  input [23:0] scan_in;", "  output [23:0] scan_out;",
            "  input d;"]
    text += writer.wires + [""] + lines + writer.cells + ["endmodule", ""]
    return "\n".join(text), chain_text(chains, 16)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))
    balanced = [20 + (chain % 2) for chain in range(TILE_CHAINS)]
    unbalanced = list(balanced)
    unbalanced[5] = 24
    files = {}
    files["tile.v"], files["tile.chains"] = tile(balanced)
    files["tile_unbalanced.v"], files["tile_unbalanced.chains"] = tile(unbalanced)
    files["tile_loose.v"], files["tile_loose.chains"] = tile(balanced, loose=True)
    top_lengths = [20 + (chain % 2) for chain in range(TOP_CHAINS)]
    files["cluster.v"], files["cluster.chains"] = cluster(top_lengths, [7, 6, 5, 4, 3, 2, 1, 0])
    files["cluster_reordered.v"], files["cluster_reordered.chains"] = cluster(top_lengths, [7, 6, 4, 5, 3, 2, 1, 0])
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)
    print(f"make_cases: {len(files)} files written to {folder}")


if __name__ == "__main__":
    main()
