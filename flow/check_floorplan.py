#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level.

Usage: DESIGN=tile|cluster OUT_DIR=build/LEVEL check_floorplan.py PLACED.def
"""

import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from plan_file import read_plan  # noqa: E402
from tile_plan import STRAP_CLEARANCE, TRACK, top_m7_straps  # noqa: E402

# Utilization over the L, in points either side of the target: the outline
# snaps to the row and track grids (under a point), and the timing-driven
# placer sizes and buffers (one to three points).
UTILIZATION_BELOW = 2.0
UTILIZATION_ABOVE = 3.0

# Shapes may reach this far past the L: the rails of the row at the notch's
# edge are centred on it.
EDGE_TOLERANCE = 0.023

ROW_HEIGHT = 0.27
PIN_GAP = 4.0
CHANNEL_MAX = 12.0
CHAIN_BALANCE = 0.10
TILE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATERS = re.compile(r"^(BUF|HB|INV)")

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


class CheckError(Exception):
    pass


# DEF reading

def statements(path):
    """Yield (line, tokens) for each ';'-terminated statement of a DEF file."""
    tokens = []
    start = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for word in line.split():
                if start is None:
                    start = number
                if word.endswith(";") and word != ";":
                    tokens.append(word[:-1])
                    word = ";"
                if word == ";":
                    yield start, tokens
                    tokens = []
                    start = None
                else:
                    tokens.append(word)
                    # Section ends carry no semicolon
                    if len(tokens) == 2 and tokens[0] == "END" and start == number:
                        yield start, tokens
                        tokens = []
                        start = None
    if tokens:
        raise CheckError(f"{path}: statement from line {start} has no end")


def points(tokens, index):
    """Read '( x y )' groups from tokens[index]; return list and next index."""
    result = []
    while index < len(tokens) and tokens[index] == "(":
        if tokens[index + 3] != ")":
            raise CheckError(f"bad point {' '.join(tokens[index:index + 4])}")
        result.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    return result, index


def transform(rect, origin, orient, size):
    """Place a master-relative rectangle by a DEF origin and orientation."""
    x0, y0, x1, y1 = rect
    width, height = size
    name = ORIENTATIONS[orient]
    if name == "R0":
        box = (x0, y0, x1, y1)
    elif name == "MY":
        box = (width - x1, y0, width - x0, y1)
    elif name == "MX":
        box = (x0, height - y1, x1, height - y0)
    elif name == "R180":
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise CheckError(f"orientation {orient} is not handled")
    return (origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])


class Def:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.vias = {}
        self.shapes = []
        self.nets = {}
        section = None
        for line, tokens in statements(path):
            try:
                section = self.read(section, tokens)
            except (CheckError, IndexError, ValueError, KeyError) as error:
                raise CheckError(f"{path}:{line}: cannot parse '{' '.join(tokens[:12])}' ({error})")
        if section is not None:
            raise CheckError(f"{path}: section {section} is not closed")
        if self.units is None or self.die is None:
            raise CheckError(f"{path}: no UNITS or DIEAREA")

    def um(self, value):
        return int(value) / self.units

    def read(self, section, tokens):
        head = tokens[0]
        if head == "END":
            if tokens[1:] == ["DESIGN"]:
                return None
            if tokens[1:] != [section]:
                raise CheckError(f"END {tokens[1:]} inside {section}")
            return None
        if section is None:
            return self.read_header(tokens)
        if head != "-":
            raise CheckError(f"statement inside {section} does not start with '-'")
        getattr(self, "read_" + section.lower())(tokens)
        return section

    def read_header(self, tokens):
        head = tokens[0]
        if head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"):
            return None
        if head == "UNITS":
            if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                raise CheckError("units are not microns")
            self.units = int(tokens[3])
            return None
        if head == "DIEAREA":
            corners, _ = points(tokens, 1)
            xs = [self.um(x) for x, _ in corners]
            ys = [self.um(y) for _, y in corners]
            self.die = (min(xs), min(ys), max(xs), max(ys))
            return None
        if head == "ROW":
            x, y, count, step = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])
            if tokens[5] not in ORIENTATIONS or tokens[6] != "DO" or tokens[10] != "STEP":
                raise CheckError("row statement out of form")
            self.rows.append((self.um(x), self.um(y), self.um(x + count * step), self.um(y) + ROW_HEIGHT))
            return None
        if head in ("VIAS", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS",
                    "PROPERTYDEFINITIONS", "NONDEFAULTRULES"):
            return head
        raise CheckError(f"unknown statement {head}")

    def read_vias(self, tokens):
        name = tokens[1]
        rects = {}
        if "VIARULE" in tokens:
            cut = [int(v) for v in tokens[tokens.index("CUTSIZE") + 1:tokens.index("CUTSIZE") + 3]]
            layers = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            spacing = [int(v) for v in tokens[tokens.index("CUTSPACING") + 1:tokens.index("CUTSPACING") + 3]]
            enclosure = [int(v) for v in tokens[tokens.index("ENCLOSURE") + 1:tokens.index("ENCLOSURE") + 5]]
            rows, columns = 1, 1
            if "ROWCOL" in tokens:
                rows, columns = (int(v) for v in tokens[tokens.index("ROWCOL") + 1:tokens.index("ROWCOL") + 3])
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            rects[layers[0]] = (-width / 2 - enclosure[0], -height / 2 - enclosure[1],
                                width / 2 + enclosure[0], height / 2 + enclosure[1])
            rects[layers[2]] = (-width / 2 - enclosure[2], -height / 2 - enclosure[3],
                                width / 2 + enclosure[2], height / 2 + enclosure[3])
        else:
            index = 2
            while index < len(tokens):
                if tokens[index:index + 2] == ["+", "RECT"]:
                    layer = tokens[index + 2]
                    corners, index = points(tokens, index + 3)
                    x0, y0 = (int(v) for v in corners[0])
                    x1, y1 = (int(v) for v in corners[1])
                    old = rects.get(layer, (x0, y0, x1, y1))
                    rects[layer] = (min(old[0], x0), min(old[1], y0), max(old[2], x1), max(old[3], y1))
                else:
                    raise CheckError(f"via {name}: unexpected {tokens[index]}")
        self.vias[name] = rects

    def read_regions(self, tokens):
        return

    def read_groups(self, tokens):
        return

    def read_propertydefinitions(self, tokens):
        return

    def read_nondefaultrules(self, tokens):
        return

    def read_components(self, tokens):
        name, master = tokens[1], tokens[2]
        placement = None
        index = 3
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError(f"component {name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            if key in ("PLACED", "FIXED", "FIRM", "COVER"):
                corner, next_index = points(tokens, index + 2)
                placement = (self.um(corner[0][0]), self.um(corner[0][1]), tokens[next_index])
                index = next_index + 1
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT", "REGION"):
                index += 3
            elif key == "HALO":
                index += 6
            else:
                raise CheckError(f"component {name}: unknown option {key}")
        self.components[name] = (master, placement)

    def read_pins(self, tokens):
        name = tokens[1]
        pin = {"ports": [], "net": None}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError(f"pin {name}: unexpected {tokens[index]}")
            key = tokens[index + 1]
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = tokens[index + 2]
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                port = {"layers": [], "place": None}
                pin["ports"].append(port)
                index += 2
            elif key == "LAYER":
                if port is None:
                    port = {"layers": [], "place": None}
                    pin["ports"].append(port)
                layer = tokens[index + 2]
                corners, index = points(tokens, index + 3)
                port["layers"].append((layer, [(int(x), int(y)) for x, y in corners]))
            elif key in ("PLACED", "FIXED", "COVER"):
                corner, next_index = points(tokens, index + 2)
                port["place"] = (int(corner[0][0]), int(corner[0][1]), tokens[next_index])
                index = next_index + 1
            else:
                raise CheckError(f"pin {name}: unknown option {key}")
        shapes = []
        for item in pin["ports"]:
            if item["place"] is None:
                continue
            px, py, orient = item["place"]
            if orient != "N":
                raise CheckError(f"pin {name}: orientation {orient} is not handled")
            for layer, corners in item["layers"]:
                (x0, y0), (x1, y1) = corners
                shapes.append((layer, (self.um(px + x0), self.um(py + y0), self.um(px + x1), self.um(py + y1))))
        pin["shapes"] = shapes
        self.pins[name] = pin

    def read_blockages(self, tokens):
        kind = tokens[1]
        layer = None
        if kind == "LAYER":
            layer = tokens[2]
        elif kind != "PLACEMENT":
            raise CheckError(f"blockage of kind {kind}")
        index = tokens.index("RECT")
        corners, _ = points(tokens, index + 1)
        (x0, y0), (x1, y1) = corners
        self.blockages.append((layer, (self.um(x0), self.um(y0), self.um(x1), self.um(y1))))

    def read_wiring(self, tokens, special):
        name = tokens[1]
        index = 2
        connections = []
        while index < len(tokens) and tokens[index] == "(":
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        self.nets[name] = connections
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
                index += 2
                continue
            if word == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE"):
                index += 3
                continue
            if word == "+" and tokens[index + 1] == "SPECIAL":
                index += 2
                continue
            if word == "NEW":
                index += 1
                continue
            if re.match(r"^M\d$|^Pad$", word):
                index = self.read_path(tokens, index, special, name)
                continue
            raise CheckError(f"net {name}: unexpected {word}")

    def read_path(self, tokens, index, special, net):
        layer = tokens[index]
        index += 1
        width = None
        if special:
            width = int(tokens[index])
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "SHAPE":
                index += 3
        elif tokens[index] == "TAPER":
            index += 1
        last = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+"):
            if tokens[index] == "(":
                x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
                y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
                extension = 0
                if tokens[index + 3] != ")":
                    extension = int(tokens[index + 3])
                    index += 1
                if tokens[index + 3] != ")":
                    raise CheckError(f"net {net}: bad point")
                index += 4
                if last is not None:
                    half = (width if width is not None else 24) / 2
                    stretch = 0 if special else half
                    x0, x1 = sorted((last[0], x))
                    y0, y1 = sorted((last[1], y))
                    if x0 == x1:
                        box = (x0 - half, y0 - stretch, x1 + half, y1 + stretch)
                    else:
                        box = (x0 - stretch, y0 - half, x1 + stretch, y1 + half)
                    self.shapes.append((net, special, layer, tuple(self.um(v) for v in box)))
                last = (x, y)
            elif tokens[index] == "RECT":
                # A patch of the router, relative to the last point, on the path's layer
                if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise CheckError(f"net {net}: bad RECT")
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                box = (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                self.shapes.append((net, special, layer, tuple(self.um(v) for v in box)))
                index += 7
            elif tokens[index] == "VIRTUAL":
                corner, index = points(tokens, index + 1)
                last = (int(corner[0][0]), int(corner[0][1]))
            elif tokens[index] == "MASK":
                index += 2
            else:
                via = tokens[index]
                if via not in self.vias:
                    rects = {}
                else:
                    rects = self.vias[via]
                for via_layer, (x0, y0, x1, y1) in rects.items():
                    self.shapes.append((net, special, via_layer,
                                        (self.um(last[0] + x0), self.um(last[1] + y0),
                                         self.um(last[0] + x1), self.um(last[1] + y1))))
                if not rects:
                    self.shapes.append((net, special, via, (self.um(last[0]), self.um(last[1]),
                                                            self.um(last[0]), self.um(last[1]))))
                index += 1
        return index

    def read_specialnets(self, tokens):
        self.read_wiring(tokens, True)

    def read_nets(self, tokens):
        self.read_wiring(tokens, False)


# LEF sizes and classes

def lef_macros(paths):
    macros = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise CheckError(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return macros


# Geometry

def overlap(a, b, tolerance=0.0):
    return (min(a[2], b[2]) - max(a[0], b[0]) > tolerance and min(a[3], b[3]) - max(a[1], b[1]) > tolerance)


def inside(inner, outer, tolerance=1e-6):
    return (inner[0] >= outer[0] - tolerance and inner[1] >= outer[1] - tolerance
            and inner[2] <= outer[2] + tolerance and inner[3] <= outer[3] + tolerance)


def layer_number(layer):
    match = re.match(r"^[MV](\d+)$", layer)
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def cell_box(design, macros, name):
    master, placement = design.components[name]
    if placement is None:
        return None
    width, height, _ = macros[master]
    x, y, orient = placement
    if ORIENTATIONS[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def match_ports(design, patterns):
    regexes = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + r"(\[\d+\])?$") for p in patterns]
    return [name for name in design.pins if any(r.match(name) for r in regexes)]


def pin_edges(report, design, groups, die, layers, label):
    """groups: list of (edge, begin, end, patterns)."""
    x0, y0, x1, y1 = die
    wrong = []
    missing = []
    counted = 0
    for edge, begin, end, patterns in groups:
        ports = match_ports(design, patterns)
        if not ports:
            missing.append(" ".join(patterns))
        for port in ports:
            counted += 1
            shapes = design.pins[port]["shapes"]
            if not shapes:
                wrong.append(f"{port} unplaced")
                continue
            layer, (px0, py0, px1, py1) = shapes[0]
            on_edge = {"top": abs(py1 - y1) < 1e-3, "bottom": abs(py0 - y0) < 1e-3,
                       "left": abs(px0 - x0) < 1e-3, "right": abs(px1 - x1) < 1e-3}[edge]
            along = (px0 + px1) / 2 if edge in ("top", "bottom") else (py0 + py1) / 2
            wanted_layer = layers[edge]
            if not on_edge or not (begin - 1e-3 <= along <= end + 1e-3) or layer != wanted_layer:
                wrong.append(f"{port} ({layer} {px0:.3f},{py0:.3f})")
    report.check(f"{label} pin sides", not wrong and not missing,
                 f"{counted} pins on their edges" if not wrong and not missing
                 else f"misplaced {wrong[:6]}{' ...' if len(wrong) > 6 else ''} missing {missing}")


def outer_pins(report, design, plan):
    """Pins on the tile's outer edges: apart by the plan's tracks, and the
    M5 pins of the north and south edges clear of the tile's M5 straps and
    of the cluster's M7 straps."""
    x0, y0, x1, y1 = design.die
    tracks = int(plan["outer_pin_tracks"][0][0])
    top_straps = top_m7_straps(plan, x1 - x0)
    straps = [box for net, special, layer, box in design.shapes if special and layer == "M5"]
    edges = {"top": [], "bottom": [], "left": [], "right": []}
    for port, pin in design.pins.items():
        if pin.get("use") in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        layer, (px0, py0, px1, py1) = pin["shapes"][0]
        if abs(py1 - y1) < 1e-3:
            edges["top"].append((port, px0, px1, py0, py1))
        elif abs(py0 - y0) < 1e-3:
            edges["bottom"].append((port, px0, px1, py0, py1))
        elif abs(px0 - x0) < 1e-3:
            edges["left"].append((port, py0, py1, px0, px1))
        elif abs(px1 - x1) < 1e-3:
            edges["right"].append((port, py0, py1, px0, px1))
    close = []
    near = []
    for edge, pins in edges.items():
        pins.sort(key=lambda pin: pin[1] + pin[2])
        for left, right in zip(pins, pins[1:]):
            if (right[1] + right[2]) / 2 - (left[1] + left[2]) / 2 < tracks * TRACK - 1e-4:
                close.append(f"{left[0]}/{right[0]}")
        if edge not in ("top", "bottom"):
            continue
        for port, a0, a1, b0, b1 in pins:
            centre = (a0 + a1) / 2
            blocked = [(sx0, sx1) for sx0, sy0, sx1, sy1 in straps if sy0 < b1 and sy1 > b0]
            blocked += top_straps
            if any(sx0 - STRAP_CLEARANCE + 1e-4 < centre < sx1 + STRAP_CLEARANCE - 1e-4 for sx0, sx1 in blocked):
                near.append(f"{port} at {centre:.3f}")
    counted = sum(len(pins) for pins in edges.values())
    report.check("outer pin spacing", counted > 0 and not close,
                 f"{counted} outer pins at least {tracks} tracks apart" if counted and not close
                 else f"{len(close)} pairs closer than {tracks} tracks {close[:4]}, {counted} outer pins")
    report.check("outer pins clear of straps", counted > 0 and not near,
                 f"north and south pins {STRAP_CLEARANCE:.3f} um from strap edges" if counted and not near
                 else f"{len(near)} pins too near a tile M5 or a cluster M7 strap {near[:4]}")


def check_chains(report, design, chain_file, count):
    if not os.path.exists(chain_file):
        raise CheckError(f"missing chain file {chain_file}")
    chains = []
    first_stages = set()
    with open(chain_file) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 5:
                chains.append({"in": words[2], "out": words[3], "length": int(words[4]), "cells": []})
            elif words[0] == "first_stage" and len(words) == 2 and not chains:
                first_stages.add(words[1])
            elif len(words) == 2 and chains:
                chains[-1]["cells"].append(words[0])
            else:
                raise CheckError(f"{chain_file}:{number}: cannot parse '{line.strip()}'")
    lengths = [len(chain["cells"]) for chain in chains]
    report.check("scan chain count", len(chains) == count, f"{len(chains)} chains, {count} wanted")
    stated = all(len(chain["cells"]) == chain["length"] for chain in chains)
    balance = (max(lengths) - min(lengths)) / max(lengths) if lengths else 1.0
    report.check("scan chain balance", stated and balance <= CHAIN_BALANCE,
                 f"lengths {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0}"
                 f" ({100 * balance:.1f}% apart, at most {100 * CHAIN_BALANCE:.0f}%)")

    ends = [chain["cells"][-1] for chain in chains if chain["cells"] and chain["cells"][-1] in first_stages]
    report.check("scan chain ends", not ends,
                 f"no chain ends on one of {len(first_stages)} synchronizer first stages" if not ends else str(ends))

    # Every scan flop in exactly one chain, no plain flop left
    def plain(name):
        return name.replace("\\", "")
    scan_cells = {plain(name) for name, (master, _) in design.components.items() if master.startswith("SDF")}
    plain_flops = [name for name, (master, _) in design.components.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    listed = [cell for chain in chains for cell in chain["cells"]]
    report.check("scan chain membership",
                 set(listed) == scan_cells and len(listed) == len(set(listed)) and not plain_flops,
                 f"{len(listed)} chained of {len(scan_cells)} scan flops, {len(plain_flops)} flops without scan")

    # Stitching as listed: scan_in to the first SI, each QN to the next SI.
    # After the clock tree, repairs may put buffers or pairs of inverters into
    # a link; the link is followed back through them, and must keep its
    # polarity.
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(plain(inst), pin)] = net
    driven = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            master = design.components.get(inst, ("",))[0]
            if pin == "Y" and REPEATERS.match(master) and (plain(inst), "A") in pin_net:
                driven[net] = (pin_net[(plain(inst), "A")], master.startswith("INV"))

    def source(net):
        inverted = False
        seen = set()
        while net in driven and net not in seen:
            seen.add(net)
            net, inverting = driven[net]
            inverted ^= inverting
        return None if inverted else net

    broken = []
    for index, chain in enumerate(chains):
        previous = chain["in"]
        port_net = pin_net.get(("PIN", previous))
        for cell in chain["cells"]:
            net = source(pin_net.get((cell, "SI")))
            expected = port_net if previous == chain["in"] else pin_net.get((previous, "QN"))
            if net is None or net != expected:
                broken.append(f"chain {index} at {cell}")
                break
            previous = cell
    report.check("scan chain stitching", not broken, "every SI follows the chain" if not broken else str(broken[:4]))


def routing_layers(report, design, limits, label):
    routing = limits.get("routing", {})
    top_signal = layer_number(routing.get("top_layer", ""))
    top_supply = layer_number(routing.get("top_supply_layer", ""))
    if top_signal is None or top_supply is None:
        raise CheckError("the limits name no top_layer or top_supply_layer")
    bad = []
    for net, special, layer, box in design.shapes:
        number = layer_number(layer)
        if number is None:
            continue
        limit = top_supply if special else top_signal
        # A via layer Vn joins Mn and Mn+1.
        if layer.startswith("V"):
            number += 1
        if number > limit:
            bad.append(f"{net} on {layer}")
    for port, pin in design.pins.items():
        limit = top_supply if pin.get("use") in ("POWER", "GROUND") else top_signal
        for layer, box in pin["shapes"]:
            if layer_number(layer) is None or layer_number(layer) > limit:
                bad.append(f"pin {port} on {layer}")
    report.check(f"{label} routing layers", not bad,
                 f"signals to M{top_signal}, supplies to M{top_supply}" if not bad else str(bad[:6]))


# Levels

def check_tile(report, design, macros, out_dir, limits):
    plan = read_plan(os.path.join(out_dir, "tile.plan"))
    notch = tuple(float(v) for v in plan["notch"][0])
    arms = [tuple(float(v) for v in row[1:5]) for row in plan["arm"]]
    target = 100 * float(plan["utilization_target"][0][0])

    report.check("tile die", abs(design.die[2] - notch[2]) < 1e-3 and abs(design.die[3] - notch[3]) < 1e-3,
                 f"{design.die[2]:.3f} x {design.die[3]:.3f} um, notch {notch[2] - notch[0]:.3f} x "
                 f"{notch[3] - notch[1]:.3f} um at the north-east corner")

    # Utilization over the L
    area = 0.0
    for name, (master, placement) in design.components.items():
        if master not in macros:
            raise CheckError(f"component {name}: master {master} is in no LEF")
        if PHYSICAL_CELLS.match(master):
            continue
        width, height, _ = macros[master]
        area += width * height
    l_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in arms)
    utilization = 100 * area / l_area
    report.check("utilization over the L",
                 target - UTILIZATION_BELOW <= utilization <= target + UTILIZATION_ABOVE,
                 f"{utilization:.2f}% ({area:.1f} of {l_area:.1f} um2), target {target:.0f}% "
                 f"-{UTILIZATION_BELOW:.0f}/+{UTILIZATION_ABOVE:.0f}")

    # Notch: no rows, no cells, no wires
    rows = [row for row in design.rows if overlap(row, notch)]
    report.check("notch rows", not rows, f"{len(rows)} rows in the notch")
    cells = []
    unplaced = []
    for name in design.components:
        box = cell_box(design, macros, name)
        if box is None:
            unplaced.append(name)
        elif overlap(box, notch):
            cells.append(name)
    report.check("placed cells", not unplaced, f"{len(unplaced)} unplaced")
    report.check("notch cells", not cells, f"{len(cells)} cells in the notch {cells[:4]}")
    core = (notch[0] + EDGE_TOLERANCE, notch[1] + EDGE_TOLERANCE, notch[2], notch[3])
    wires = [f"{net} {layer}" for net, special, layer, box in design.shapes
             if overlap(box, notch, EDGE_TOLERANCE) or (box[0] == box[2] and inside(box, core))]
    pins = [port for port, pin in design.pins.items() for layer, box in pin["shapes"]
            if overlap(box, notch, EDGE_TOLERANCE)]
    report.check("notch wires", not wires and not pins,
                 f"{len(wires)} wires and {len(pins)} pins in the notch {(wires + pins)[:4]}")

    # Keep-outs over the notch
    covered = set()
    placement = False
    for layer, box in design.blockages:
        if layer is None and inside(notch, box):
            placement = True
        elif layer is not None and inside(notch, (box[0] - 0.1, box[1] - 0.1, box[2], box[3])):
            covered.add(layer)
    missing = [layer for layer in TILE_LAYERS if layer not in covered]
    report.check("notch keep-outs", placement and not missing,
                 "placement and M1 to M6 blockages" if placement and not missing
                 else f"placement {placement}, missing layers {missing}")

    # Pins: links and globals on their outer edges, SRAM ports on the notch's edges
    groups = []
    for row in plan["pins"]:
        groups.append((row[0], float(row[1]), float(row[2]), row[3:]))
    pin_edges(report, design, groups, design.die, {"top": "M5", "bottom": "M5", "left": "M4", "right": "M4"}, "tile")
    outer_pins(report, design, plan)
    west, south = notch[0], notch[1]
    wrong = []
    for port, pin in design.pins.items():
        if not re.match(r"^(coef|vec[0-2])_", port):
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if port.startswith("coef"):
            ok = layer == "M4" and abs(x1 - west) < 1e-3 and y0 >= south - 1e-3
        else:
            ok = layer == "M5" and abs(y1 - south) < 1e-3 and x0 >= west - 1e-3
        if not ok:
            wrong.append(port)
    report.check("SRAM port pins", not wrong,
                 "coefficient pins on the west arm's inner edge, vector pins on the south arm's"
                 if not wrong else f"{len(wrong)} off the notch's edges {wrong[:4]}")

    routing_layers(report, design, limits, "tile")
    check_chains(report, design, os.path.join(out_dir, "scan_chains.txt"), 16)


def check_cluster(report, design, macros, out_dir, tile_dir, limits):
    plan = read_plan(os.path.join(out_dir, "cluster.plan"))
    tile_plan = read_plan(os.path.join(tile_dir, "tile.plan"))
    notch = tuple(float(v) for v in tile_plan["notch"][0])
    arms = [tuple(float(v) for v in row[1:5]) for row in tile_plan["arm"]]
    slots = {row[0]: (row[1], row[2], float(row[3]), float(row[4])) for row in tile_plan["sram"]}
    tile_width, tile_height = (float(v) for v in plan["tile_size"][0])
    expected = {int(row[0]): (float(row[3]), float(row[4])) for row in plan["tile"]}

    # Tiles in R0 at their serpentine places
    tiles = {}
    wrong = []
    for name, (master, placement) in design.components.items():
        if master != "bcg_tile":
            continue
        match = re.search(r"(\d+)$", name)
        index = int(match.group(1)) if match else -1
        if placement is None or index not in expected:
            wrong.append(name)
            continue
        x, y, orient = placement
        tiles[index] = (x, y)
        if orient != "N" or abs(x - expected[index][0]) > 1e-3 or abs(y - expected[index][1]) > 1e-3:
            wrong.append(f"{name} at {x:.3f},{y:.3f} {orient}")
    report.check("tiles", len(tiles) == 8 and not wrong, f"{len(tiles)} tiles in R0 in the serpentine {wrong[:4]}")

    # Channels between tile columns and rows
    columns = sorted({x for x, _ in tiles.values()})
    rows = sorted({y for _, y in tiles.values()})
    widths = [b - a - tile_width for a, b in zip(columns, columns[1:])]
    heights = [b - a - tile_height for a, b in zip(rows, rows[1:])]
    report.check("channel widths", bool(widths) and all(0 < w <= CHANNEL_MAX for w in widths + heights),
                 f"vertical {', '.join(f'{w:.3f}' for w in widths)} um, central "
                 f"{', '.join(f'{h:.3f}' for h in heights)} um, at most {CHANNEL_MAX:.0f}")

    # Tile outlines: the L of each tile
    l_shapes = []
    notches = {}
    for index, (x, y) in tiles.items():
        for x0, y0, x1, y1 in arms:
            l_shapes.append((index, (x + x0, y + y0, x + x1, y + y1)))
        notches[index] = (x + notch[0], y + notch[1], x + notch[2], y + notch[3])

    # SRAMs in their notches, with the slot's orientation, clear of the L
    srams = []
    for name, (master, placement) in design.components.items():
        if master not in ("fakeram7_64x256", "fakeregfile_64x64"):
            continue
        box = cell_box(design, macros, name)
        srams.append((name, master, placement, box))
    report.check("SRAM count", len(srams) == 32, f"{len(srams)} SRAMs")
    wrong = []
    gaps = []
    for name, master, placement, box in srams:
        if box is None:
            wrong.append(f"{name} unplaced")
            continue
        home = [index for index, area in notches.items() if inside(box, area)]
        if len(home) != 1:
            wrong.append(f"{name} outside every notch")
            continue
        index = home[0]
        origin = (box[0] - tiles[index][0], box[1] - tiles[index][1])
        slot = [key for key, (slot_master, slot_orient, x, y) in slots.items()
                if slot_master == master and abs(x - origin[0]) < 1e-3 and abs(y - origin[1]) < 1e-3]
        orient = ORIENTATIONS[placement[2]]
        if len(slot) != 1 or slots[slot[0]][1] != orient:
            wrong.append(f"{name} at {origin[0]:.3f},{origin[1]:.3f} {orient} fits no slot")
            continue
        if any(overlap(box, shape) for _, shape in l_shapes):
            wrong.append(f"{name} overlaps a tile's L")
        # Gap at the pin edge: pins are on the left edge in R0, the right in MY.
        if orient == "R0":
            strip = (box[0] - PIN_GAP, box[1], box[0], box[3])
        else:
            strip = (box[2], box[1], box[2] + PIN_GAP, box[3])
        others = [shape for _, shape in l_shapes] + [other[3] for other in srams if other[0] != name and other[3]]
        blocked = [shape for shape in others if overlap(strip, shape, 1e-3)]
        if blocked:
            gaps.append(name)
    report.check("SRAM positions", not wrong, "every SRAM in its tile's notch, in its slot's orientation"
                 if not wrong else str(wrong[:4]))
    report.check("SRAM pin gaps", not gaps, f"{PIN_GAP:.0f} um free at every pin edge" if not gaps else str(gaps[:4]))

    # Keep-outs: no rows or cells in a tile's box or on an SRAM
    boxes = [(index, (x, y, x + tile_width, y + tile_height)) for index, (x, y) in tiles.items()]
    boxes += [(name, box) for name, _, _, box in srams if box]
    bad_rows = [row for row in design.rows if any(overlap(row, box) for _, box in boxes)]
    bad_cells = []
    unplaced = []
    for name, (master, placement) in design.components.items():
        if macros[master][2] == "BLOCK":
            continue
        box = cell_box(design, macros, name)
        if box is None:
            unplaced.append(name)
        elif any(overlap(box, other) for _, other in boxes):
            bad_cells.append(name)
    report.check("placed cells", not unplaced, f"{len(unplaced)} unplaced")
    report.check("tile keep-outs", not bad_rows and not bad_cells,
                 f"{len(bad_rows)} rows and {len(bad_cells)} cells on tiles or SRAMs {bad_cells[:4]}")

    groups = [(row[0], float(row[1]), float(row[2]), row[3:]) for row in plan["pins"]]
    pin_edges(report, design, groups, design.die, {"top": "M5", "bottom": "M5", "left": "M4", "right": "M4"},
              "cluster")
    routing_layers(report, design, limits, "cluster")
    mesh = [layer for net, special, layer, box in design.shapes if layer in ("M8", "M9") and not special]
    report.check("M8 and M9 supply only", not mesh, f"{len(mesh)} signal shapes on M8 or M9")
    check_chains(report, design, os.path.join(out_dir, "scan_chains.txt"), 8)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    def_path = sys.argv[1]
    level = os.environ.get("DESIGN")
    out_dir = os.environ.get("OUT_DIR")
    if level not in ("tile", "cluster") or not out_dir:
        sys.exit("check_floorplan: set DESIGN to tile or cluster, and OUT_DIR")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    tile_dir = os.path.join(os.path.dirname(os.path.abspath(out_dir)), "tile")

    report = Report()
    try:
        for path in (def_path, os.path.join(root, f"signoff/{level}.limits.toml")):
            if not os.path.exists(path):
                raise CheckError(f"missing input {path}")
        with open(os.path.join(root, f"signoff/{level}.limits.toml"), "rb") as handle:
            limits = tomllib.load(handle)
        lefs = [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
        lefs += [f"{platform}/lef/{name}.lef" for name in ("fakeram7_64x256", "fakeregfile_64x64")]
        if level == "cluster":
            lefs.append(os.environ.get("TILE_LEF") if os.path.exists(os.environ.get("TILE_LEF", ""))
                        else os.path.join(tile_dir, "tile.lef"))
        macros = lef_macros(lefs)
        design = Def(def_path)
        if level == "tile":
            check_tile(report, design, macros, out_dir, limits)
        else:
            check_cluster(report, design, macros, out_dir, tile_dir, limits)
    except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
        report.check("inputs", False, str(error))
    print(f"check_floorplan {level}: {report.passed} checks passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
