#!/usr/bin/env python3
"""Tile abstract: obstructions over the L only, and open pin strips at the notch.

The abstract writer obstructs the whole bounding box, notch included. Its
obstructions are clipped to the two arms here. Along the notch's two edges the
SRAM port pins stand on every free track of their layer; the strip that they
fill is opened on that layer, so that the top's global router sees room to
reach them, and the tile's straps in the strip stay obstructed.

Given the routed DEF, each pin also takes in the tile's own wire and via pads
of its net that touch it in the edge band, and those shapes leave the
obstruction. Drawn as obstruction, they sat inside the end-of-line keep-out
of every top wire that ends on the pin.
"""

import argparse
import re
import sys

from plan_file import read_plan

# The writer leaves a layer open where the placed tile has no shapes yet,
# but the router will fill every tile layer: the L's interior is closed on
# each, and only the band along the outer edges keeps the writer's detail.
TILE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]

# Cut layers that the top's vias use (it routes on M2 to M7); the tile's own
# cuts on them near its edges go into the abstract.
CUT_LAYERS = ["V2", "V3", "V4", "V5", "V6"]

# The rails of the south arm's top row reach this far past its edge.
RAIL_LAYERS = {"M1", "M2"}
RAIL_OVERHANG = 0.023

# The pin strips open this far past their end pins: the obstruction beyond
# stands for wide metal, and the kit's spacing to it is 0.072 um. At 0.05 um
# the top's router left a marker at both ends of both strips of every tile.
STRIP_MARGIN = 0.072

EPSILON = 1e-6

# DEF orientations, as turns of a via about its origin
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def clip(rect, box):
    x0, y0, x1, y1 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    if x1 - x0 > EPSILON and y1 - y0 > EPSILON:
        return (x0, y0, x1, y1)
    return None


def subtract(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    if clip(rect, hole) is None:
        return [rect]
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    parts = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, max(y0, hy0), hx0, min(y1, hy1)),
             (hx1, max(y0, hy0), x1, min(y1, hy1))]
    return [part for part in (clip(p, rect) for p in parts) if part]


def subtract_all(rects, holes):
    for hole in holes:
        rects = [part for rect in rects for part in subtract(rect, hole)]
    return rects


def touch(a, b):
    """True where two rectangles overlap or share an edge of some length."""
    across = min(a[2], b[2]) - max(a[0], b[0])
    along = min(a[3], b[3]) - max(a[1], b[1])
    return across > -EPSILON and along > -EPSILON and (across > EPSILON or along > EPSILON)


def fail(message):
    sys.exit(f"abstract_l: {message}")


# Technology LEF: routing widths and via shapes
def read_tech(path, units):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        if re.search(r"\bTYPE\s+ROUTING\s*;", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if not width:
                fail(f"routing layer {name} has no WIDTH in {path}")
            widths[name] = round(float(width.group(1)) * units)
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if words[1] == "MASK":
                    words = words[2:]
                else:
                    words = words[1:]
                shapes.append((layer, tuple(round(float(word) * units) for word in words[:4])))
            elif words[:1] in (["POLYGON"], ["VIARULE"]):
                shapes = None
                break
        vias[name] = shapes
    return widths, vias


# Routed DEF: signal wiring of chosen nets on chosen layers
def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;\s*\n(.*?)^END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def tokens(statement):
    return re.findall(r"[()]|[^\s()]+", statement)


def generated_via(fields):
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"].split())
    bottom, cut, top = fields["LAYERS"].split()
    space_x, space_y = (int(value) for value in fields["CUTSPACING"].split())
    enclosure = [int(value) for value in fields["ENCLOSURE"].split()]
    rows, columns = (int(value) for value in fields.get("ROWCOL", "1 1").split())
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", "0 0").split())
    offset = [int(value) for value in fields.get("OFFSET", "0 0 0 0").split()]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = []
    for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                                         (top, enclosure[2], enclosure[3], offset[2], offset[3])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                               x + half_x + enclose_x, y + half_y + enclose_y)))
    for row in range(rows):
        for column in range(columns):
            x0 = origin_x - half_x + column * (cut_x + space_x)
            y0 = origin_y - half_y + row * (cut_y + space_y)
            shapes.append((cut, (x0, y0, x0 + cut_x, y0 + cut_y)))
    return shapes


def read_def_vias(section):
    vias = {}
    for statement in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, body = match.groups()
        if "POLYGON" in body:
            vias[name] = None
            continue
        if "VIARULE" in body:
            fields = {key: value.strip() for key, value in re.findall(r"\+\s*([A-Z]+)\s+([^+]*)", body)}
            vias[name] = generated_via(fields)
            continue
        rects = re.findall(r"\+\s*RECT\s+(\S+)\s+(?:\+\s*MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                           r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        vias[name] = [(layer, tuple(int(value) for value in corners)) for layer, *corners in rects]
    return vias


def place(rect, x, y, orientation="N"):
    turn = ORIENTATIONS[orientation]
    (ax, ay), (bx, by) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


class Wiring:
    def __init__(self, net, widths, rule_widths, vias, layers):
        self.net = net
        self.widths = widths
        self.rule_widths = rule_widths
        self.vias = vias
        self.layers = layers
        self.shapes = {}

    def add(self, layer, rect):
        if layer in self.layers:
            self.shapes.setdefault(layer, []).append(rect)

    def segment(self, layer, width, start, end):
        (x0, y0, extend0), (x1, y1, extend1) = start, end
        half = width / 2
        if y0 == y1 and x0 != x1:
            if x0 > x1:
                (x0, extend0), (x1, extend1) = (x1, extend1), (x0, extend0)
            self.add(layer, (x0 - extend0, y0 - half, x1 + extend1, y0 + half))
        elif x0 == x1 and y0 != y1:
            if y0 > y1:
                (y0, extend0), (y1, extend1) = (y1, extend1), (y0, extend0)
            self.add(layer, (x0 - half, y0 - extend0, x0 + half, y1 + extend1))
        else:
            fail(f"net {self.net} has a segment that is neither horizontal nor vertical on {layer}")

    def via(self, name, layer, x, y, orientation):
        shapes = self.vias.get(name, "unknown")
        if shapes == "unknown":
            fail(f"net {self.net} uses via {name}, which neither the DEF nor the technology LEF defines")
        if shapes is None:
            fail(f"via {name} of net {self.net} is not drawn with rectangles")
        metals = {shape_layer for shape_layer, _ in shapes if shape_layer in self.widths}
        for shape_layer, rect in shapes:
            self.add(shape_layer, place(rect, x, y, orientation))
        others = metals - {layer}
        return others.pop() if layer in metals and len(others) == 1 else layer

    def path(self, words, rule):
        layer = words.pop(0)
        if layer not in self.widths:
            fail(f"net {self.net} is routed on {layer}, which is no routing layer")
        if words[:1] == ["TAPER"]:
            words.pop(0)
            rule = None
        elif words[:1] == ["TAPERRULE"]:
            words.pop(0)
            rule = words.pop(0)
        if words[:1] == ["STYLE"]:
            fail(f"net {self.net} has a wire STYLE, which is not read")
        point = None
        while words:
            word = words.pop(0)
            width = self.rule_widths.get(rule, {}).get(layer, self.widths[layer])
            if word == "(":
                values = []
                while words[0] != ")":
                    values.append(words.pop(0))
                words.pop(0)
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extend = int(values[2]) if len(values) > 2 else width / 2
                if point is not None:
                    self.segment(layer, width, point, (x, y, extend))
                point = (x, y, extend)
            elif word == "RECT":
                offsets = [int(value) for value in words[1:5]]
                del words[:6]
                self.add(layer, place(offsets, point[0], point[1]))
            elif word == "VIRTUAL":
                x = point[0] if words[1] == "*" else int(words[1])
                y = point[1] if words[2] == "*" else int(words[2])
                del words[:4]
                point = (x, y, width / 2)
            elif word == "MASK":
                words.pop(0)
            else:
                orientation = "N"
                if words[:1] and words[0] in ORIENTATIONS:
                    orientation = words.pop(0)
                layer = self.via(word, layer, point[0], point[1], orientation)
                point = (point[0], point[1], self.widths[layer] / 2)


def read_def_text(path, tech_path):
    """The DEF's text, its units, the routing widths and every via it can use."""
    text = open(path).read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"no UNITS in {path}")
    units = int(units.group(1))
    widths, vias = read_tech(tech_path, units)
    vias.update(read_def_vias(def_section(text, "VIAS")))
    return text, units, widths, vias


def read_def_cuts(path, tech_path, cut_layers):
    """Every via cut of the routed DEF on the given layers, signal and supply, in microns.

    Signal nets are read wire by wire; in the supply nets only the placed vias
    carry cuts (a point followed by a via name).
    """
    text, units, widths, vias = read_def_text(path, tech_path)
    cuts = Wiring("(all)", widths, {}, vias, set(cut_layers))
    for statement in def_section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        cuts.net = match.group(1)
        for field in re.split(r"\s\+\s+", statement)[1:]:
            words = tokens(field)
            if words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                path_words = []
                for word in words[1:] + ["NEW"]:
                    if word == "NEW":
                        if path_words:
                            cuts.path(path_words, None)
                        path_words = []
                    else:
                        path_words.append(word)
    special = def_section(text, "SPECIALNETS")
    for statement in special.split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        cuts.net = match.group(1)
        if re.search(r"\bDO\s+\d+\s+BY\b", statement):
            fail(f"supply net {cuts.net} has a via array (DO ... BY), which is not read")
        for x, y, name in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+([A-Za-z_][\w]*)\b", statement):
            if name in ("NEW", "MASK"):
                continue
            cuts.via(name, None, int(x), int(y), "N")
    return [(layer, tuple(value / units for value in rect))
            for layer, rects in cuts.shapes.items() for rect in rects]


def read_routed_def(path, tech_path, pin_names, layers):
    """Net of each named pin, and that net's metal on the given layers in DEF units."""
    text, units, widths, vias = read_def_text(path, tech_path)

    rule_widths = {}
    for statement in def_section(text, "NONDEFAULTRULES").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            rule_widths[match.group(1)] = {layer: int(width) for layer, width in
                                           re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}

    net_of = {}
    for statement in def_section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if match and match.group(1) in pin_names:
            net_of[match.group(1)] = match.group(2)
    missing = sorted(set(pin_names) - set(net_of))
    if missing:
        fail(f"{len(missing)} pins of the abstract are not in {path}, {missing[0]} first")

    wanted = set(net_of.values())
    metal = {}
    for statement in def_section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1) not in wanted:
            continue
        net = match.group(1)
        fields = re.split(r"\s\+\s+", statement)
        rule = None
        routes = []
        for field in fields[1:]:
            words = tokens(field)
            if words[0] == "NONDEFAULTRULE":
                rule = words[1]
            elif words[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                routes.append(words[1:])
            elif words[0] not in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK"):
                fail(f"net {net} has a field {words[0]}, which is not read")
        if rule is not None and rule not in rule_widths:
            fail(f"net {net} names the rule {rule}, which the DEF does not define")
        wiring = Wiring(net, widths, rule_widths, vias, layers)
        for words in routes:
            path_words = []
            for word in words + ["NEW"]:
                if word == "NEW":
                    if path_words:
                        wiring.path(path_words, rule)
                    path_words = []
                else:
                    path_words.append(word)
        metal[net] = {layer: [tuple(value / units for value in rect) for rect in rects]
                      for layer, rects in wiring.shapes.items()}
    return net_of, metal


def read_pins(text):
    """Signal pins of the abstract: name, and (layer, rect) of each shape."""
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                fail(f"pin {name} has a {words[0]}, which is not read")
        pins[name] = shapes
    return pins


def pin_extensions(pins, net_of, metal, die, band):
    """The net's metal in the edge band that touches each pin, by pin and layer.

    A wire that runs on past the band is cut at the band's inner edge, where
    the closed interior takes over. The cut end then meets a straight edge of
    that closure, which the kit's corner-only keep-out does not flag.
    """
    inner = (die[0] + band, die[1] + band, die[2] - band, die[3] - band)
    extensions = {}
    for name, shapes in pins.items():
        for layer, rect in shapes:
            pieces = [part for shape in metal.get(net_of[name], {}).get(layer, [])
                      for part in subtract(shape, inner)]
            pieces = [part for part in (clip(piece, die) for piece in pieces) if part]
            reached = [rect]
            added = []
            grown = True
            while grown:
                grown = False
                for piece in pieces:
                    if piece not in added and any(touch(piece, other) for other in reached):
                        reached.append(piece)
                        added.append(piece)
                        grown = True
            if added:
                extensions.setdefault(name, {}).setdefault(layer, []).extend(added)
    return extensions


def write_pin_shapes(text, extensions):
    def extend(match):
        name, body = match.group(1), match.group(2)
        if name not in extensions:
            return match.group(0)
        lines = body.split("\n")
        end = next(index for index, line in enumerate(lines) if line.strip() == "END")
        last_layer = [line.split()[1] for line in lines[:end] if line.split()[:1] == ["LAYER"]][-1:]
        added = []
        for layer, rects in extensions[name].items():
            if [layer] != last_layer:
                added.append(f"      LAYER {layer} ;")
            last_layer = [layer]
            added.extend(f"        RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects)
        return f"\n  PIN {name}\n" + "\n".join(lines[:end] + added + lines[end:]) + f"\n  END {name}"

    return re.sub(r"\n  PIN (\S+)\n(.*?)\n  END \1", extend, text, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("--depth", type=float, default=1.2)
    parser.add_argument("--edge-detail", type=float, default=1.2)
    parser.add_argument("--def", dest="routed_def", help="the tile's routed DEF, for the pins' own wires")
    parser.add_argument("--tech-lef", help="technology LEF, with --def")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.routed_def and not args.tech_lef:
        parser.error("--def needs --tech-lef")

    plan = read_plan(args.plan)
    west, south, east, north = (float(value) for value in plan["notch"][0])
    straps = [(float(low), float(high)) for low, high in read_plan(args.straps).get("m5", [])]
    text = open(args.abstract).read()
    match = re.search(r"\n(\s*)OBS\n(.*?)\n\s*END\n", text, re.S)
    if not match:
        fail(f"no OBS section in {args.abstract}")

    layers = {}
    order = []
    layer = None
    for line in match.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer not in layers:
                layers[layer] = []
                order.append(layer)
        elif words[:1] == ["RECT"] and layer is not None and len(words) >= 6:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            fail(f"unexpected line in OBS: {line.strip()}")

    # Pin spans on the notch's edges
    pins = read_pins(text)
    west_pins = []
    south_pins = []
    for shapes in pins.values():
        for pin_layer, (x0, y0, x1, y1) in shapes:
            if pin_layer == "M4" and abs(x1 - west) < 1e-3 and y0 >= south - 1e-3:
                west_pins.append((y0, y1))
            if pin_layer == "M5" and abs(y1 - south) < 1e-3 and x0 >= west - 1e-3:
                south_pins.append((x0, x1))
    if not west_pins or not south_pins:
        fail("no SRAM port pins on the notch's edges")
    west_strip = (west - args.depth, min(y for y, _ in west_pins) - STRIP_MARGIN, west,
                  max(y for _, y in west_pins) + STRIP_MARGIN)
    south_strip = (min(x for x, _ in south_pins) - STRIP_MARGIN, south - args.depth,
                   max(x for _, x in south_pins) + STRIP_MARGIN, south)

    width, height = (float(value) for value in re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    band = args.edge_detail
    interior = [(band, band, west, height - band), (west, band, width - band, south)]
    for layer in TILE_LAYERS:
        if layer not in layers:
            layers[layer] = []
            order.append(layer)
        layers[layer].extend(interior)

    # Pins' own wires in the edge band
    extensions = {}
    if args.routed_def:
        pin_layers = {pin_layer for shapes in pins.values() for pin_layer, _ in shapes}
        net_of, metal = read_routed_def(args.routed_def, args.tech_lef, set(pins), pin_layers)
        extensions = pin_extensions(pins, net_of, metal, (0.0, 0.0, width, height), band)
    # The tile's own via cuts in the edge band and the pin strips, as cut
    # obstructions: the top's router then keeps the cut spacing to them where
    # it lands a via on a pin's own wire (ten V4 markers in REL1).
    if args.routed_def:
        keep = [(0.0, 0.0, width, height)]
        for cut_layer, rect in read_def_cuts(args.routed_def, args.tech_lef, CUT_LAYERS):
            outside = subtract_all([rect], interior)
            in_strip = any(clip(rect, strip) for strip in (west_strip, south_strip))
            if (outside or in_strip) and clip(rect, keep[0]):
                if cut_layer not in layers:
                    layers[cut_layer] = []
                    order.append(cut_layer)
                layers[cut_layer].append(rect)

    cuts = {}
    for name, shapes in pins.items():
        for pin_layer, rect in shapes:
            if name in extensions:
                cuts.setdefault(pin_layer, []).append(rect)
        for pin_layer, rects in extensions.get(name, {}).items():
            cuts.setdefault(pin_layer, []).extend(rects)

    big = 1e6
    output = []
    for layer in order:
        overhang = RAIL_OVERHANG if layer in RAIL_LAYERS else 0.0
        arms = [(-big, -big, west + overhang, big), (west, -big, big, south + overhang)]
        rects = []
        for rect in layers[layer]:
            for arm in arms:
                part = clip(rect, arm)
                if part:
                    rects.append(part)
        if layer == "M4":
            rects = [part for rect in rects for part in subtract(rect, west_strip)]
        if layer == "M5":
            rects = [part for rect in rects for part in subtract(rect, south_strip)]
            # The straps in the strip are obstructed as drawn: the top's router
            # keeps the spacing to wide metal from them itself. A margin beyond
            # that took the global router's last track from the pins beside a
            # strap where the top's M7 strap passes above (overflow 2 at
            # column 0 of the cluster).
            for low, high in straps:
                part = clip((low, south_strip[1], high, south), south_strip)
                if part:
                    rects.append(part)
        rects = [part for rect in rects for part in subtract_all([rect], [cut for cut in cuts.get(layer, [])
                                                                          if clip(cut, rect)])]
        output.append(f"    LAYER {layer} ;")
        output.extend(f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects)

    result = text[: match.start(2)] + "\n".join(output) + text[match.end(2):]
    result = write_pin_shapes(result, extensions)
    open(args.out, "w").write(result)


if __name__ == "__main__":
    main()
