#!/usr/bin/env python3
"""Hold reports of the tile, the cluster and the flat cluster, from the timing sessions and the final layouts."""

import argparse
import hashlib
import json
import os
import re
import sys
import time
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import netlist  # noqa: E402
from plan_file import read_plan  # noqa: E402

LEVELS = ("tile", "cluster", "flat")
MODES = ("func", "shift", "capture")
SESSIONS = [f"{level}-{mode}-fast" for level in LEVELS for mode in MODES] + ["cluster-shift-slow", "flat-shift-slow"]
FIELDS = {"case": 5, "exception": 7, "path": 8, "summary": 5, "hop": 9}
EXCEPTION_COMMANDS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
                      "set_disable_timing", "set_clock_groups", "set_case_analysis")
CLASSES = ("scan", "SRAM", "tile-to-tile link", "stream/port", "tile control/status", "internal")
TRANSPARENT = re.compile(r"^(BUF|HB\d|INV)")
MACROS = ("fakeram7_64x256", "fakeregfile_64x64")
LINK_PORT = re.compile(r"^(halo_[nsew]|row|col)_")
SRAM_PORT = re.compile(r"^(coef|vec\d)_")
CONTROL_PORT = re.compile(r"^(scalar|ctrl|load|status|unload)_|^rst_n$")
SCAN_PORT = re.compile(r"^scan_(in|out)\b")


class ReportError(Exception):
    pass


def relative(path):
    path = os.path.abspath(path)
    return path[len(ROOT) + 1:] if path.startswith(ROOT + os.sep) else path


def stamp(path):
    return f"{relative(path)} ({time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})"


def need(path):
    if not os.path.isfile(path):
        raise ReportError(f"{relative(path)} does not exist")
    return path


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "  ".join("-" * width for width in widths)]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


# Timing sessions

def read_session(path):
    with open(need(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# inputs: "):
        raise ReportError(f"{relative(path)}: the first line names no inputs")
    if lines[-1] != "done":
        raise ReportError(f"{relative(path)}: the session did not finish")
    session = {"inputs": lines[0][len("# inputs: "):], "case": [], "exception": [], "path": [], "summary": [], "hop": []}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            raise ReportError(f"{relative(path)}:{number}: cannot read {line[:80]!r}")
        session[fields[0]].append(fields[1:])
    if len(session["summary"]) != 1:
        raise ReportError(f"{relative(path)}: {len(session['summary'])} summary lines")
    return session


def session_inputs(sessions, names):
    """The session files and, after them, what the sessions read."""
    seen = []
    for name in names:
        for item in sessions[name]["inputs"].split(", "):
            if item not in seen:
                seen.append(item)
    return "inputs: " + ", ".join([stamp(sessions[name]["file"]) for name in names] + seen)


# Constraints

def read_constraints(folder):
    """Every exception and case analysis of the SDC files, with the comment
    above it, by the name under which the sessions read the file."""
    found = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sdc"):
            continue
        path = os.path.join(folder, name)
        with open(path) as handle:
            lines = handle.read().splitlines()
        for index, line in enumerate(lines):
            words = line.split()
            if not words or words[0] not in EXCEPTION_COMMANDS:
                continue
            reason = []
            above = index - 1
            while above >= 0 and lines[above].strip().startswith("#"):
                reason.insert(0, lines[above].strip().lstrip("#").strip())
                above -= 1
            trailing = re.search(r";\s*#\s*(.*)$", line)
            if trailing:
                reason.append(trailing.group(1))
            found[(f"constraints/{name}", index + 1)] = {"command": words[0], "text": line.strip(), "reason": " ".join(reason)}
    if not found:
        raise ReportError(f"{relative(folder)} holds no exception or case analysis")
    return found


def scope_of(path):
    """Levels and modes in which an SDC file applies."""
    match = re.match(r"^constraints/(tile|cluster)_(\w+)\.sdc$", path)
    if not match:
        raise ReportError(f"{path}: not one of the levels' constraint files")
    levels = ("tile",) if match.group(1) == "tile" else ("cluster", "flat")
    modes = MODES if match.group(2) == "common" else (match.group(2),)
    if not set(modes) <= set(MODES):
        raise ReportError(f"{path}: mode {match.group(2)} is unknown")
    return levels, modes


# Layout: hold buffers, where they sit and what they serve

def check_judged(paths, report_path):
    """The files must be those that the sign-off run judged."""
    with open(need(report_path)) as handle:
        try:
            recorded = json.load(handle).get("inputs") or {}
        except ValueError as error:
            raise ReportError(f"{relative(report_path)} cannot be read: {error}")
    for path in paths:
        tail = "/".join(relative(need(path)).split("/")[-2:])
        matches = [value for key, value in recorded.items() if key.endswith("/" + tail)]
        if len(matches) != 1:
            raise ReportError(f"{relative(report_path)} names no single */{tail} among its inputs")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
        if digest.hexdigest() != matches[0]:
            raise ReportError(f"{relative(path)} is not the file that {relative(report_path)} judged")


def read_components(path):
    components = {}
    units = None
    inside = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(need(path)) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = placed.match(line)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                                 int(match.group(4)) / units)
            elif line.strip().startswith("- "):
                raise ReportError(f"{relative(path)}: component without a placement: {line.strip()[:80]}")
    if units is None or not components:
        raise ReportError(f"{relative(path)}: no UNITS or COMPONENTS section")
    return components


def boxes(plan, key, path, first, count=4):
    found = []
    for row in plan.get(key, []):
        try:
            found.append((row[:first], [float(word) for word in row[first:first + count]]))
        except (ValueError, IndexError):
            raise ReportError(f"{relative(path)}: cannot read the {key} line {row}")
    return found


def tile_regions(tile_plan_path):
    plan = read_plan(need(tile_plan_path))
    regions = [(names[0], box) for names, box in boxes(plan, "region", tile_plan_path, 1)]
    notch = boxes(plan, "notch", tile_plan_path, 0)
    die = boxes(plan, "die", tile_plan_path, 0)
    if not regions or len(notch) != 1 or len(die) != 1:
        raise ReportError(f"{relative(tile_plan_path)} lacks region, notch or die lines")

    def where(x, y):
        for name, (x0, y0, x1, y1) in regions:
            if x0 <= x < x1 and y0 <= y < y1:
                return f"tile: {name}"
        return "tile: rest of the L"
    return where, notch[0][1], die[0][1]


def cluster_regions(cluster_plan_path, notch, tile_die, components):
    plan = read_plan(need(cluster_plan_path))
    tiles = [(int(names[0]), box[2], box[3]) for names, box in boxes(plan, "tile", cluster_plan_path, 1, 4)]
    channels = boxes(plan, "channel", cluster_plan_path, 1)
    die = boxes(plan, "die", cluster_plan_path, 0)
    if not tiles or not channels or len(die) != 1:
        raise ReportError(f"{relative(cluster_plan_path)} lacks tile, channel or die lines")
    for index, x, y in tiles:
        placed = components.get(f"u_tile{index}")
        if placed is None or abs(placed[1] - x) > 1e-3 or abs(placed[2] - y) > 1e-3:
            raise ReportError(f"{relative(cluster_plan_path)} puts tile {index} at ({x}, {y}), "
                              f"the final layout at {placed and placed[1:]}")
    width, height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]
    vertical = sorted(box for names, box in channels if names[0] == "vertical")
    central = [box for names, box in channels if names[0] == "central"]
    die_x0, die_y0, die_x1, die_y1 = die[0][1]

    def where(x, y):
        for _, tile_x, tile_y in tiles:
            if tile_x <= x < tile_x + width and tile_y <= y < tile_y + height:
                inside_x, inside_y = x - tile_x, y - tile_y
                if notch[0] <= inside_x and notch[1] <= inside_y:
                    return "notch (beside the SRAMs)"
                return "over a tile"
        for x0, y0, x1, y1 in central:
            if x0 <= x < x1 and y0 <= y < y1:
                return "channel: central"
        for number, (x0, y0, x1, y1) in enumerate(vertical, 1):
            if x0 <= x < x1 and y0 <= y < y1:
                return f"channel: vertical {number}"
        side = min((x - die_x0, "west"), (die_x1 - x, "east"), (y - die_y0, "south"), (die_y1 - y, "north"))[1]
        return f"border: {side}"
    return where


def tile_port_directions(tile_netlist):
    modules = netlist.parse_files([need(tile_netlist)])
    if "bcg_tile" not in modules:
        raise ReportError(f"{relative(tile_netlist)} holds no module bcg_tile")
    return modules, modules["bcg_tile"].directions


def connectivity(modules, top, tile_directions):
    flat = netlist.Flat(modules, top)
    drivers = {}
    loads = defaultdict(list)
    for cell in flat.cells:
        for pin, net in cell.pins.items():
            if cell.master == "bcg_tile":
                direction = tile_directions.get(pin.split("[")[0])
                if direction is None:
                    raise ReportError(f"{cell.name}: bcg_tile has no port {pin}")
                output = direction == "output"
            else:
                output = flat.pin_is_output(cell.master, pin)
                if output is None:
                    raise ReportError(f"{cell.name}: cannot tell the direction of pin {pin} of {cell.master}")
            if output:
                drivers[net] = (cell, pin)
            else:
                loads[net].append((cell, pin))
    for net, bit in flat.top_inputs.items():
        drivers[net] = (None, bit)
    for bit, net in flat.top_outputs.items():
        loads[net].append((None, bit))
    return flat, drivers, loads


def transparent(cell):
    return cell is not None and netlist.is_kit_cell(cell.master) and TRANSPARENT.match(cell.master)


def ends_of(cell, drivers, loads):
    """What a buffer chain through this cell starts from and ends on."""
    sources = []
    net = cell.pins.get("A")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            break
        if transparent(driver[0]):
            net = driver[0].pins.get("A")
            continue
        sources.append(driver)
        break
    sinks = []
    pending = [cell.pins.get("Y")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load in loads.get(net, []):
            if transparent(load[0]):
                pending.append(load[0].pins.get("Y"))
            else:
                sinks.append(load)
    return sources, sinks


def classify(level, sources, sinks):
    def port(end):
        cell, pin = end
        return pin.split("[")[0] if cell is None else None

    def tile_pin(end):
        cell, pin = end
        return pin.split("[")[0] if cell is not None and cell.master == "bcg_tile" else None

    ends = sources + sinks
    names = [name for name in (port(end) or tile_pin(end) for end in ends) if name]
    if any(cell is not None and pin == "SI" and netlist.is_scan_flop(cell.master) for cell, pin in sinks) \
            or any(SCAN_PORT.match(name) for name in names):
        return "scan"
    if any(cell is not None and cell.master in MACROS for cell, _ in ends) or any(SRAM_PORT.match(name) for name in names):
        return "SRAM"
    if level == "tile":
        if any(LINK_PORT.match(name) for name in names):
            return "tile-to-tile link"
        if any(CONTROL_PORT.match(name) for name in names):
            return "tile control/status"
        if names:
            return "stream/port"
        return "internal"
    if any(LINK_PORT.match(name) for name in filter(None, (tile_pin(end) for end in ends))):
        return "tile-to-tile link"
    if any(port(end) for end in ends):
        return "stream/port"
    if any(tile_pin(end) for end in ends):
        return "tile control/status"
    return "internal"


def census(level, components, def_path, netlist_path, where, modules, tile_directions):
    holds = {name: entry for name, entry in components.items() if name.startswith("hold")}
    delay_cells = Counter()
    for name, (master, _, _) in components.items():
        if master.startswith("HB"):
            delay_cells[re.sub(r"\d+", "N", name)] += 1

    top = "bcg_tile" if level == "tile" else "bcg_cluster"
    if level == "cluster":
        modules = netlist.parse_files([need(netlist_path)])
    flat, drivers, loads = connectivity(modules, top, tile_directions)
    cells = {cell.name: cell for cell in flat.cells if cell.name.startswith("hold")}
    if set(cells) != set(holds):
        missing = sorted(set(holds) ^ set(cells))[:3]
        raise ReportError(f"{relative(def_path)} and {relative(netlist_path)} differ in their hold buffers ({missing})")

    rows = []
    for name, (master, x, y) in holds.items():
        sources, sinks = ends_of(cells[name], drivers, loads)
        if not sinks:
            raise ReportError(f"{relative(netlist_path)}: hold buffer {name} drives nothing")
        rows.append((name, master, where(x, y), classify(level, sources, sinks)))
    return {"rows": rows, "delay_cells": delay_cells, "components": components}


# Reports

def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def paths_report(sessions, out):
    names = [f"{level}-{mode}-fast" for mode in MODES for level in LEVELS]
    lines = [session_inputs(sessions, names), "", "Hold at FF", "==========", ""]
    rows = []
    for mode in MODES:
        for level in LEVELS:
            check, worst, violating, endpoints = sessions[f"{level}-{mode}-fast"]["summary"][0]
            rows.append((mode, level, worst, violating, endpoints))
    lines += table(["mode", "level", "worst hold ps", "violating", "endpoints"], rows)
    for mode in MODES:
        for level in LEVELS:
            name = f"{level}-{mode}-fast"
            lines += ["", f"{level}, {mode} mode (paths in full: {relative(os.path.join(out, 'hold', name + '.paths.rpt'))})", ""]
            rows = [(rank, slack, start, end, f"{launch} to {capture}")
                    for _, rank, slack, start, end, launch, capture in sessions[name]["path"]]
            lines += table(["rank", "slack ps", "startpoint", "endpoint", "clocks"], rows)
    write(os.path.join(out, "hold_paths.txt"), lines)


def hops_report(sessions, out):
    names = ["cluster-shift-fast", "cluster-shift-slow", "flat-shift-fast", "flat-shift-slow"]
    lines = [session_inputs(sessions, names), "", "Shift mode between scan phase groups", "=" * 36, ""]
    lines.append("Hold at FF and setup at SS of the paths from one phase group's clock to another's, "
                 "after the exceptions, one path for each endpoint. Scan paths end on SI pins "
                 "(scan_in pins of a tile's model at the cluster level).")
    for level in ("cluster", "flat"):
        hold = {(launch, capture, kind): rest for _, launch, capture, kind, *rest in sessions[f"{level}-shift-fast"]["hop"]}
        setup = {(launch, capture, kind): rest for _, launch, capture, kind, *rest in sessions[f"{level}-shift-slow"]["hop"]}
        if not hold or set(hold) != set(setup):
            raise ReportError(f"the {level} shift sessions do not give the same hops at FF and SS")
        rows = []
        empty = []
        for key in sorted(hold):
            hold_count, hold_worst, hold_start, hold_end = hold[key]
            setup_count, setup_worst, _, _ = setup[key]
            if hold_count == "0" and setup_count == "0":
                empty.append(key)
                continue
            rows.append((f"{key[0]} to {key[1]}", key[2], hold_count, hold_worst, setup_count, setup_worst,
                         f"{hold_start} to {hold_end}" if hold_count != "0" else "-"))
        lines += ["", f"{level}:", ""]
        lines += table(["clocks", "paths", "hold endpoints", "worst hold ps", "setup endpoints", "worst setup ps",
                        "worst hold path"], rows)
        pairs = sorted({f"{launch} to {capture}" for launch, capture, _ in empty
                        if all((launch, capture, kind) in empty for kind in ("scan", "data"))})
        if pairs:
            lines += ["", f"No timed path from: {', '.join(pairs)}."]
    write(os.path.join(out, "scan_hops.txt"), lines)


def exceptions_report(sessions, constraints, folder, out):
    names = [f"{level}-{mode}-fast" for level in LEVELS for mode in MODES]
    applied = defaultdict(list)
    for name in names:
        level, mode, _ = name.split("-")
        for kind in ("exception", "case"):
            for record in sessions[name][kind]:
                key = (record[0], int(record[1]))
                if key not in constraints:
                    raise ReportError(f"session {name} ran {kind} at {record[0]}:{record[1]}, "
                                      f"where the file holds no such command")
                applied[key].append((level, mode, kind, record[2:]))

    lines = [session_inputs(sessions, names) + ", " + ", ".join(stamp(os.path.join(folder, os.path.basename(path)))
                                                               for path in sorted({path for path, _ in constraints})),
             "", "Timing exceptions", "=================", ""]
    missing_reason = [key for key, entry in constraints.items() if len(entry["reason"].split()) < 3]
    unmatched = []
    never = []
    for key, entry in constraints.items():
        levels, modes = scope_of(key[0])
        seen = {(level, mode) for level, mode, _, _ in applied[key]}
        expected = {(level, mode) for level in levels for mode in modes}
        if not seen:
            never.append(key)
        elif seen != expected:
            raise ReportError(f"{key[0]}:{key[1]} ran in {sorted(seen)}, but the file applies in {sorted(expected)}")
        if entry["command"] != "set_case_analysis":
            counts = [count for _, _, kind, fields in applied[key] if kind == "exception" for count in fields[2:4]]
            if counts and all(count in ("0", "-") for count in counts):
                unmatched.append(key)
    if never:
        raise ReportError(f"no session ran {', '.join(f'{path}:{line}' for path, line in never)}")

    exceptions = [key for key in constraints if constraints[key]["command"] != "set_case_analysis"]
    cases = [key for key in constraints if constraints[key]["command"] == "set_case_analysis"]
    lines.append(f"{len(exceptions)} path exceptions and {len(cases)} case analyses. "
                 f"{len(missing_reason)} have no written reason of three words or more, "
                 f"and {len(unmatched)} path exceptions match no path. Paths are counted one for each endpoint, "
                 "at FF, on the design without the exceptions, so that a path that one of them cuts still counts.")
    for path, line in missing_reason + unmatched:
        lines.append(f"  {path}:{line}: {'no written reason' if (path, line) in missing_reason else 'matches no path'}")

    for title, keys in (("Path exceptions", exceptions), ("Case analysis", cases)):
        lines += ["", title, "-" * len(title)]
        for key in sorted(keys):
            entry = constraints[key]
            lines += ["", f"{key[0]}:{key[1]}: {entry['text']}", f"  reason: {entry['reason'] or '(none)'}", ""]
            if entry["command"] == "set_case_analysis":
                rows = [(level, mode, fields[0], fields[1]) for level, mode, _, fields in applied[key]]
                lines += ["  " + row for row in table(["level", "mode", "value", "pins or ports"], rows)]
            else:
                rows = [(level, mode, fields[1], fields[2], fields[3]) for level, mode, _, fields in applied[key]]
                lines += ["  " + row for row in table(["level", "mode", "as applied", "setup endpoints",
                                                       "hold endpoints"], rows)]
    write(os.path.join(out, "exceptions.txt"), lines)


def buffers_report(levels, out, inputs):
    lines = ["inputs: " + ", ".join(stamp(path) for path in inputs), "", "Hold buffers", "============", ""]
    tile_count = len(levels["tile"]["rows"])
    cluster_count = len(levels["cluster"]["rows"])
    lines.append(f"Hold buffers are the instances named hold* in the final layouts. The tile holds {tile_count} "
                 f"and is placed 8 times, and the top holds {cluster_count}, so the flat cluster holds "
                 f"{8 * tile_count + cluster_count}. A buffer's class follows the chain of buffers that it sits in "
                 "to the pins that start and end it.")
    for level in ("tile", "cluster"):
        rows = levels[level]["rows"]
        lines += ["", f"{level}: {len(rows)} hold buffers", ""]
        masters = Counter(master for _, master, _, _ in rows)
        lines += table(["cell", "hold buffers"], sorted(masters.items()))
        lines += [""]
        delay = levels[level]["delay_cells"]
        lines += table(["delay cells (HB*) named", "count"], sorted(delay.items(), key=lambda item: -item[1]))
        lines += [""]
        regions = sorted({region for _, _, region, _ in rows})
        present = [name for name in CLASSES if any(kind == name for _, _, _, kind in rows)]
        counts = Counter((region, kind) for _, _, region, kind in rows)
        body = [(region, *[counts[(region, kind)] for kind in present], sum(counts[(region, kind)] for kind in present))
                for region in regions]
        body.append(("all", *[sum(counts[(region, kind)] for region in regions) for kind in present], len(rows)))
        lines += table(["region", *present, "all"], body)
    write(os.path.join(out, "hold_buffers.txt"), lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", default="build/reports/hold", help="folder of the timing sessions")
    parser.add_argument("--tile-dir", default="build/tile", help="the tile's layout folder")
    parser.add_argument("--cluster-dir", default="build/cluster", help="the cluster's layout folder")
    parser.add_argument("--tile-views", default="build/tile/views", help="the tile's timing views")
    parser.add_argument("--tile-run", default="build/signoff/tile", help="the tile's sign-off run")
    parser.add_argument("--cluster-run", default="build/signoff/cluster", help="the cluster's sign-off run")
    parser.add_argument("--constraints", default="constraints",
                        help="the folder of the SDC files that the sessions read as constraints/")
    parser.add_argument("--out", default="build/reports")
    arguments = parser.parse_args()
    try:
        write_reports(arguments)
    except (ReportError, netlist.NetlistError) as error:
        print(f"hold_report: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


def write_reports(arguments):
    sessions = {}
    for name in SESSIONS:
        path = os.path.join(arguments.sessions, f"{name}.tsv")
        sessions[name] = read_session(path)
        sessions[name]["file"] = path
    constraint_dir = os.path.join(ROOT, arguments.constraints)
    constraints = read_constraints(constraint_dir)

    # Census of both levels' final layouts, which must be those that sign-off judged
    layout_dirs = {"tile": arguments.tile_dir, "cluster": arguments.cluster_dir}
    runs = {"tile": arguments.tile_run, "cluster": arguments.cluster_run}
    inputs = []
    views = [os.path.join(arguments.tile_views, f"bcg_tile_{corner}.lib") for corner in ("FF", "SS")]
    for level in ("tile", "cluster"):
        def_path = need(os.path.join(layout_dirs[level], "final.def"))
        report_path = need(os.path.join(runs[level], "report.json"))
        check_judged([def_path] + (views if level == "cluster" else []), report_path)
        inputs += [def_path, need(os.path.join(layout_dirs[level], "final.v")), report_path,
                   need(os.path.join(layout_dirs[level], f"{level}.plan"))]
    inputs += views
    tile_where, notch, tile_die = tile_regions(os.path.join(arguments.tile_dir, "tile.plan"))
    modules, tile_directions = tile_port_directions(os.path.join(arguments.tile_dir, "final.v"))
    tile_def = os.path.join(arguments.tile_dir, "final.def")
    levels = {"tile": census("tile", read_components(tile_def), tile_def,
                             os.path.join(arguments.tile_dir, "final.v"), tile_where, modules, tile_directions)}
    cluster_components = read_components(os.path.join(arguments.cluster_dir, "final.def"))
    cluster_where = cluster_regions(os.path.join(arguments.cluster_dir, "cluster.plan"), notch, tile_die,
                                    cluster_components)
    levels["cluster"] = census("cluster", cluster_components, os.path.join(arguments.cluster_dir, "final.def"),
                               os.path.join(arguments.cluster_dir, "final.v"), cluster_where, None, tile_directions)

    os.makedirs(arguments.out, exist_ok=True)
    paths_report(sessions, arguments.out)
    hops_report(sessions, arguments.out)
    exceptions_report(sessions, constraints, constraint_dir, arguments.out)
    buffers_report(levels, arguments.out, inputs)
    written = ", ".join(relative(os.path.join(arguments.out, name))
                        for name in ("hold_paths.txt", "scan_hops.txt", "exceptions.txt", "hold_buffers.txt"))
    print(f"hold_report: wrote {written}")


if __name__ == "__main__":
    sys.exit(main())
