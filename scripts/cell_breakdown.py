#!/usr/bin/env python3
"""usage: cell_breakdown.py [--plan-tile 27000] [--plan-top 15000] TILE_DEF CLUSTER_DEF

Counts the placed cells of the tile and of the cluster top by kind, from
their DEFs, and the whole cluster with the tile counted once for each of its
instances at the top. Fill, decap, tap and endcap cells and the macros are
kept apart from the cell count that the plan's figures are compared with.
Fails on a missing or unreadable DEF and on any cell that fits no kind."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KIT_MACRO = re.compile(r"^fake(ram|regfile)")
COMBINATIONAL = re.compile(r"^(A2O1A1|O2A1O1I|AND|AO|AOI|BUF|CKINV|FA|HA|HB|INV|MAJ|NAND|NOR|OA|OAI|OR|TIE|XNOR|XOR)")
BUFFER = re.compile(r"^(BUF|CKINV|HB|INV)")
OTHER_SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|DHL|DLL)")
CLOCK_NAME = re.compile(r"^(clkbuf|sram_clock|clock_root_delay)|_clock_delay|_port_buffer")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|input|output|max_length|load_slew|scan_out_buffer|scan_en_tree)")
CLOCK_PINS = {"CLK", "clk"}

KINDS = [
    ("logic", "logic"),
    ("scan", "scan flip-flops"),
    ("sequential", "other sequential"),
    ("clock_gate", "clock gates"),
    ("clock_tree", "clock tree"),
    ("hold", "hold buffers"),
    ("repair", "repair and port buffers"),
]
PHYSICAL_KINDS = [
    ("tap", "taps"),
    ("endcap", "endcaps"),
    ("fill", "fill and decap"),
]


class DefError(Exception):
    pass


def statements(lines, section):
    """Yields the statements of one DEF section, each as one string."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if text:
                raise DefError(f"statement cut off at END {section}")
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise DefError(f"no END {section}")


def read_def(path):
    if not os.path.isfile(path):
        raise DefError(f"{path} does not exist")
    design = None
    components = {}
    declared = None
    nets = []
    seen_nets = False
    try:
        with open(path, errors="strict") as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and len(words) >= 2:
                    design = words[1]
                elif words[0] == "COMPONENTS":
                    declared = int(words[1])
                    for statement in statements(lines, "COMPONENTS"):
                        tokens = statement.split()
                        if tokens[0] != "-" or len(tokens) < 3:
                            raise DefError(f"unreadable component: {statement[:120]}")
                        placed = any(status in tokens for status in ("PLACED", "FIXED", "COVER"))
                        components[tokens[1]] = (tokens[2], placed)
                elif words[0] == "NETS":
                    seen_nets = True
                    for statement in statements(lines, "NETS"):
                        nets.append(read_net(statement))
    except (OSError, UnicodeDecodeError, ValueError, IndexError, DefError) as error:
        raise DefError(f"{path}: {error}")

    if design is None:
        raise DefError(f"{path} has no DESIGN statement")
    if declared is None:
        raise DefError(f"{path} has no COMPONENTS section")
    if declared != len(components):
        raise DefError(f"{path} declares {declared} components and lists {len(components)}")
    if not seen_nets:
        raise DefError(f"{path} has no NETS section")
    unplaced = [name for name, (_, placed) in components.items() if not placed]
    if unplaced:
        raise DefError(f"{path} has {len(unplaced)} cells that are not placed, such as {unplaced[0]}")
    return design, components, nets


def read_net(statement):
    head, _, attributes = statement.partition(" + ")
    tokens = head.rstrip(" ;").split()
    if tokens[0] != "-" or len(tokens) < 2:
        raise DefError(f"unreadable net: {statement[:120]}")
    pins = []
    position = 2
    while position < len(tokens):
        if tokens[position] != "(" or position + 3 >= len(tokens) or tokens[position + 3] != ")":
            raise DefError(f"unreadable connection in net {tokens[1]}")
        pins.append((tokens[position + 1], tokens[position + 2]))
        position += 4
    use = re.search(r"\+ USE (\w+)", " + " + attributes)
    return tokens[1], pins, use.group(1) if use else "SIGNAL"


def family(master):
    return KIT_CELL.sub("", master)


def clock_nets(components, nets, block_masters):
    """Nets marked USE CLOCK, every net from which a clock pin is reached
    through buffers and inverters, and every net that such a net drives through
    them."""
    marked = set()
    sinks = set()
    buffer_input = {}
    buffer_output = {}
    driven_by = defaultdict(list)
    loads = defaultdict(list)
    for name, pins, use in nets:
        if use == "CLOCK":
            marked.add(name)
        for instance, pin in pins:
            if instance == "PIN":
                continue
            if instance not in components:
                raise DefError(f"net {name} connects {instance}, which is no component")
            master = components[instance][0]
            cell = family(master)
            if pin in CLOCK_PINS and (KIT_CELL.search(master) is None and master in block_masters
                                      or cell.startswith(("SDF", "ICG")) or OTHER_SEQUENTIAL.match(cell)):
                sinks.add(name)
            if BUFFER.match(cell) and KIT_CELL.search(master):
                if pin == "Y":
                    driven_by[name].append(instance)
                    buffer_output[instance] = name
                elif pin == "A":
                    buffer_input[instance] = name
                    loads[name].append(instance)

    # Back from the sinks
    reached = set(sinks)
    pending = list(sinks)
    while pending:
        net = pending.pop()
        for instance in driven_by.get(net, ()):
            upstream = buffer_input.get(instance)
            if upstream is not None and upstream not in reached:
                reached.add(upstream)
                pending.append(upstream)

    # Forward from the marked nets
    # The clock muxes are logic cells, so a buffer between a clock port and a
    # mux is only found this way.
    reached |= marked
    pending = list(reached)
    while pending:
        net = pending.pop()
        for instance in loads.get(net, ()):
            downstream = buffer_output.get(instance)
            if downstream is not None and downstream not in reached:
                reached.add(downstream)
                pending.append(downstream)
    return reached, driven_by


def classify(components, nets, block_masters):
    clocks, driven_by = clock_nets(components, nets, block_masters)
    on_clock = {instance for net in clocks for instance in driven_by.get(net, ())}

    counts = Counter()
    macros = Counter()
    unclassified = []
    for name, (master, _) in components.items():
        bare = name.lstrip("\\")
        cell = family(master)
        kit = KIT_CELL.search(master) is not None
        if bare.startswith("PHY_EDGE"):
            counts["endcap"] += 1
        elif bare.startswith("TAP") or cell.startswith("TAPCELL"):
            counts["tap"] += 1
        elif cell.startswith(("FILLER", "DECAP")):
            counts["fill"] += 1
        elif not kit and (master in block_masters or KIT_MACRO.match(master)):
            macros[master] += 1
        elif not kit:
            unclassified.append((name, master, "not a kit cell or a known block"))
        elif cell.startswith("ICG"):
            counts["clock_gate"] += 1
        elif cell.startswith("SDF"):
            counts["scan"] += 1
        elif OTHER_SEQUENTIAL.match(cell):
            counts["sequential"] += 1
        elif not COMBINATIONAL.match(cell):
            unclassified.append((name, master, "unknown kit cell"))
        elif name in on_clock:
            counts["clock_tree"] += 1
        elif CLOCK_NAME.search(bare):
            unclassified.append((name, master, "named as a clock buffer but drives no clock net"))
        elif (bare.startswith("hold") or REPAIR_NAME.match(bare)) and not BUFFER.match(cell):
            unclassified.append((name, master, "named as an inserted buffer but is not one"))
        elif bare.startswith("hold"):
            counts["hold"] += 1
        elif REPAIR_NAME.match(bare):
            counts["repair"] += 1
        else:
            counts["logic"] += 1
    return counts, macros, unclassified


def level_summary(path, block_masters):
    design, components, nets = read_def(path)
    counts, macros, unclassified = classify(components, nets, block_masters)
    if unclassified:
        for name, master, reason in unclassified[:20]:
            print(f"  {name} ({master}): {reason}")
        if len(unclassified) > 20:
            print(f"  and {len(unclassified) - 20} more")
        raise DefError(f"{path}: no kind fits {len(unclassified)} of its cells")
    return design, counts, macros


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tile_def")
    parser.add_argument("cluster_def")
    parser.add_argument("--plan-tile", type=int, default=27000)
    parser.add_argument("--plan-top", type=int, default=15000)
    arguments = parser.parse_args()

    try:
        tile_design, tile, tile_macros = level_summary(arguments.tile_def, set())
        top_design, top, top_macros = level_summary(arguments.cluster_def, {tile_design})
    except DefError as error:
        print(f"cell_breakdown: FAIL, {error}")
        return 1
    copies = top_macros[tile_design]
    if copies == 0:
        print(f"cell_breakdown: FAIL, {top_design} places no {tile_design}")
        return 1

    # Whole cluster
    rows = []
    for key, label in KINDS + PHYSICAL_KINDS:
        rows.append((label, tile[key], top[key], copies * tile[key] + top[key]))
    cells_tile = sum(tile[key] for key, _ in KINDS)
    cells_top = sum(top[key] for key, _ in KINDS)
    physical_tile = sum(tile[key] for key, _ in PHYSICAL_KINDS)
    physical_top = sum(top[key] for key, _ in PHYSICAL_KINDS)

    header = ("kind", tile_design, top_design, f"cluster ({copies} x {tile_design} + top)")
    width = max(len(header[0]), *(len(label) for label, *_ in rows), len("physical-only cells"))
    line = f"{{:<{width}}}  {{:>12}}  {{:>14}}  {{:>{len(header[3])}}}"
    rule = "-" * (width + 32 + len(header[3]))
    print(line.format(*header))
    print(rule)
    for row in rows[:len(KINDS)]:
        print(line.format(row[0], *(f"{value:,}" for value in row[1:])))
    print(rule)
    print(line.format("cells", f"{cells_tile:,}", f"{cells_top:,}", f"{copies * cells_tile + cells_top:,}"))
    print(rule)
    for row in rows[len(KINDS):]:
        print(line.format(row[0], *(f"{value:,}" for value in row[1:])))
    print(line.format("physical-only cells", f"{physical_tile:,}", f"{physical_top:,}",
                      f"{copies * physical_tile + physical_top:,}"))
    print(rule)
    for master in sorted(set(tile_macros) | set(top_macros)):
        print(line.format(master, f"{tile_macros[master]:,}", f"{top_macros[master]:,}",
                          f"{copies * tile_macros[master] + top_macros[master]:,}"))
    print()

    # Against the plan
    total = copies * cells_tile + cells_top
    plan_total = copies * arguments.plan_tile + arguments.plan_top
    print(f"plan: {arguments.plan_tile:,} a tile and {arguments.plan_top:,} at the top, {plan_total:,} in all")
    print(f"placed: {cells_tile:,} a tile and {cells_top:,} at the top, {total:,} in all "
          f"({total - plan_total:+,})")
    print(f"difference: {copies} tiles {copies * (cells_tile - arguments.plan_tile):+,}, "
          f"top {cells_top - arguments.plan_top:+,}, of which the top's hold buffers are {top['hold']:,}, "
          f"its repair and port buffers {top['repair']:,} and its clock tree {top['clock_tree']:,}")
    print(f"cell_breakdown: PASS, every one of {sum(tile.values()) + sum(tile_macros.values()):,} "
          f"and {sum(top.values()) + sum(top_macros.values()):,} components classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
