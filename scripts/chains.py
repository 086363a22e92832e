#!/usr/bin/env python3
"""usage: chains.py --level tile|cluster --chains FILE [--top TOP] [--count N --first-port P] [--balance 10] NETLIST...

Checks one level's scan chains against its netlist: 16 chains on scan_in and
scan_out[0..15] in the tile, 8 on [16..23] at the cluster; every chain
within 10% of the others in length (the longest at most 1.1 times the
shortest); every scan flip-flop of the level on exactly one chain; and each
chain wired in the netlist as the file lists it. At the cluster, give the
tile's netlist too: the strings from scan_in[k] through tiles 7 down to 0 to
scan_out[k] (k = 0..15) are traced, checked for balance and printed.

The chain file is the one that the layout flow writes, in shift order from
scan_in to scan_out:

    # comment
    chain 0 scan_in[0] scan_out[0] 3
      u_core.state_reg\\[0\\] SDFHx1_ASAP7_75t_L
      ...

one header line per chain (number, ports, length) and one indented line per
scan flip-flop (instance name as the database gives it, and its cell)."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist  # noqa: E402

LEVELS = {
    "tile": {"top": "bcg_tile", "chains": 16, "first_port": 0, "block": None},
    "cluster": {"top": "bcg_cluster", "chains": 8, "first_port": 16, "block": "bcg_tile"},
}
STRINGS = 16
TILES = 8
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
MEMBER = re.compile(r"^\s+(\S+) (\S+)$")
FIRST_STAGE = re.compile(r"^first_stage (\S+)$")


class ChainError(Exception):
    pass


def read_chain_file(path):
    """Chains, and the synchronizers' first stages that no chain may end on."""
    chains = []
    first_stages = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            header = HEADER.match(line)
            if header:
                chain, port_in, port_out, length = (int(value) for value in header.groups())
                if port_in != port_out:
                    raise ChainError(f"{path}:{number}: chain {chain} joins scan_in[{port_in}] to scan_out[{port_out}]")
                chains.append({"chain": chain, "port": port_in, "length": length, "cells": [], "line": number})
                continue
            first_stage = FIRST_STAGE.match(line)
            if first_stage and not chains:
                first_stages.append(netlist.normalize_name(first_stage.group(1)))
                continue
            member = MEMBER.match(line)
            if member and chains:
                chains[-1]["cells"].append((netlist.normalize_name(member.group(1)), member.group(2)))
                continue
            raise ChainError(f"{path}:{number}: cannot read {line!r}")
    if not chains:
        raise ChainError(f"{path} lists no chain")
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            raise ChainError(f"{path}:{chain['line']}: chain {chain['chain']} says {chain['length']} cells "
                             f"and lists {len(chain['cells'])}")
    return chains, first_stages


def balance(lengths):
    return 100.0 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else float("inf")


def level_of_cell(cell, blocks):
    for prefix in blocks:
        if cell.name.startswith(prefix):
            return prefix
    return None


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top")
    parser.add_argument("--count", type=int, help="chains other than the level's")
    parser.add_argument("--first-port", type=int, help="scan port of chain 0 other than the level's")
    parser.add_argument("--balance", type=float, default=10.0)
    arguments = parser.parse_args()
    settings = dict(LEVELS[arguments.level])
    if arguments.count is not None:
        settings["chains"] = arguments.count
    if arguments.first_port is not None:
        settings["first_port"] = arguments.first_port
    problems = []

    for path in arguments.netlists + [arguments.chains]:
        if not os.path.isfile(path):
            print(f"chains: FAIL, {path} does not exist")
            return 1
    try:
        chains, first_stages = read_chain_file(arguments.chains)
        modules = netlist.parse_files(arguments.netlists)
        top = netlist.find_top(modules, arguments.top or settings["top"])
        flat = netlist.Flat(modules, top)
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"chains: FAIL, {error}")
        return 1

    # Hardened blocks inside the level, whose flops are their own level's
    blocks = []
    block = settings["block"]
    if block:
        if block not in modules:
            print(f"chains: FAIL, the netlist of {block} is needed to trace the strings through it")
            return 1
        blocks = sorted(f"{instance.name}/" for instance in modules[top].instances if instance.master == block)
        if len(blocks) != TILES:
            problems.append(f"{len(blocks)} instances of {block}, not {TILES}")

    # Count and ports
    numbers = [chain["chain"] for chain in chains]
    if sorted(numbers) != list(range(settings["chains"])):
        problems.append(f"{len(chains)} chains numbered {sorted(numbers)}, not 0 to {settings['chains'] - 1}")
    for chain in chains:
        if chain["port"] != settings["first_port"] + chain["chain"]:
            problems.append(f"chain {chain['chain']} uses port {chain['port']}, "
                            f"not {settings['first_port'] + chain['chain']}")

    # Balance
    lengths = [chain["length"] for chain in chains]
    spread = balance(lengths)
    if spread > arguments.balance:
        problems.append(f"chains of {min(lengths)} to {max(lengths)} flip-flops differ by {spread:.1f}%, "
                        f"more than {arguments.balance:g}%")

    # Every scan flop of this level on exactly one chain
    own = {netlist.normalize_name(cell.name): cell for cell in flat.cells
           if netlist.is_scan_flop(cell.master) and level_of_cell(cell, blocks) is None}
    plain = [cell.name for cell in flat.cells
             if netlist.is_flop(cell.master) and not netlist.is_scan_flop(cell.master)
             and level_of_cell(cell, blocks) is None]
    if plain:
        problems.append(f"{len(plain)} flip-flops are not scan flip-flops, such as {plain[0]}")
    placed = {}
    for chain in chains:
        for name, master in chain["cells"]:
            if name in placed:
                problems.append(f"{name} is on chains {placed[name]} and {chain['chain']}")
                continue
            placed[name] = chain["chain"]
            if name not in own:
                problems.append(f"chain {chain['chain']} lists {name}, which is not a scan flip-flop of {top}")
            elif own[name].master != master:
                problems.append(f"chain {chain['chain']} lists {name} as {master}, the netlist as {own[name].master}")
    for chain in chains:
        if chain["cells"] and chain["cells"][-1][0] in first_stages:
            problems.append(f"chain {chain['chain']} ends on {chain['cells'][-1][0]}, a synchronizer's first stage")
    missing = sorted(set(own) - set(placed))
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are on no chain, such as {missing[0]}")

    # Wiring in the netlist
    for chain in chains:
        port = chain["port"]
        output_bit = f"scan_out[{port}]"
        if output_bit not in flat.top_outputs:
            problems.append(f"{top} has no port {output_bit}")
            continue
        try:
            input_bit, flops, _ = netlist.trace_scan_path(flat, output_bit)
        except netlist.NetlistError as error:
            problems.append(str(error))
            continue
        if input_bit != f"scan_in[{port}]":
            problems.append(f"{output_bit} is fed from {input_bit}")
        wired = [netlist.normalize_name(cell.name) for cell in flops]
        listed = [name for name, _ in chain["cells"]]
        if wired != listed:
            position = next((index for index, (a, b) in enumerate(zip(wired, listed)) if a != b),
                            min(len(wired), len(listed)))
            problems.append(f"chain {chain['chain']} is wired through {len(wired)} flip-flops and listed with "
                            f"{len(listed)}; they part at position {position}")

    print(f"{top}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flip-flops (spread {spread:.1f}%), "
          f"{len(placed)} listed, {len(own)} scan flip-flops in the netlist")

    # Strings through the tiles
    string_lengths = []
    if blocks:
        expected_order = [f"u_tile{index}/" for index in reversed(range(TILES))]
        for string in range(STRINGS):
            output_bit = f"scan_out[{string}]"
            try:
                input_bit, flops, inversions = netlist.trace_scan_path(flat, output_bit)
            except netlist.NetlistError as error:
                problems.append(str(error))
                continue
            if input_bit != f"scan_in[{string}]":
                problems.append(f"string {string} leaves at {output_bit} but enters at {input_bit}")
            order = []
            counts = {}
            for cell in flops:
                where = level_of_cell(cell, blocks) or "top"
                if not order or order[-1] != where:
                    order.append(where)
                counts[where] = counts.get(where, 0) + 1
            if order != expected_order:
                problems.append(f"string {string} passes {' '.join(name.rstrip('/') for name in order)}, "
                                f"not u_tile7 down to u_tile0 alone")
            string_lengths.append(len(flops))
            parts = ", ".join(f"{name.rstrip('/')} {counts[name]}" for name in order)
            polarity = "inverting" if inversions % 2 else "not inverting"
            print(f"string {string:2}: {len(flops)} flip-flops, {polarity} ({parts})")
        if string_lengths:
            string_spread = balance(string_lengths)
            if string_spread > arguments.balance:
                problems.append(f"strings differ by {string_spread:.1f}%, more than {arguments.balance:g}%")

    for problem in problems[:30]:
        print(f"  {problem}")
    if len(problems) > 30:
        print(f"  and {len(problems) - 30} more")
    verdict = "FAIL" if problems else "PASS"
    summary = (f"chains: {verdict}, {arguments.level}: {len(chains)} chains of {min(lengths)} to {max(lengths)} "
               f"scan flip-flops (spread {spread:.1f}%), {len(placed)} of {len(own)} on exactly one chain")
    if string_lengths:
        summary += f", strings of {min(string_lengths)} to {max(string_lengths)} through the eight tiles"
    print(summary + (f", {len(problems)} problems" if problems else ""))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
