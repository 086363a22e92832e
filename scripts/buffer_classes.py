#!/usr/bin/env python3
"""usage: buffer_classes.py [--lef LEF]... [--most N]... DEF [DEF...]

Accounts for every buffer that the layout flow put into a level, from its
DEF: each buffer by the repair or step that named it (rebuffer*, load_slew*,
hold*, input*/output*, max_length*/wire*, split*, and the planned scan
enable tree, scan_en_tree*) and by the net that it sits on.
A buffer's net is traced back through the other inserted buffers to its
source (a port, a block's output, or a cell of the level's own logic) and
forward to the pins that it serves (a block's input, a flip-flop's scan or
data input, an output port, other logic), and the pair names its group:
"scan_en", "test_mode", "port halo_in_data -> flop D", "tile out -> logic",
"logic -> tile in" and so on. Hold cells are counted again by their path
class. The directions of the blocks' pins come from their LEF files
(--lef), those of the ports from the DEF's PINS. With --most, fails if a
level holds more repair and hold buffers than N (give it once for each DEF,
in order).

Fails on a DEF that it cannot read whole, on a port without a direction, a
block without a LEF macro, an inserted buffer whose input or output is not
connected, a net with two drivers or none ahead of a buffer, and a loop of
inserted buffers.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import DefError, family, read_def  # noqa: E402

# Name prefixes of the cells that the repairs insert, and the class of each
CLASSES = [
    ("rebuffer", "rebuffering (rebuffer*)"),
    ("load_slew", "slew and load (load_slew*)"),
    ("hold", "hold (hold*)"),
    ("port", "port buffers (input*, output*)"),
    ("length", "wire length (max_length*, wire*)"),
    ("split", "fanout (split*)"),
    ("planned", "planned trees (scan_en_tree*)"),
]
PREFIX = re.compile(r"^(rebuffer|load_slew|hold|input|output|max_length|wire|split|scan_en_tree)\d")
CLASS_OF_PREFIX = {"rebuffer": "rebuffer", "load_slew": "load_slew", "hold": "hold", "input": "port",
                   "output": "port", "max_length": "length", "wire": "length", "split": "split",
                   "scan_en_tree": "planned"}
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_PINS = {"SI"}
CONSTANT_PORTS = {"scan_en", "test_mode"}
BUS_INDEX = re.compile(r"(\\?\[\d+\\?\])+$")


class AccountError(Exception):
    pass


def bare(name):
    return BUS_INDEX.sub("", name.lstrip("\\"))


def account(path, block_pins):
    design, components, nets = read_def(path)
    port_directions = read_port_directions(path)
    kit = {name for name, (master, _) in components.items() if re.search(r"_ASAP7_75t_\w+$", master)}
    inserted = {}
    for name, (master, _) in components.items():
        match = PREFIX.match(name.lstrip("\\"))
        if match and name in kit and BUFFER_CELL.match(family(master)):
            inserted[name] = CLASS_OF_PREFIX[match.group(1)]
        elif match and name in kit and not BUFFER_CELL.match(family(master)):
            raise AccountError(f"{name} is named as an inserted buffer but is a {master}")

    input_net = {}
    output_net = {}
    driver = {}
    loads = defaultdict(list)
    for net, pins, use in nets:
        for instance, pin in pins:
            if instance == "PIN":
                if pin not in port_directions:
                    raise AccountError(f"port {pin} has no direction in PINS")
                output = port_directions[pin] == "INPUT"
            elif instance in inserted:
                if pin == "A":
                    input_net[instance] = net
                elif pin == "Y":
                    output_net[instance] = net
                else:
                    raise AccountError(f"inserted buffer {instance} has a pin {pin}")
                continue
            else:
                output = is_output(components[instance][0], pin, block_pins)
            if output:
                if net in driver:
                    raise AccountError(f"net {net} has two drivers, {driver[net]} and {(instance, pin)}")
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    for instance in inserted:
        if instance not in input_net or instance not in output_net:
            raise AccountError(f"inserted buffer {instance} has no {'input' if instance not in input_net else 'output'} net")
    buffer_driving = {output_net[instance]: instance for instance in inserted}
    buffers_on = defaultdict(list)
    for instance in inserted:
        buffers_on[input_net[instance]].append(instance)

    def root(instance):
        seen = set()
        net = input_net[instance]
        while net in buffer_driving:
            upstream = buffer_driving[net]
            if upstream in seen:
                raise AccountError(f"inserted buffers form a loop through {upstream}")
            seen.add(upstream)
            net = input_net[upstream]
        if net not in driver:
            raise AccountError(f"net {net} ahead of {instance} has no driver")
        return net, driver[net]

    sink_memo = {}

    def sinks(net, depth=0):
        if net in sink_memo:
            return sink_memo[net]
        if depth > 10000:
            raise AccountError(f"inserted buffers form a loop at net {net}")
        found = Counter()
        for instance, pin in loads.get(net, ()):
            found[sink_kind(components, instance, pin)] += 1
        for instance in buffers_on.get(net, ()):
            found.update(sinks(output_net[instance], depth + 1))
        sink_memo[net] = found
        return found

    groups = Counter()
    group_loads = defaultdict(set)
    by_class = Counter()
    hold_paths = Counter()
    for instance, kind in inserted.items():
        net, (source, source_pin) = root(instance)
        served = sinks(output_net[instance])
        source_kind = source_label(components, source, source_pin, design)
        if source == "PIN" and bare(source_pin) in CONSTANT_PORTS:
            group = bare(source_pin)
            group_loads[group].add(net)
        else:
            group = f"{source_kind} -> {main_sink(served)}"
        groups[(group, kind)] += 1
        by_class[kind] += 1
        if kind == "hold":
            hold_paths[hold_class(source_kind, served)] += 1
    constant_loads = {}
    for group, roots in group_loads.items():
        constant_loads[group] = sum(sum(sinks(net).values()) for net in roots)
    return design, by_class, groups, hold_paths, constant_loads


KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def is_output(master, pin, block_pins):
    if re.search(r"_ASAP7_75t_\w+$", master):
        return pin in KIT_OUTPUTS
    if master not in block_pins:
        raise AccountError(f"block {master} has no macro in the LEF files given")
    direction = block_pins[master].get(pin.lstrip("\\").replace("\\", ""))
    if direction is None:
        raise AccountError(f"block {master} has no pin {pin} in its LEF")
    return direction == "OUTPUT"


def read_port_directions(path):
    directions = {}
    with open(path) as lines:
        inside = False
        text = []
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("PINS "):
                inside = True
                continue
            if not inside:
                if stripped.startswith(("NETS", "SPECIALNETS")):
                    break
                continue
            if stripped.startswith("END PINS"):
                return directions
            text.append(stripped)
            if stripped.endswith(";"):
                statement = " ".join(text)
                text = []
                name = re.match(r"-\s+(\S+)", statement)
                direction = re.search(r"\+ DIRECTION (\w+)", statement)
                if name is None or direction is None:
                    raise AccountError(f"unreadable pin in {path}: {statement[:100]}")
                directions[name.group(1)] = direction.group(1)
    raise AccountError(f"{path} has no whole PINS section")


def read_lef_pins(paths):
    blocks = {}
    for path in paths:
        if not os.path.isfile(path):
            raise AccountError(f"LEF {path} does not exist")
        macro = None
        pin = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    blocks[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    blocks[macro][pin.replace("\\", "")] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return blocks


def sink_kind(components, instance, pin):
    if instance == "PIN":
        return "output port"
    master = components[instance][0]
    cell = family(master)
    if not re.search(r"_ASAP7_75t_\w+$", master):
        return "SRAM in" if master.startswith("fake") else "tile in"
    if cell.startswith(("SDF", "DFF")):
        return "flop SI" if pin in SCAN_PINS else ("flop SE" if pin == "SE" else "flop D")
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def main_sink(served):
    for kind in ("tile in", "SRAM in", "output port", "flop SI", "flop SE", "clock gate", "flop D", "logic"):
        if served.get(kind):
            return kind
    return "nothing"


def port_family(name):
    """A port's name with its copies' numbers and sides starred: the
    cluster's eight halo_e1_rx_data, halo_n0_rx_data and so on are one
    family, halo_*_rx_data."""
    name = re.sub(r"^halo_[nsew]\d*_", "halo_*_", bare(name))
    return re.sub(r"^(row|col)\d+_", r"\1*_", name)


def source_label(components, source, pin, design):
    if source == "PIN":
        return f"port {port_family(pin)}"
    master = components[source][0]
    if not re.search(r"_ASAP7_75t_\w+$", master):
        return "SRAM out" if master.startswith("fake") else "tile out"
    cell = family(master)
    if cell.startswith(("SDF", "DFF")):
        return "flop"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def hold_class(source_kind, served):
    if served.get("SRAM in") or source_kind == "SRAM out":
        return "SRAM ports"
    if served.get("tile in") or source_kind == "tile out":
        return "links between the top and the tiles"
    if source_kind.startswith("port"):
        return "input ports (halo, chains, streams)"
    if served.get("output port"):
        return "output ports"
    if served.get("flop SI"):
        return "scan strings"
    return "register to register"


def print_level(path, design, by_class, groups, hold_paths, constant_loads):
    total = sum(by_class.values())
    print(f"{design} ({path}): {total:,} repair and hold buffers")
    width = max([len(label) for _, label in CLASSES] + [20])
    for key, label in CLASSES:
        print(f"  {label:<{width}}  {by_class[key]:>7,}")
    print()
    group_names = sorted({group for group, _ in groups}, key=lambda name: -sum(groups[(name, key)] for key, _ in CLASSES))
    keys = [key for key, _ in CLASSES if by_class[key]]
    gwidth = max([len(name) for name in group_names] + [5])
    print(f"  {'net group':<{gwidth}}  " + "  ".join(f"{key:>9}" for key in keys) + f"  {'all':>7}")
    for name in group_names:
        row = [groups[(name, key)] for key in keys]
        print(f"  {name:<{gwidth}}  " + "  ".join(f"{value:>9,}" for value in row) + f"  {sum(row):>7,}")
    print()
    for name, count in sorted(constant_loads.items()):
        buffers = sum(groups[(name, key)] for key, _ in CLASSES)
        ratio = f"{count / buffers:.1f} loads a buffer" if buffers else "no buffer"
        print(f"  {name}: {buffers:,} buffers, {count:,} loads, {ratio}")
    if hold_paths:
        print("  hold cells by path class:")
        for name, count in hold_paths.most_common():
            print(f"    {name:<40} {count:>7,}")
    print()


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("defs", nargs="+")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--most", action="append", type=int, default=[])
    arguments = parser.parse_args()
    if arguments.most and len(arguments.most) != len(arguments.defs):
        print("buffer_classes: FAIL, give --most once for each DEF or not at all")
        return 1
    failures = []
    try:
        block_pins = read_lef_pins(arguments.lef)
        for index, path in enumerate(arguments.defs):
            design, by_class, groups, hold_paths, constant_loads = account(path, block_pins)
            print_level(path, design, by_class, groups, hold_paths, constant_loads)
            total = sum(by_class.values())
            if arguments.most and total > arguments.most[index]:
                failures.append(f"{design} holds {total:,} repair and hold buffers, over {arguments.most[index]:,}")
    except (DefError, AccountError, OSError) as error:
        print(f"buffer_classes: FAIL, {error}")
        return 1
    if failures:
        print("buffer_classes: FAIL, " + "; ".join(failures))
        return 1
    print(f"buffer_classes: PASS, every inserted buffer of {len(arguments.defs)} DEF(s) traced to its source")
    return 0


if __name__ == "__main__":
    sys.exit(main())
