#!/usr/bin/env python3
"""usage: scan_definitions.py --level tile|cluster --chains FILE [--tile-chains FILE] --out FILE NETLIST...

Writes the scan chain definitions of one level for the hand-off, from the
chain file of the layout flow and the level's final netlist (at the cluster,
give the tile's netlist and chain file too). Every chain is traced in the
netlist from its scan output back to its scan input; the chain file must
list the same flip-flops in the same order, and at the cluster each string
must pass tile 7 down to tile 0, each tile on its own chain of the same
number. Phase groups follow the architecture: the top and tiles 0 and 1 on
scan_clk0, tiles 2 and 3 on scan_clk1, 4 and 5 on scan_clk2, 6 and 7 on
scan_clk3, shifting at 200 MHz with phase k rising at 0.5k ns.

The format, one statement a line, words separated by blanks, # to the end
of a line a comment, indentation free:

    scan_definitions 1
    design MODULE
    hold PORT VALUE                  input held while shifting
    clock PORT GROUP RISE PERIOD     shift clock: phase group (- at the tile,
                                     whose group is its place in the cluster),
                                     first rising edge and period in ns
    shift_cycles N                   cycles of one load, the longest chain's length
    chain N SCAN_IN SCAN_OUT LENGTH INVERSIONS
      segment OWNER CLOCK LENGTH CHAIN
                                     flip-flops of the chain in one block: OWNER
                                     is top or a tile instance, CHAIN the
                                     owner's own chain number
        flop INSTANCE CELL           in shift order from scan-in to scan-out
        inverter INSTANCE CELL       an inverting cell between them

Every flip-flop leaves by QN, so it inverts; INVERSIONS counts the
flip-flops and the inverters, and a bit loaded at SCAN_IN leaves SCAN_OUT
LENGTH cycles later, inverted when INVERSIONS is odd. Instance names are
hierarchical with / between a tile instance and its cells, and otherwise as
the netlist writes them, without escapes."""

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chains as chain_file  # noqa: E402
import netlist  # noqa: E402

FORMAT = 1
TILES = 8
STRINGS = 16
PERIOD_NS = 5.0
HOLDS = (("test_mode", 1), ("scan_en", 1))
LEVELS = {
    "tile": {"top": "bcg_tile", "chains": 16, "first_port": 0},
    "cluster": {"top": "bcg_cluster", "chains": 8, "first_port": 16},
}


class DefinitionError(Exception):
    pass


def group_of_tile(index):
    return index // 2


def scan_clock(group):
    return f"scan_clk{group}"


def rise_of(group):
    return 0.5 * group


# Reading

class Chain:
    def __init__(self, number, scan_in, scan_out, length, inversions):
        self.number = number
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.length = length
        self.inversions = inversions
        self.segments = []
        self.stages = []

    def flops(self):
        return [(name, cell) for kind, name, cell in self.stages if kind == "flop"]

    def inverters(self):
        return [(name, cell) for kind, name, cell in self.stages if kind == "inverter"]


class Definitions:
    def __init__(self):
        self.design = None
        self.holds = {}
        self.clocks = {}
        self.shift_cycles = None
        self.chains = []


def read_definitions(path):
    definitions = Definitions()
    seen_format = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword, values = words[0], words[1:]
            try:
                if keyword == "scan_definitions" and len(values) == 1:
                    if int(values[0]) != FORMAT:
                        raise DefinitionError(f"{where}: format {values[0]}, not {FORMAT}")
                    seen_format = True
                elif not seen_format:
                    raise DefinitionError(f"{where}: the file must begin with 'scan_definitions {FORMAT}'")
                elif keyword == "design" and len(values) == 1:
                    definitions.design = values[0]
                elif keyword == "hold" and len(values) == 2:
                    definitions.holds[values[0]] = int(values[1])
                elif keyword == "clock" and len(values) == 4:
                    group = None if values[1] == "-" else int(values[1])
                    definitions.clocks[values[0]] = {"group": group, "rise": float(values[2]),
                                                     "period": float(values[3])}
                elif keyword == "shift_cycles" and len(values) == 1:
                    definitions.shift_cycles = int(values[0])
                elif keyword == "chain" and len(values) == 5:
                    definitions.chains.append(Chain(int(values[0]), values[1], values[2], int(values[3]),
                                                    int(values[4])))
                elif keyword == "segment" and len(values) == 4 and definitions.chains:
                    definitions.chains[-1].segments.append(
                        {"owner": values[0], "clock": values[1], "length": int(values[2]), "chain": int(values[3])})
                elif keyword in ("flop", "inverter") and len(values) == 2 and definitions.chains:
                    definitions.chains[-1].stages.append((keyword, values[0], values[1]))
                else:
                    raise DefinitionError(f"{where}: cannot read {line.strip()!r}")
            except ValueError:
                raise DefinitionError(f"{where}: cannot read {line.strip()!r}") from None

    # Consistency within the file
    if definitions.design is None or not definitions.chains or definitions.shift_cycles is None:
        raise DefinitionError(f"{path} lacks its design, shift_cycles or chains")
    if not definitions.clocks:
        raise DefinitionError(f"{path} names no shift clock")
    for chain in definitions.chains:
        flops = chain.flops()
        if len(flops) != chain.length:
            raise DefinitionError(f"{path}: chain {chain.number} has length {chain.length} and lists "
                                  f"{len(flops)} flip-flops")
        if len(flops) + len(chain.inverters()) != chain.inversions:
            raise DefinitionError(f"{path}: chain {chain.number} counts {chain.inversions} inversions and lists "
                                  f"{len(flops)} flip-flops and {len(chain.inverters())} inverters")
        if sum(segment["length"] for segment in chain.segments) != chain.length:
            raise DefinitionError(f"{path}: the segments of chain {chain.number} do not add up to its length")
        for segment in chain.segments:
            if segment["clock"] not in definitions.clocks:
                raise DefinitionError(f"{path}: chain {chain.number} has a segment on {segment['clock']}, "
                                      f"which no clock line names")
    longest = max(chain.length for chain in definitions.chains)
    if definitions.shift_cycles != longest:
        raise DefinitionError(f"{path}: shift_cycles is {definitions.shift_cycles}, the longest chain {longest}")
    ports = [chain.scan_out for chain in definitions.chains]
    if len(set(ports)) != len(ports):
        raise DefinitionError(f"{path}: two chains share a scan output")
    return definitions


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Tracing

def trace_stages(flat, output_bit):
    """The scan input bit feeding output_bit, and the flip-flops and
    inverters on the way, in shift order, as (kind, cell) pairs."""
    net = flat.top_outputs[output_bit]
    stages = []
    seen = set()
    while True:
        if net.startswith("'"):
            raise DefinitionError(f"the scan path to {output_bit} is tied to {net[1:]}")
        if net in seen:
            raise DefinitionError(f"the scan path to {output_bit} loops")
        seen.add(net)
        drivers = flat.drivers.get(net, [])
        if len(drivers) != 1:
            raise DefinitionError(f"the scan path to {output_bit} meets net {net} with {len(drivers)} drivers")
        cell, pin = drivers[0]
        if cell is None:
            return pin, list(reversed(stages))
        if netlist.is_scan_flop(cell.master):
            if pin != "QN" or "SI" not in cell.pins:
                raise DefinitionError(f"the scan path to {output_bit} leaves {cell.name} by {pin}")
            stages.append(("flop", cell))
            net = cell.pins["SI"]
        elif netlist.is_kit_cell(cell.master) and netlist.INVERTING.match(cell.master):
            stages.append(("inverter", cell))
            net = cell.pins["A"]
        elif netlist.is_kit_cell(cell.master) and netlist.BUFFERING.match(cell.master):
            net = cell.pins["A"]
        else:
            raise DefinitionError(f"the scan path to {output_bit} passes through {cell.name} ({cell.master})")


def owner_of(name, tiles):
    head, separator, _ = name.partition("/")
    return head if separator and head in tiles else "top"


def build_chain(flat, number, port, tiles, tile_chains):
    output_bit = f"scan_out[{port}]"
    if output_bit not in flat.top_outputs:
        raise DefinitionError(f"{flat.top.name} has no port {output_bit}")
    input_bit, stages = trace_stages(flat, output_bit)
    if input_bit != f"scan_in[{port}]":
        raise DefinitionError(f"{output_bit} is fed from {input_bit}, not from scan_in[{port}]")
    chain = Chain(number, input_bit, output_bit, 0, len(stages))
    for kind, cell in stages:
        chain.stages.append((kind, netlist.normalize_name(cell.name), cell.master))
    flops = chain.flops()
    chain.length = len(flops)
    if not flops:
        raise DefinitionError(f"chain {number} holds no flip-flop")

    # Segments: runs of flip-flops of one owner
    for name, _ in flops:
        owner = owner_of(name, tiles)
        if chain.segments and chain.segments[-1]["owner"] == owner:
            chain.segments[-1]["length"] += 1
            continue
        if owner == "top":
            clock, own_chain = scan_clock(0), number
        else:
            clock, own_chain = scan_clock(group_of_tile(tiles[owner])), port
        chain.segments.append({"owner": owner, "clock": clock, "length": 1, "chain": own_chain})

    # A tile's part of a string is that tile's own chain of the same number
    if tile_chains is not None:
        position = 0
        for segment in chain.segments:
            part = flops[position:position + segment["length"]]
            position += segment["length"]
            if segment["owner"] == "top":
                continue
            listed = tile_chains.get(segment["chain"])
            names = [name.split("/", 1)[1] for name, _ in part]
            if listed is None or names != listed:
                raise DefinitionError(f"string {number} passes {segment['owner']} on other flip-flops than the "
                                      f"tile's chain {segment['chain']}")
    return chain


def compare_with_file(chain, listed, path):
    wired = [name for name, _ in chain.flops()]
    names = [name for name, _ in listed["cells"]]
    if wired != names:
        position = next((index for index, (a, b) in enumerate(zip(wired, names)) if a != b), min(len(wired), len(names)))
        raise DefinitionError(f"chain {chain.number} of {path} lists {len(names)} flip-flops and the netlist wires "
                              f"{len(wired)}; they part at position {position}")
    cells = {name: cell for name, cell in listed["cells"]}
    for name, cell in chain.flops():
        if cells[name] != cell:
            raise DefinitionError(f"{path} lists {name} as {cells[name]}, the netlist as {cell}")


def generate(level, chains_path, tile_chains_path, netlist_paths):
    settings = LEVELS[level]
    listed, _ = chain_file.read_chain_file(chains_path)
    modules = netlist.parse_files(netlist_paths)
    top = netlist.find_top(modules, settings["top"])
    flat = netlist.Flat(modules, top)

    tiles = {}
    tile_chains = None
    if level == "cluster":
        for instance in modules[top].instances:
            if instance.master == "bcg_tile":
                match = re.fullmatch(r"u_tile(\d+)", instance.name)
                if not match:
                    raise DefinitionError(f"cannot tell the number of tile {instance.name}")
                tiles[instance.name] = int(match.group(1))
        if sorted(tiles.values()) != list(range(TILES)):
            raise DefinitionError(f"{top} holds tiles {sorted(tiles.values())}, not 0 to {TILES - 1}")
        if tile_chains_path is None:
            raise DefinitionError("the cluster's strings need the tile's chain file (--tile-chains)")
        tile_listed, _ = chain_file.read_chain_file(tile_chains_path)
        tile_chains = {entry["chain"]: [name for name, _ in entry["cells"]] for entry in tile_listed}
        for group in range(4):
            if modules[top].directions.get(scan_clock(group)) != "input":
                raise DefinitionError(f"{top} has no input {scan_clock(group)}")

    numbers = sorted(entry["chain"] for entry in listed)
    if numbers != list(range(settings["chains"])):
        raise DefinitionError(f"{chains_path} holds chains {numbers}, not 0 to {settings['chains'] - 1}")

    built = []
    if level == "cluster":
        for string in range(STRINGS):
            chain = build_chain(flat, string, string, tiles, tile_chains)
            order = [segment["owner"] for segment in chain.segments if segment["owner"] != "top"]
            expected = [f"u_tile{index}" for index in reversed(range(TILES))]
            if order != expected:
                raise DefinitionError(f"string {string} passes {' '.join(order)}, not u_tile7 down to u_tile0")
            built.append(chain)
    for entry in sorted(listed, key=lambda entry: entry["chain"]):
        if entry["port"] != settings["first_port"] + entry["chain"]:
            raise DefinitionError(f"{chains_path}: chain {entry['chain']} is on port {entry['port']}")
        chain = build_chain(flat, entry["port"], entry["port"], tiles, None)
        if any(segment["owner"] != "top" for segment in chain.segments):
            raise DefinitionError(f"top chain {entry['chain']} passes a tile")
        for segment in chain.segments:
            segment["chain"] = entry["chain"]
        compare_with_file(chain, entry, chains_path)
        built.append(chain)

    if level == "tile":
        clocks = [("clk", "-", 0.0)]
        for chain in built:
            for segment in chain.segments:
                segment["clock"] = "clk"
    else:
        clocks = [(scan_clock(group), str(group), rise_of(group)) for group in range(4)]
    return top, clocks, built


def write(path, level, top, clocks, built, sources):
    longest = max(chain.length for chain in built)
    lines = [f"# Scan chains of {top}, in shift order from scan-in to scan-out.",
             "# Generated by scripts/scan_definitions.py from:"]
    lines.extend(f"#   {source} sha256 {sha256(source)}" for source in sources)
    lines.append(f"scan_definitions {FORMAT}")
    lines.append(f"design {top}")
    lines.extend(f"hold {port} {value}" for port, value in HOLDS)
    lines.extend(f"clock {port} {group} {rise:.1f} {PERIOD_NS:.1f}" for port, group, rise in clocks)
    lines.append(f"shift_cycles {longest}")
    for chain in built:
        lines.append(f"chain {chain.number} {chain.scan_in} {chain.scan_out} {chain.length} {chain.inversions}")
        # An inverter between two segments goes with the later one
        stages = iter(chain.stages)
        for segment in chain.segments:
            lines.append(f"  segment {segment['owner']} {segment['clock']} {segment['length']} {segment['chain']}")
            written = 0
            while written < segment["length"]:
                kind, name, cell = next(stages)
                lines.append(f"    {kind} {name} {cell}")
                written += kind == "flop"
        lines.extend(f"    {kind} {name} {cell}" for kind, name, cell in stages)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return longest


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    sources = [arguments.chains] + ([arguments.tile_chains] if arguments.tile_chains else []) + arguments.netlists
    for path in sources:
        if not os.path.isfile(path):
            print(f"scan_definitions: FAIL, {path} does not exist")
            return 1
    try:
        top, clocks, built = generate(arguments.level, arguments.chains, arguments.tile_chains, arguments.netlists)
        longest = write(arguments.out, arguments.level, top, clocks, built, sources)
        read_definitions(arguments.out)
    except (DefinitionError, chain_file.ChainError, netlist.NetlistError, OSError) as error:
        print(f"scan_definitions: FAIL, {error}")
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return 1

    lengths = [chain.length for chain in built]
    inverting = sum(chain.inversions % 2 for chain in built)
    print(f"scan_definitions: PASS, {top}: {len(built)} chains of {min(lengths)} to {max(lengths)} flip-flops "
          f"({inverting} inverting), {longest} shift cycles, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
