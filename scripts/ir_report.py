#!/usr/bin/env python3
"""Static IR drop reports of both levels in both modes, from the sign-off runs."""

import argparse
import hashlib
import json
import math
import os
import re
import struct
import subprocess
import sys
import time
import tomllib
import zlib

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from plan_file import read_plan  # noqa: E402

LEVELS = ("tile", "cluster")
RAILS = ("VDD", "VSS")
DEFAULT_RUNS = {
    "func": ("build/signoff/tile", "build/signoff/cluster"),
    "shift": ("build/signoff/tile-shift", "build/signoff/cluster-shift"),
}
TOPS = {"tile": "bcg_tile", "cluster": "bcg_cluster"}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.(\d+))?) mV at (\S+) ")
POWER_TEXT = re.compile(r"^(\d+(?:\.\d+)?) mW on the run .*\bmode (\S+), corner ")
SUPPLY_TEXT = re.compile(r"^Supply voltage\s*:\s*(\S+) V", re.MULTILINE)
SUM_LINE = re.compile(r"^(\S+)\s+(pass|FAIL)\s+(VDD|VSS): \(")
SUM_VERDICT = re.compile(r"^ir_sum: (PASS|FAIL), ")


class ReportError(Exception):
    pass


class Inputs:
    """Every file that a report reads, for its first line."""

    def __init__(self):
        self.paths = []

    def use(self, path):
        if not os.path.isfile(path):
            raise ReportError(f"{relative(path)} does not exist")
        if path not in self.paths:
            self.paths.append(path)
        return path

    def line(self, paths=None):
        stamps = []
        for path in paths or self.paths:
            date = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
            stamps.append(f"{relative(path)} ({date})")
        return "inputs: " + ", ".join(stamps)


def relative(path):
    path = os.path.abspath(path)
    if path.startswith(ROOT + os.sep):
        return path[len(ROOT) + 1:]
    return path


# Sign-off tables

def read_table(path, header, text_columns):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split(",") != header:
        raise ReportError(f"{relative(path)}: the first line is not {','.join(header)}")
    rows = [line.split(",") for line in lines[1:] if line]
    if not rows:
        raise ReportError(f"{relative(path)} has no rows")
    for number, row in enumerate(rows, 2):
        if len(row) != len(header):
            raise ReportError(f"{relative(path)}:{number}: {len(row)} fields, not {len(header)}")
    columns = list(zip(*rows))
    table = {}
    for index, name in enumerate(header):
        if index in text_columns:
            table[name] = numpy.array(columns[index])
            continue
        try:
            table[name] = numpy.array(columns[index], dtype=float)
        except ValueError:
            for number, value in enumerate(columns[index], 2):
                try:
                    float(value)
                except ValueError:
                    raise ReportError(f"{relative(path)}:{number}: {name} is {value!r}, not a number")
            raise
    return table


def read_run(inputs, folder, level, mode):
    report_path = inputs.use(os.path.join(folder, "report.json"))
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise ReportError(f"{relative(report_path)} cannot be read: {error}")
    if report.get("top") != TOPS[level]:
        raise ReportError(f"{relative(report_path)} judged {report.get('top')!r}, not {TOPS[level]}")
    checks = report.get("checks") or {}
    ir = checks.get("ir")
    if not ir or ir.get("status") not in ("pass", "fail"):
        raise ReportError(f"{relative(report_path)}: no finished ir check")

    power = {item.get("name"): item.get("text", "") for item in checks.get("power", {}).get("items", [])}
    match = POWER_TEXT.match(power.get("total", ""))
    if not match:
        raise ReportError(f"{relative(report_path)}: cannot read the power total {power.get('total')!r}")
    if match.group(2) != mode:
        raise ReportError(f"{relative(report_path)} gives power in mode {match.group(2)}, not {mode}")
    run = {"name": report.get("name", "?"), "folder": folder, "power_mw": float(match.group(1)),
           "inputs": report.get("inputs") or {}, "rails": {}}

    log_path = inputs.use(os.path.join(folder, "ir", "VDD.log"))
    with open(log_path) as handle:
        supply = SUPPLY_TEXT.search(handle.read())
    if not supply:
        raise ReportError(f"{relative(log_path)} gives no supply voltage")
    run["volts"] = float(supply.group(1))

    items = {item.get("name"): item for item in ir.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise ReportError(f"{relative(report_path)}: the ir check has no drop/{rail}")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{relative(report_path)}: cannot read drop/{rail}: {item.get('text')!r}")
        voltage_path = inputs.use(os.path.join(folder, "ir", f"{rail}.voltage.csv"))
        table = read_table(voltage_path, VOLTAGE_HEADER, {0, 1, 2})
        volts = table["Voltage"]
        drop = run["volts"] - volts if rail == "VDD" else volts.copy()
        run["rails"][rail] = {
            "status": item.get("status"), "pct": float(match.group(1)), "limit_pct": float(match.group(2)),
            "mv": float(match.group(3)), "at": match.group(5), "digits": len(match.group(4) or ""),
            "names": table["Instance"], "x": table["X location"], "y": table["Y location"],
            "drop_mv": drop * 1000.0, "voltage_file": voltage_path,
        }

        # The voltage file must give the drop that sign-off reported
        worst = float(drop.max()) * 1000.0
        tolerance = 0.5 * 10.0 ** -run["rails"][rail]["digits"] + 1e-9
        if abs(worst - run["rails"][rail]["mv"]) > tolerance:
            raise ReportError(f"{relative(voltage_path)}: worst drop {worst:.4f} mV, but "
                              f"{relative(report_path)} reports {run['rails'][rail]['mv']} mV")
    return run


def check_layout(run, def_path):
    recorded = [value for key, value in run["inputs"].items() if key.endswith("/final.def")]
    if len(recorded) != 1:
        raise ReportError(f"{relative(run['folder'])}/report.json names no single final.def among its inputs")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    if digest.hexdigest() != recorded[0]:
        raise ReportError(f"{relative(def_path)} is not the layout that {relative(run['folder'])} judged: "
                          "run sign-off again, or report on the layout it saw")


# Layout

def read_components(path):
    """Master and origin (um) of each component of a DEF."""
    components = {}
    units = None
    inside = False
    pending = ""
    placed = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line.strip() + " "
            if not pending.rstrip().endswith(";"):
                continue
            match = placed.match(pending)
            if match and units:
                name = match.group(1).replace("\\", "")
                components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            elif pending.startswith("- ") and units:
                name = pending.split()[1].replace("\\", "")
                components[name] = (pending.split()[2], None, None)
            pending = ""
    if units is None or not components:
        raise ReportError(f"{relative(path)}: no UNITS or COMPONENTS section")
    return components


def plan_number(plan, key, path, count=None):
    rows = plan.get(key)
    if not rows:
        raise ReportError(f"{relative(path)} has no {key} line")
    try:
        values = [[float(word) for word in row[:count]] for row in rows]
    except ValueError:
        raise ReportError(f"{relative(path)}: cannot read the {key} line {rows[0]}")
    return values


def read_geometry(inputs, tile_dir, cluster_dir):
    tile_plan_path = inputs.use(os.path.join(tile_dir, "tile.plan"))
    cluster_plan_path = inputs.use(os.path.join(cluster_dir, "cluster.plan"))
    tile_plan = read_plan(tile_plan_path)
    cluster_plan = read_plan(cluster_plan_path)

    die = plan_number(tile_plan, "die", tile_plan_path)[0]
    notch = plan_number(tile_plan, "notch", tile_plan_path)[0]
    width, height = die[2] - die[0], die[3] - die[1]
    # L outline, counter-clockwise from the origin, with the notch at the north-east corner
    if abs(notch[2] - die[2]) > 1e-3 or abs(notch[3] - die[3]) > 1e-3:
        raise ReportError(f"{relative(tile_plan_path)}: the notch is not at the north-east corner")
    outline = [(0, 0), (width, 0), (width, notch[1]), (notch[0], notch[1]), (notch[0], height), (0, height)]
    tile_srams = []
    for row in tile_plan.get("sram", []):
        try:
            tile_srams.append(tuple(float(word) for word in row[3:7]))
        except (ValueError, IndexError):
            raise ReportError(f"{relative(tile_plan_path)}: cannot read the sram line {row}")

    cluster_die = plan_number(cluster_plan, "die", cluster_plan_path)[0]
    tiles = []
    for row in cluster_plan.get("tile", []):
        try:
            tiles.append((int(row[0]), float(row[3]), float(row[4])))
        except (ValueError, IndexError):
            raise ReportError(f"{relative(cluster_plan_path)}: cannot read the tile line {row}")
    srams = []
    for row in cluster_plan.get("sram", []):
        try:
            srams.append(tuple(float(word) for word in row[4:8]))
        except (ValueError, IndexError):
            raise ReportError(f"{relative(cluster_plan_path)}: cannot read the sram line {row}")
    bumps = []
    for row in cluster_plan.get("bump", []):
        if len(row) != 3 or row[2] not in RAILS:
            raise ReportError(f"{relative(cluster_plan_path)}: cannot read the bump line {row}")
        bumps.append((float(row[0]), float(row[1]), row[2]))
    if not tiles or not srams or not bumps:
        raise ReportError(f"{relative(cluster_plan_path)} lacks tile, sram or bump lines")
    return {"tile_die": (0.0, 0.0, width, height), "tile_outline": outline, "tile_srams": tile_srams,
            "cluster_die": tuple(cluster_die), "tiles": tiles, "srams": srams, "bumps": bumps}


def check_plan(geometry, components, cluster_dir):
    """The plan must place the tiles where the final layout has them."""
    for index, x, y in geometry["tiles"]:
        master, placed_x, placed_y = components.get(f"u_tile{index}", (None, None, None))
        if master is None or placed_x is None or abs(placed_x - x) > 1e-3 or abs(placed_y - y) > 1e-3:
            raise ReportError(f"{relative(cluster_dir)}/cluster.plan puts tile {index} at ({x}, {y}), "
                              f"the final layout at ({placed_x}, {placed_y})")


# Feed points and bumps

def read_sources(inputs, path, bumps):
    with open(inputs.use(path), "rb") as handle:
        try:
            sources = tomllib.load(handle)["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise ReportError(f"{relative(path)}: no power.sources ({error})")
    feeds = {}
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise ReportError(f"{relative(path)} has no feed points for {rail}")
        own = [(x, y) for x, y, net in bumps if net == rail]
        feeds[rail] = []
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                raise ReportError(f"{relative(path)}: cannot read the {rail} feed point {point}")
            layer, x, y = point
            distances = [math.hypot(x - bump_x, y - bump_y) for bump_x, bump_y in own]
            nearest = min(range(len(own)), key=distances.__getitem__)
            if distances[nearest] > 10.0:
                raise ReportError(f"{relative(path)}: the {rail} feed point ({x}, {y}) has no {rail} bump within 10 um")
            feeds[rail].append((layer, float(x), float(y), nearest))
        fed = {feed[3] for feed in feeds[rail]}
        if len(fed) != len(own):
            raise ReportError(f"{relative(path)}: {len(own) - len(fed)} {rail} bumps have no feed point")
    return feeds


def bump_currents(inputs, folder, rail, feeds, pad):
    """Current that each feed point sends into the grid.

    Sign-off holds every grid node on a feed point's square at the supply's
    voltage, so no current runs between two such nodes, and every piece of
    the grid with one end on the square and the other off it carries current
    away from it (VDD) or into it (VSS): the table's unsigned currents of
    those pieces add up to the feed point's current. A square that is not
    the solver's shows as current between nodes on it, which fails."""
    path = inputs.use(os.path.join(folder, "ir", f"{rail}.current.csv"))
    return feed_currents(path, feeds, pad), path


def feed_currents(path, feeds, pad):
    table = read_table(path, CURRENT_HEADER, {0, 3})
    current = table["Current"]
    owner = []
    for end in ("Node0", "Node1"):
        layer = table[f"{end} Layer"]
        x = table[f"{end} X location"]
        y = table[f"{end} Y location"]
        found = numpy.full(len(current), -1)
        for index, (feed_layer, feed_x, feed_y, _) in enumerate(feeds):
            on = (layer == feed_layer) & (numpy.abs(x - feed_x) <= pad + 1e-6) & (numpy.abs(y - feed_y) <= pad + 1e-6)
            found[on] = index
        owner.append(found)
    leaving = (owner[0] >= 0) != (owner[1] >= 0)
    if not leaving.any():
        raise ReportError(f"{relative(path)}: no wire piece leaves any feed point")
    inside = (owner[0] >= 0) & (owner[1] >= 0)
    fed = float(current[leaving].sum())
    if float(current[inside].sum()) > 1e-3 * fed:
        raise ReportError(f"{relative(path)}: {current[inside].sum() * 1000:.3f} mA runs between nodes on the feed "
                          f"points' squares of half width {pad} um, so they are not the squares that the solver "
                          "held at the supply")
    feed_of = numpy.where(owner[0] >= 0, owner[0], owner[1])[leaving]
    per_feed = numpy.bincount(feed_of, weights=current[leaving], minlength=len(feeds))
    per_bump = {}
    for (_, _, _, bump), amps in zip(feeds, per_feed):
        per_bump[bump] = per_bump.get(bump, 0.0) + float(amps)
    return per_bump


# Pictures

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000", "m": "00000 00000 11010 10101 10101 10001 10001",
    "A": "01110 10001 10001 11111 10001 10001 10001", "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100", "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100", "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100", "X": "10001 10001 01010 00100 01010 10001 10001",
}
RAMP = [(0.0, (20, 30, 140)), (0.25, (30, 140, 230)), (0.5, (60, 200, 120)),
        (0.75, (250, 210, 40)), (1.0, (220, 30, 30))]
EMPTY = (90, 90, 90)
INK = (255, 255, 255)
PAPER = (24, 24, 24)


def text(image, left, top, words, scale=2, colour=INK):
    for character in words:
        rows = FONT[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[top + row * scale:top + (row + 1) * scale,
                          left + column * scale:left + (column + 1) * scale] = colour
        left += 6 * scale
    return left


def colours(values):
    stops = numpy.array([stop for stop, _ in RAMP])
    table = numpy.array([colour for _, colour in RAMP], dtype=float)
    values = numpy.clip(values, 0.0, 1.0)
    return numpy.stack([numpy.interp(values, stops, table[:, channel]) for channel in range(3)], axis=-1)


def line(image, first, second, colour):
    (x0, y0), (x1, y1) = first, second
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    for step in range(steps + 1):
        x = round(x0 + (x1 - x0) * step / steps)
        y = round(y0 + (y1 - y0) * step / steps)
        if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
            image[y, x] = colour


def nice_step(span):
    raw = span / 5.0
    power = 10.0 ** math.floor(math.log10(raw))
    for factor in (1.0, 2.0, 2.5, 5.0, 10.0):
        if raw <= factor * power:
            return factor * power
    return 10.0 * power


def label(value, step):
    decimals = 0
    while abs(step * 10 ** decimals - round(step * 10 ** decimals)) > 1e-6:
        decimals += 1
    return f"{value:.{decimals}f}"


def drop_map(rail_data, box, pitch, scale_mv, title, outlines, marks, fill):
    x0, y0, x1, y1 = box
    columns = int(math.ceil((x1 - x0) / pitch))
    rows = int(math.ceil((y1 - y0) / pitch))
    grid = numpy.full((rows, columns), -1.0)
    column = numpy.clip(((rail_data["x"] - x0) / pitch).astype(int), 0, columns - 1)
    row = numpy.clip(((y1 - rail_data["y"]) / pitch).astype(int), 0, rows - 1)
    numpy.maximum.at(grid, (row, column), rail_data["drop_mv"])

    # Rails are sparser than the pixels in places, so empty pixels take their neighbours' worst
    for _ in range(fill):
        empty = grid < 0
        if not empty.any():
            break
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        neighbours = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                                for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(empty, neighbours, grid)

    margin = 10
    title_height = 7 * 2 + 10
    bar_width = 16
    label_width = 6 * 2 * 6
    width = margin + columns + margin + bar_width + 6 + label_width + margin
    height = title_height + rows + margin + 2 * 7 + margin
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = PAPER
    text(image, margin, margin // 2 + 2, title)

    top = title_height
    painted = colours(grid / scale_mv)
    painted[grid < 0] = EMPTY
    image[top:top + rows, margin:margin + columns] = painted.astype(numpy.uint8)

    def to_pixel(x, y):
        return (margin + (x - x0) / pitch, top + (y1 - y) / pitch)

    for polygon in outlines:
        for first, second in zip(polygon, polygon[1:] + polygon[:1]):
            line(image, to_pixel(*first), to_pixel(*second), INK)
    for x, y in marks:
        centre_x, centre_y = to_pixel(x, y)
        corners = [(centre_x - 3, centre_y - 3), (centre_x + 3, centre_y - 3),
                   (centre_x + 3, centre_y + 3), (centre_x - 3, centre_y + 3)]
        for first, second in zip(corners, corners[1:] + corners[:1]):
            line(image, first, second, INK)

    # Colour scale in mV
    bar_left = margin + columns + margin
    levels = numpy.linspace(1.0, 0.0, rows)[:, None].repeat(bar_width, axis=1)
    image[top:top + rows, bar_left:bar_left + bar_width] = colours(levels).astype(numpy.uint8)
    step = nice_step(scale_mv)
    value = 0.0
    while value <= scale_mv + 1e-9:
        y = top + round((1.0 - value / scale_mv) * (rows - 1))
        line(image, (bar_left - 3, y), (bar_left - 1, y), INK)
        text(image, bar_left + bar_width + 6, min(max(y - 3, top), top + rows - 7), label(value, step), scale=1)
        value += step
    text(image, bar_left, top + rows + margin // 2, "mV", scale=2)
    return image


def write_png(path, image, description):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Source\x00" + description.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


# Summed drop of both levels

def summed_drop(inputs, runs, scale):
    command = [sys.executable, os.path.join(ROOT, "scripts", "ir_sum.py"), "--scale", f"{scale:g}"]
    for mode, levels in runs.items():
        command += ["--pair", f"{mode}={levels['tile']['folder']}/report.json,{levels['cluster']['folder']}/report.json"]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    verdict = [line for line in lines if SUM_VERDICT.match(line)]
    rows = [line for line in lines if SUM_LINE.match(line)]
    other = [line for line in lines if line not in verdict and line not in rows]
    if result.returncode not in (0, 1) or len(verdict) != 1 or other or not rows:
        raise ReportError(f"scripts/ir_sum.py ended with {result.returncode} and printed "
                          f"{(other or lines or [result.stderr.strip()])[:3]}")
    return rows, verdict[0]


# Reports

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def worst_instances(rail_data, components, count):
    order = numpy.argsort(-rail_data["drop_mv"], kind="stable")
    rows = []
    seen = set()
    for index in order:
        name = rail_data["names"][index].replace("\\", "")
        if name in seen:
            continue
        master = components.get(name, ("?",))[0]
        if PHYSICAL_ONLY.match(name) or PHYSICAL_ONLY.match(master):
            continue
        seen.add(name)
        rows.append((len(rows) + 1, name, master, f"{rail_data['x'][index]:.3f}", f"{rail_data['y'][index]:.3f}",
                     f"{rail_data['drop_mv'][index]:.3f}"))
        if len(rows) == count:
            break
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", default=[], metavar="MODE=TILE_RUN,CLUSTER_RUN",
                        help="sign-off folders of one mode (default: func and shift as built)")
    parser.add_argument("--tile-dir", default="build/tile", help="the tile's layout folder")
    parser.add_argument("--cluster-dir", default="build/cluster", help="the cluster's layout folder")
    parser.add_argument("--sources", default="signoff/cluster-sources.toml")
    parser.add_argument("--out", default="build/reports")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--pad", type=float, default=1.0,
                        help="half width (um) of the square over which sign-off feeds each point: its IR "
                             "run draws each feed point as a pin square of 2 um (REL1's ir/VDD.tcl)")
    arguments = parser.parse_args()

    folders = {}
    for text_value in arguments.run:
        mode, _, paths = text_value.partition("=")
        tile, _, cluster = paths.partition(",")
        if not mode or not tile or not cluster:
            parser.error(f"cannot read --run {text_value!r}")
        folders[mode] = {"tile": tile, "cluster": cluster}
    if not folders:
        folders = {mode: dict(zip(LEVELS, paths)) for mode, paths in DEFAULT_RUNS.items()}

    try:
        write_reports(arguments, folders)
    except ReportError as error:
        print(f"ir_report: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


def write_reports(arguments, folders):
    inputs = Inputs()
    layout = {"tile": arguments.tile_dir, "cluster": arguments.cluster_dir}
    def_paths = {level: inputs.use(os.path.join(layout[level], "final.def")) for level in LEVELS}
    geometry = read_geometry(inputs, arguments.tile_dir, arguments.cluster_dir)
    components = {level: read_components(def_paths[level]) for level in LEVELS}
    check_plan(geometry, components["cluster"], arguments.cluster_dir)
    feeds = read_sources(inputs, arguments.sources, geometry["bumps"])
    common = list(inputs.paths)

    runs = {}
    mode_inputs = {}
    for mode, levels in folders.items():
        before = len(inputs.paths)
        runs[mode] = {}
        for level in LEVELS:
            run = read_run(inputs, levels[level], level, mode)
            check_layout(run, def_paths[level])
            runs[mode][level] = run
        for rail in RAILS:
            per_bump, path = bump_currents(inputs, levels["cluster"], rail, feeds[rail], arguments.pad)
            run = runs[mode]["cluster"]
            expected = run["power_mw"] / 1000.0 / run["volts"]
            total = sum(per_bump.values())
            if abs(total - expected) > 0.02 * expected:
                raise ReportError(f"{relative(path)}: the feed points carry {total * 1000:.2f} mA, but "
                                  f"{run['power_mw']} mW at {run['volts']} V draws {expected * 1000:.2f} mA")
            run["rails"][rail]["bumps"] = per_bump
        mode_inputs[mode] = common + inputs.paths[before:]

    sum_rows, sum_verdict = summed_drop(inputs, runs, arguments.scale)
    inputs.use(os.path.join(ROOT, "scripts", "ir_sum.py"))

    os.makedirs(arguments.out, exist_ok=True)
    pictures = []

    # Drop maps, one colour scale for both modes of a level and rail
    cluster_outlines = []
    for _, tile_x, tile_y in geometry["tiles"]:
        cluster_outlines.append([(tile_x + x, tile_y + y) for x, y in geometry["tile_outline"]])
    for x, y, sram_width, sram_height in geometry["srams"]:
        cluster_outlines.append([(x, y), (x + sram_width, y), (x + sram_width, y + sram_height), (x, y + sram_height)])
    tile_outlines = [list(geometry["tile_outline"])]
    for x, y, sram_width, sram_height in geometry["tile_srams"]:
        tile_outlines.append([(x, y), (x + sram_width, y), (x + sram_width, y + sram_height), (x, y + sram_height)])
    for level in LEVELS:
        for rail in RAILS:
            scale_mv = max(float(runs[mode][level]["rails"][rail]["drop_mv"].max()) for mode in runs)
            scale_mv = max(scale_mv, 1e-3)
            for mode in runs:
                run = runs[mode][level]
                rail_data = run["rails"][rail]
                if level == "cluster":
                    box, pitch, outlines, fill = geometry["cluster_die"], 1.0, cluster_outlines, 1
                    marks = [(x, y) for x, y, net in geometry["bumps"] if net == rail]
                else:
                    box, pitch, outlines, fill = geometry["tile_die"], 0.25, tile_outlines, 2
                    marks = []
                title = f"{level} {rail} {mode}".upper()
                image = drop_map(rail_data, box, pitch, scale_mv, title, outlines, marks, fill)
                path = os.path.join(arguments.out, f"ir_{mode}_{level}_{rail}.png")
                sources = [rail_data["voltage_file"], os.path.join(run["folder"], "report.json")]
                sources += [os.path.join(layout[level], f"{level}.plan")]
                if level == "cluster":
                    sources.append(arguments.sources)
                write_png(path, image, inputs.line(sources))
                pictures.append((mode, level, rail, path, scale_mv))

    # Detail of each mode
    for mode in runs:
        lines = [inputs.line(mode_inputs[mode]), ""]
        lines.append(f"Static IR drop in {mode} mode")
        lines.append("=" * len(lines[-1]))
        for level in LEVELS:
            run = runs[mode][level]
            for rail in RAILS:
                rail_data = run["rails"][rail]
                lines += ["", f"{level} {rail}: {rail_data['mv']} mV, {rail_data['pct']}% of "
                              f"{run['volts']:g} V (the level's share of the limit is {rail_data['limit_pct']}%), "
                              f"at {run['power_mw']} mW, sign-off run {run['name']}", ""]
                lines += table(["rank", "instance", "cell", "x um", "y um", "drop mV"],
                               worst_instances(rail_data, components[level], arguments.worst))
        for rail in RAILS:
            run = runs[mode]["cluster"]
            per_bump = run["rails"][rail]["bumps"]
            total = sum(per_bump.values())
            bumps = [(x, y) for x, y, net in geometry["bumps"] if net == rail]
            lines += ["", f"cluster {rail}: current of each bump, {total * 1000:.2f} mA in all over {len(bumps)} bumps", ""]
            rows = []
            for index in sorted(per_bump, key=lambda index: -per_bump[index]):
                x, y = bumps[index]
                feeds_of_bump = sum(1 for feed in feeds[rail] if feed[3] == index)
                rows.append((f"{x:.3f}", f"{y:.3f}", feeds_of_bump, f"{per_bump[index] * 1000:.3f}",
                             f"{100 * per_bump[index] / total:.1f}"))
            lines += table(["x um", "y um", "feed points", "current mA", "share %"], rows)
        with open(os.path.join(arguments.out, f"ir_{mode}.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Summary of both modes
    lines = [inputs.line(), "", "Static IR drop", "=" * 14, ""]
    rows = []
    for mode in runs:
        for level in LEVELS:
            run = runs[mode][level]
            for rail in RAILS:
                rail_data = run["rails"][rail]
                rows.append((mode, level, rail, f"{run['power_mw']:g}", f"{rail_data['mv']:g}", f"{rail_data['pct']:g}",
                             f"{rail_data['limit_pct']:g}", rail_data["status"], rail_data["at"]))
    lines += table(["mode", "level", "rail", "power mW", "drop mV", "drop %", "limit %", "sign-off", "worst at"], rows)
    lines += ["", f"Both levels added and scaled to {arguments.scale:g} times the power (scripts/ir_sum.py):", ""]
    lines += ["  " + row for row in sum_rows] + ["  " + sum_verdict]
    lines += ["", "Current of the cluster's bumps:", ""]
    rows = []
    for mode in runs:
        for rail in RAILS:
            per_bump = runs[mode]["cluster"]["rails"][rail]["bumps"]
            values = sorted(per_bump.values())
            mean = sum(values) / len(values)
            rows.append((mode, rail, len(values), f"{sum(values) * 1000:.2f}", f"{values[-1] * 1000:.3f}",
                         f"{mean * 1000:.3f}", f"{values[0] * 1000:.3f}", f"{values[-1] / mean:.2f}"))
    lines += table(["mode", "rail", "bumps", "total mA", "most mA", "mean mA", "least mA", "most/mean"], rows)
    lines += ["", "Drop maps (one colour scale for both modes of a level and rail):", ""]
    lines += table(["mode", "level", "rail", "scale mV", "picture"],
                   [(mode, level, rail, f"0 to {scale:.3g}", relative(path)) for mode, level, rail, path, scale in pictures])
    with open(os.path.join(arguments.out, "ir_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ir_report: wrote {relative(os.path.join(arguments.out, 'ir_summary.txt'))}, "
          f"{', '.join(relative(os.path.join(arguments.out, f'ir_{mode}.txt')) for mode in runs)} "
          f"and {len(pictures)} pictures")


if __name__ == "__main__":
    sys.exit(main())
