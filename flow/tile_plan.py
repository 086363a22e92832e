#!/usr/bin/env python3
"""Tile outline, notch, SRAM slots, regions and pin plan (see flow/README.rst)."""

import argparse
import math
import re
import sys

from cluster_plan import VERTICAL_CHANNEL
from plan_file import read_plan, write_plan

# Grids: x steps hold the 0.054 um site and the 0.048 um M5 tracks, y steps
# the 0.54 um rail pair and the 0.048 um M4 tracks.
X_GRID = 0.432
Y_GRID = 2.16
TRACK = 0.048

# Notch contents
ARM_GAP = 4.0
PIN_GAP = 4.0
SRAM_MARGIN = 0.48
NOTCH_EAST_MARGIN = 0.48

# Regions are closed to other cells, so each is sized at a little over the
# average density, and the rest of the L keeps room for the cells of no
# region, port buffers and the clock tree.
REGION_MARGIN = 0.02
PORT_STRIP = 3.0

# Vector memory pins (M5, 0.024 um wide) against the 0.12 um M5 straps: the
# kit's spacing to metal wider than 0.025 um is 0.072 um, so a pin's centre
# stays at least 0.072 + 0.012 um from a strap's edge.
PIN_WIDTH = 0.024
WIDE_SPACING = 0.072
STRAP_CLEARANCE = WIDE_SPACING + PIN_WIDTH / 2

# The cluster's M7 straps: twelve a tile pitch (tile and channel), one pair
# centred on each vertical channel. They repeat at the same place over every
# tile, and their via stacks down to the rails beside the tile's north and
# south edges close those stretches of the edges to the tile's M5 pins.
TOP_M7_WIDTH = 0.544
TOP_M7_SPACING = 0.5
TOP_M7_PER_TILE = 12
# Outer pins: three M4 or M5 tracks apart, so that the top's router has a
# free track beside each pin.
OUTER_PIN_TRACKS = 3


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def lef_macro(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1", text, re.S):
        rect = re.search(r"LAYER (\w+) ;\s+RECT ([-\d. ]+) ;", body)
        if "USE SIGNAL" in body and rect:
            x0, y0, x1, y1 = (float(v) for v in rect.group(2).split())
            pins[name] = (rect.group(1), (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def notch_slots(coef_size, vec_size):
    """SRAM slots relative to the notch's south-west corner."""
    coef_w, coef_h = coef_size
    vec_w, vec_h = vec_size
    coef_x = snap_up(ARM_GAP, TRACK)
    column1_x = snap_up(coef_x + coef_w + ARM_GAP, TRACK)
    column2_x = snap_up(column1_x + vec_w + PIN_GAP, TRACK)
    y0 = SRAM_MARGIN
    stacked_y = snap_up(y0 + vec_h + SRAM_MARGIN, TRACK)
    # vec2 sits one track above vec0, so that the pins facing each other
    # across the shared gap take alternate M4 tracks.
    slots = [
        ("coef", "fakeram7_64x256", "R0", coef_x, y0, coef_w, coef_h, "west"),
        ("vec0", "fakeregfile_64x64", "MY", column1_x, y0, vec_w, vec_h, "east"),
        ("vec1", "fakeregfile_64x64", "MY", column1_x, stacked_y, vec_w, vec_h, "east"),
        ("vec2", "fakeregfile_64x64", "R0", column2_x, y0 + TRACK, vec_w, vec_h, "west"),
    ]
    width = snap_up(column2_x + vec_w + NOTCH_EAST_MARGIN, X_GRID)
    height = snap_up(stacked_y + vec_h + SRAM_MARGIN, Y_GRID)
    return slots, width, height


def outline(cell_area, utilization, notch_width, notch_height):
    """Arms of equal depth: a*a + (nw + nh)*a = area of the L."""
    l_area = cell_area / utilization
    total = notch_width + notch_height
    arm = (-total + math.sqrt(total * total + 4 * l_area)) / 2
    choices = []
    for west in (math.floor(arm / X_GRID) * X_GRID, math.ceil(arm / X_GRID) * X_GRID):
        for south in (math.floor(arm / Y_GRID) * Y_GRID, math.ceil(arm / Y_GRID) * Y_GRID):
            area = (west + notch_width) * (south + notch_height) - notch_width * notch_height
            choices.append((abs(cell_area / area - utilization), west, south))
    return min(choices)[1:]


def make_plan(args):
    inputs = read_plan(args.units)
    cell_area = float(inputs["cell_area"][0][0])
    unit_area = {row[0]: float(row[1]) for row in inputs.get("unit", [])}
    coef = lef_macro(f"{args.platform}/lef/fakeram7_64x256.lef")
    vec = lef_macro(f"{args.platform}/lef/fakeregfile_64x64.lef")
    slots, notch_width, notch_height = notch_slots(coef[:2], vec[:2])
    west, south = outline(cell_area, args.utilization, notch_width, notch_height)
    width = west + notch_width
    height = south + notch_height
    l_area = width * height - notch_width * notch_height
    plan = []
    plan.append(("cell_area", f"{cell_area:.3f}"))
    plan.append(("utilization_target", f"{args.utilization:.3f}"))
    plan.append(("utilization", f"{cell_area / l_area:.4f}"))
    plan.append(("die", 0, 0, f"{width:.3f}", f"{height:.3f}"))
    plan.append(("notch", f"{west:.3f}", f"{south:.3f}", f"{width:.3f}", f"{height:.3f}"))
    plan.append(("arm", "west", 0, 0, f"{west:.3f}", f"{height:.3f}"))
    plan.append(("arm", "south", f"{west:.3f}", 0, f"{width:.3f}", f"{south:.3f}"))
    plan.append(("l_area", f"{l_area:.3f}"))
    # The cluster's M7 straps relative to the tile: pitch, centre of the
    # first strap of a pair (pdngen's offset is a strap's centre), width,
    # spacing. flow/pdn_cluster.tcl draws them from this row.
    channel = snap_up(VERTICAL_CHANNEL, X_GRID)
    pitch = (width + channel) / TOP_M7_PER_TILE
    pair = 2 * TOP_M7_WIDTH + TOP_M7_SPACING
    first = math.fmod(width + (channel - pair) / 2, pitch)
    plan.append(("top_m7", f"{pitch:.4f}", f"{first:.4f}", f"{TOP_M7_WIDTH:.3f}", f"{TOP_M7_SPACING:.3f}"))
    plan.append(("outer_pin_tracks", OUTER_PIN_TRACKS))
    for name, master, orient, x, y, w, h, edge in slots:
        plan.append(("sram", name, master, orient, f"{west + x:.3f}", f"{south + y:.3f}", f"{w:.3f}", f"{h:.3f}", edge))

    # Halo strips along their own edges, port strips along the notch
    density = args.utilization + REGION_MARGIN
    strip = {}
    for side, length in (("n", west), ("s", west), ("w", south), ("e", south)):
        area = unit_area.get(f"halo_{side}", 0.0)
        strip[side] = max(1.08, snap_up(area / density / length, 0.54))
    regions = []
    regions.append(("halo_n", 0, height - strip["n"], west - PORT_STRIP, height))
    regions.append(("halo_s", 0, 0, west, strip["s"]))
    regions.append(("halo_w", 0, strip["s"], strip["w"], south))
    regions.append(("halo_e", width - strip["e"], 0, width, south - PORT_STRIP))

    # One lane in each arm, each as a band along the port strip that feeds it
    # (coefficients on the west arm's inner edge, vectors on the south arm's).
    # The far side of each arm stays free for the other units and for the
    # wires between the inner corner and the outer edges.
    lane0_height = height - strip["n"] - south
    lane0_width = min(unit_area.get("lane0", 0.0) / density / lane0_height, west - PORT_STRIP - strip["w"])
    lane0 = (west - PORT_STRIP - lane0_width, south, west - PORT_STRIP, south + lane0_height)
    lane1_width = width - strip["e"] - west
    lane1_height = min(unit_area.get("lane1", 0.0) / density / lane1_width, south - PORT_STRIP - strip["s"])
    lane1 = (west, south - PORT_STRIP - lane1_height, west + lane1_width, south - PORT_STRIP)
    regions.append(("lane0",) + lane0)
    regions.append(("lane1",) + lane1)

    # Sequencer and reduction adder at the inner corner
    corner_area = unit_area.get("corner", 0.0) / density
    side = math.sqrt(corner_area)
    corner_x1 = west - PORT_STRIP
    corner_y1 = south - PORT_STRIP
    regions.append(("corner", max(strip["w"], corner_x1 - side), max(strip["s"], corner_y1 - side), corner_x1, corner_y1))
    for name, x0, y0, x1, y1 in regions:
        plan.append(("region", name, f"{x0:.3f}", f"{y0:.3f}", f"{x1:.3f}", f"{y1:.3f}"))

    # Edges for the pin placer. Neighbours' links meet across the channels
    # at the same coordinates, so north and south links share the west arm's
    # span, and east and west links the south arm's.
    plan.append(("pins", "top", 0, f"{west:.3f}", "halo_n_*", "col_in_*"))
    plan.append(("pins", "bottom", 0, f"{west:.3f}", "halo_s_*", "col_out_*"))
    plan.append(("pins", "left", 0, f"{south:.3f}", "halo_w_*", "row_in_*"))
    plan.append(("pins", "right", 0, f"{south:.3f}", "halo_e_*", "row_out_*"))
    plan.append(("pins", "bottom", f"{west:.3f}", f"{width:.3f}", "clk", "rst_n", "test_mode", "scan_en", "scan_in*",
                 "scan_out*", "scalar_*", "ctrl_*", "status_*", "load_*", "unload_*"))
    write_plan(args.out, plan)


# Tile port bits against the SRAM pins they face
def port_map(slot):
    if slot == "coef":
        pairs = [("coef_ce", "ce_in"), ("coef_we", "we_in")]
        pairs += [(f"coef_addr[{i}]", f"addr_in[{i}]") for i in range(6)]
        pairs += [(f"coef_wdata[{i}]", f"wd_in[{i}]") for i in range(256)]
        pairs += [(f"coef_rdata[{i}]", f"rd_out[{i}]") for i in range(256)]
        return pairs
    pairs = [(f"{slot}_ren", "ren_in"), (f"{slot}_wen", "wen_in")]
    pairs += [(f"{slot}_raddr[{i}]", f"raddr_in[{i}]") for i in range(6)]
    pairs += [(f"{slot}_waddr[{i}]", f"waddr_in[{i}]") for i in range(6)]
    for bus, pin in (("wdata", "wdata_in"), ("wmask", "wmask_in"), ("rdata", "rdata_out")):
        pairs += [(f"{slot}_{bus}[{i}]", f"{pin}[{i}]") for i in range(64)]
    return pairs


def free(position, blocked, clearance):
    # A track exactly at the clearance is legal, so rounding must not lose it.
    return all(position <= low - clearance + 1e-6 or position >= high + clearance - 1e-6 for low, high in blocked)


def make_pins(args):
    plan = read_plan(args.plan)
    west, south, width, height = (float(v) for v in plan["notch"][0])
    blocked = [(float(low), float(high)) for low, high in read_plan(args.straps).get("m5", [])]
    coef = lef_macro(f"{args.platform}/lef/fakeram7_64x256.lef")
    vec = lef_macro(f"{args.platform}/lef/fakeregfile_64x64.lef")
    pins = []

    # Coefficient memory: M4 pins on the west arm's inner edge, on the track of
    # the SRAM pin they face across the 4 um gap.
    for name, master, orient, x, y, w, h, edge in plan["sram"]:
        if name != "coef":
            continue
        for port, pin in port_map(name):
            layer, offset = coef[2][pin]
            pins.append((port, layer, west - args.depth / 2, float(y) + offset, args.depth, 0.024))

    # Vector memories: M5 pins on the south arm's inner edge, spread from the
    # gap between the columns, on tracks clear of the M5 straps.
    gap = [float(x) for name, master, orient, x, y, w, h, edge in plan["sram"] if name == "vec2"][0] - PIN_GAP / 2
    tracks = []
    position = snap_up(west + 0.5, TRACK) + 0.012
    while position < width - 0.5:
        if free(position, blocked, STRAP_CLEARANCE):
            tracks.append(position)
        position += TRACK
    tracks.sort(key=lambda t: abs(t - gap))
    wanted = sum(len(port_map(slot)) for slot in ("vec0", "vec1", "vec2"))
    if len(tracks) < wanted:
        sys.exit(f"tile_plan: {wanted} vector memory pins, {len(tracks)} free M5 tracks on the inner edge")
    tracks = sorted(tracks[:wanted])
    # Column one takes the western tracks, vec2 the eastern ones.
    order = []
    for slot in ("vec1", "vec0", "vec2"):
        y = [float(row[4]) for row in plan["sram"] if row[0] == slot][0]
        order += sorted(port_map(slot), key=lambda pair: -(y + vec[2][pair[1]][1]) if slot != "vec2" else y + vec[2][pair[1]][1])
    for (port, pin), x in zip(order, tracks):
        pins.append((port, "M5", x, south - args.depth / 2, PIN_WIDTH, args.depth))
    write_plan(args.out, [("pin", port, layer, f"{x:.3f}", f"{y:.3f}", f"{w:.3f}", f"{h:.3f}")
                          for port, layer, x, y, w, h in pins])


def top_m7_straps(plan, length):
    """The cluster's M7 straps over the tile, as (x0, x1) in the tile."""
    pitch, first, strap, spacing = (float(v) for v in plan["top_m7"][0])
    straps = []
    start = first - strap / 2 - pitch * math.ceil(first / pitch)
    while start < length:
        for x0 in (start, start + strap + spacing):
            if x0 + strap > 0 and x0 < length:
                straps.append((x0, x0 + strap))
        start += pitch
    return straps


def make_excludes(args):
    """Stretches of the north and south edges closed to the outer M5 pins:
    the tile's own M5 straps that reach the edge, and the cluster's M7
    straps, each widened by the wide-metal spacing and half a pin."""
    plan = read_plan(args.plan)
    width = float(plan["die"][0][2])
    rows = []
    for edge in ("top", "bottom"):
        spans = [(float(low), float(high)) for low, high in read_plan(args.straps).get(f"m5_{edge}", [])]
        spans += top_m7_straps(plan, width)
        for low, high in sorted(spans):
            begin = max(0.0, low - STRAP_CLEARANCE + 0.001)
            end = min(width, high + STRAP_CLEARANCE - 0.001)
            if end > begin:
                rows.append(("exclude", edge, f"{begin:.3f}", f"{end:.3f}"))
    write_plan(args.out, rows)


def spread_edge(wanted, legal, gap):
    """Least total movement of pins (wanted positions, in order) onto legal
    positions at least gap apart, keeping their order."""
    count, places = len(wanted), len(legal)
    if count == 0:
        return []
    infinity = float("inf")
    cost = [abs(position - wanted[0]) for position in legal]
    back = []
    for index in range(1, count):
        best = infinity
        best_at = -1
        reach = 0
        new_cost = [infinity] * places
        choice = [-1] * places
        for slot, position in enumerate(legal):
            while reach < places and legal[reach] <= position - gap + 1e-6:
                if cost[reach] < best:
                    best, best_at = cost[reach], reach
                reach += 1
            if best_at >= 0:
                new_cost[slot] = best + abs(position - wanted[index])
                choice[slot] = best_at
        back.append(choice)
        cost = new_cost
    slot = min(range(places), key=lambda s: cost[s])
    if cost[slot] == infinity:
        return None
    result = [slot]
    for choice in reversed(back):
        slot = choice[slot]
        result.append(slot)
    return [legal[s] for s in reversed(result)]


def make_spread(args):
    """Spread the outer pins of each edge stretch to the plan's distance."""
    plan = read_plan(args.plan)
    width, height = (float(v) for v in plan["die"][0][2:4])
    gap = int(plan["outer_pin_tracks"][0][0]) * TRACK
    closed = {}
    for edge, begin, end in read_plan(args.excludes).get("exclude", []):
        closed.setdefault(edge, []).append((float(begin), float(end)))
    stretches = [(row[0], float(row[1]), float(row[2])) for row in plan["pins"]]
    groups = {}
    for port, edge, layer, x0, y0, x1, y1 in read_plan(args.pins)["placed"]:
        x0, y0, x1, y1 = (float(v) for v in (x0, y0, x1, y1))
        along = (x0 + x1) / 2 if edge in ("top", "bottom") else (y0 + y1) / 2
        stretch = [s for s in stretches if s[0] == edge and s[1] - 1e-6 <= along <= s[2] + 1e-6]
        if not stretch:
            sys.exit(f"tile_plan: pin {port} at {along:.3f} on the {edge} edge lies in no stretch of the plan")
        groups.setdefault(stretch[0], []).append((along, port, layer, x0, y0, x1, y1))
    rows = []
    for (edge, begin, end), pins in sorted(groups.items()):
        pins.sort()
        length = width if edge in ("top", "bottom") else height
        # Tracks as the pin placer used them; die corners stay free as it
        # left them, the stretch's other ends by half the distance, so that
        # pins of neighbouring stretches keep it too.
        phase = pins[0][0] % TRACK
        low = max(begin + gap / 2, 1.0 if begin <= 1e-6 else 0.0)
        high = min(end - gap / 2, length - 1.0 if end >= length - 1e-6 else length)
        legal = []
        position = math.floor(low / TRACK) * TRACK + phase
        while position <= high:
            if position >= low and not any(a <= position <= b for a, b in closed.get(edge, [])):
                legal.append(position)
            position += TRACK
        places = spread_edge([pin[0] for pin in pins], legal, gap)
        if places is None:
            sys.exit(f"tile_plan: {len(pins)} pins do not fit {edge} {begin}-{end} at {gap:.3f} um")
        for (along, port, layer, x0, y0, x1, y1), place in zip(pins, places):
            w, h = x1 - x0, y1 - y0
            if edge in ("top", "bottom"):
                x, y = place, (y0 + y1) / 2
            else:
                x, y = (x0 + x1) / 2, place
            rows.append(("pin", port, layer, f"{x:.3f}", f"{y:.3f}", f"{w:.3f}", f"{h:.3f}"))
    write_plan(args.out, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["outline", "pins", "excludes", "spread"])
    parser.add_argument("--platform", required=True)
    parser.add_argument("--units")
    parser.add_argument("--plan")
    parser.add_argument("--straps")
    parser.add_argument("--pins")
    parser.add_argument("--excludes")
    parser.add_argument("--utilization", type=float, default=0.58)
    parser.add_argument("--depth", type=float, default=1.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.mode == "outline":
        make_plan(args)
    elif args.mode == "pins":
        make_pins(args)
    elif args.mode == "excludes":
        make_excludes(args)
    else:
        make_spread(args)


if __name__ == "__main__":
    main()
