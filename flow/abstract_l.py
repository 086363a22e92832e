#!/usr/bin/env python3
"""Tile abstract: obstructions over the L only, and open pin strips at the notch.

The abstract writer obstructs the whole bounding box, notch included. Its
obstructions are clipped to the two arms here. Along the notch's two edges the
SRAM port pins stand on every free track of their layer; the strip that they
fill is opened on that layer, so that the top's global router sees room to
reach them, and the tile's straps in the strip stay obstructed.
"""

import argparse
import re
import sys

from plan_file import read_plan

# The writer leaves a layer open where the placed tile has no shapes yet,
# but the router will fill every tile layer: the L's interior is closed on
# each, and only the band along the outer edges keeps the writer's detail.
TILE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]

# The rails of the south arm's top row reach this far past its edge.
RAIL_LAYERS = {"M1", "M2"}
RAIL_OVERHANG = 0.023

# The pin strips open this far past their end pins: the obstruction beyond
# stands for wide metal, and the kit's spacing to it is 0.072 um. At 0.05 um
# the top's router left a marker at both ends of both strips of every tile.
STRIP_MARGIN = 0.072


def clip(rect, box):
    x0, y0, x1, y1 = max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3])
    if x1 - x0 > 1e-6 and y1 - y0 > 1e-6:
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--straps", required=True)
    parser.add_argument("--depth", type=float, default=1.2)
    parser.add_argument("--edge-detail", type=float, default=1.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = read_plan(args.plan)
    west, south, east, north = (float(value) for value in plan["notch"][0])
    straps = [(float(low), float(high)) for low, high in read_plan(args.straps).get("m5", [])]
    text = open(args.abstract).read()
    match = re.search(r"\n(\s*)OBS\n(.*?)\n\s*END\n", text, re.S)
    if not match:
        sys.exit(f"abstract_l: no OBS section in {args.abstract}")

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
            sys.exit(f"abstract_l: unexpected line in OBS: {line.strip()}")

    # Pin spans on the notch's edges
    west_pins = []
    south_pins = []
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        for pin_layer, coordinates in re.findall(r"LAYER (\w+) ;\s+RECT\s+([-\d. ]+) ;", body):
            x0, y0, x1, y1 = (float(value) for value in coordinates.split())
            if pin_layer == "M4" and abs(x1 - west) < 1e-3 and y0 >= south - 1e-3:
                west_pins.append((y0, y1))
            if pin_layer == "M5" and abs(y1 - south) < 1e-3 and x0 >= west - 1e-3:
                south_pins.append((x0, x1))
    if not west_pins or not south_pins:
        sys.exit("abstract_l: no SRAM port pins on the notch's edges")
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
        output.append(f"    LAYER {layer} ;")
        output.extend(f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in rects)

    result = text[: match.start(2)] + "\n".join(output) + text[match.end(2):]
    open(args.out, "w").write(result)


if __name__ == "__main__":
    main()
