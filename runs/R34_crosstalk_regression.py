#!/usr/bin/env python3
"""usage: R34_crosstalk_regression.py --build DIR --out DIR [options]

Times the cluster in functional mode at SS on a release build's sign-off
netlist and parasitics (R34), in sta, once for each coupling state, and
writes every endpoint's slack. --scale NETS:FACTOR sets the late side's
coupling of the listed nets to FACTOR times the extracted value (the bound
takes 2), --resize gives stronger drivers, and --nets reports the listed
nets' routed length by layer, coupling and largest neighbours.
"""

import argparse
import importlib.util
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
spec = importlib.util.spec_from_file_location("crosstalk_bound", os.path.join(ROOT, "scripts", "crosstalk_bound.py"))
bound = importlib.util.module_from_spec(spec)
spec.loader.exec_module(bound)
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


def fail(text):
    print(f"r34: FAIL, {text}")
    sys.exit(1)


def net_ids(spef):
    ids = {}
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                ids[fields[0]] = fields[1].replace("\\", "")
    return ids


def scale_coupling(source, target, names, factor):
    """Copies a SPEF with every coupling capacitor that touches a listed net
    set to FACTOR times its value"""
    ids = {key for key, name in net_ids(source).items() if name in names}
    if len(ids) != len(names):
        fail(f"{len(names) - len(ids)} listed nets are not in {source}")
    scaled = 0
    with open(source) as reader, open(target, "w") as writer:
        section = None
        for line in reader:
            fields = line.split()
            if fields[:1] and fields[0] in ("*CONN", "*CAP", "*RES", "*D_NET", "*END"):
                section = fields[0]
            elif section == "*CAP" and len(fields) == 4:
                if fields[1].split(":")[0] in ids or fields[2].split(":")[0] in ids:
                    line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:.6g}\n"
                    scaled += 1
            writer.write(line)
    print(f"{target}: {scaled} coupling entries of {len(ids)} nets at {2 * factor:g} times the extracted value")


STRONGER = {"INVx1": "INVx3", "INVx2": "INVx6", "INVx3": "INVx8", "BUFx2": "BUFx6f", "BUFx3": "BUFx8", "HB1xp67": "BUFx4"}


def write_lists(report, prefix):
    """From a bound session's full paths: the nets of the failing paths into
    the tiles, data and clock apart, and a stronger cell for each weak data
    driver"""
    data, clock, resize = set(), set(), {}
    for block in open(report).read().split("Startpoint: ")[1:]:
        launch, _, capture = block.partition("data arrival time")
        if "slack (VIOLATED)" not in capture or not re.search(r"^Endpoint: u_tile\d+ ", block, re.M):
            continue
        start = block.split()[0]
        in_data = False
        driver = None
        for line in launch.splitlines():
            pin = re.match(r"^\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\^v] (\S+) \((\S+)\)", line)
            if pin:
                driver = pin.groups()
                in_data = in_data or driver[0].startswith(start + "/")
                continue
            net = re.match(r"^\s+(\S+) \(net\)", line)
            if net and driver and net.group(1) != "clk":
                (data if in_data else clock).add(net.group(1))
                cell = re.match(r"(\w+?)_(ASAP7_75t_\w+)$", driver[1])
                if in_data and cell and cell.group(1) in STRONGER and "/" in driver[0]:
                    resize[driver[0].rsplit("/", 1)[0]] = f"{STRONGER[cell.group(1)]}_{cell.group(2)}"
        clock.update(net for net in re.findall(r"^\s+(\S+) \(net\)", capture, re.M) if net != "clk")
    for name, items in (("data_nets", sorted(data)), ("clock_nets", sorted(clock)),
                        ("stronger", [f"{inst} {cell}" for inst, cell in sorted(resize.items())])):
        with open(f"{prefix}.{name}", "w") as handle:
            handle.write("\n".join(items) + "\n")
    print(f"{prefix}: {len(data)} data nets, {len(clock)} clock nets, {len(resize)} weak drivers")


def kind(end, start):
    if re.match(r"u_tile\d+/", end):
        return "top to tile"
    if "/" not in start and not start.startswith("u_"):
        return "input port"
    return "other"


def net_report(build, names, out):
    """Routed length by layer from the DEF, drivers and loads, and coupling by
    neighbour from the SPEF, for the listed nets"""
    run = os.path.join(build, "signoff", "cluster")
    masters = {}
    routes = {}
    with open(os.path.join(run, "layout", "final.def")) as handle:
        section = None
        current = None
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if section == "COMPONENTS" and match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "NETS":
                if match:
                    name = match.group(1).replace("\\", "")
                    current = name if name in names else None
                    if current:
                        routes[current] = []
                if current:
                    routes[current].append(line)
    ids = net_ids(os.path.join(run, "parasitics", "SS.spef"))
    coupling = defaultdict(lambda: defaultdict(float))
    ground = defaultdict(float)
    with open(os.path.join(run, "parasitics", "SS.spef")) as handle:
        net = None
        section = None
        for line in handle:
            fields = line.split()
            if fields[:1] == ["*D_NET"]:
                net = fields[1] if ids.get(fields[1]) in names else None
                continue
            if net is None or not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section == "*CAP" and len(fields) == 4:
                first, second = fields[1].split(":")[0], fields[2].split(":")[0]
                other = second if first == net else first
                coupling[ids[net]][ids.get(other, other)] += float(fields[3]) * 1e3
            elif section == "*CAP" and len(fields) == 3:
                ground[ids[net]] += float(fields[2]) * 1e3
    lines = []
    for name in sorted(names):
        if name not in routes:
            fail(f"net {name} is not in the DEF")
        body = " ".join(routes[name])
        lengths = defaultdict(float)
        for layer, segment in re.findall(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", body):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", segment):
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / 1000.0
                previous = (int(x), int(y))
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        total = sum(coupling[name].values())
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", body)
        layers = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items(), key=lambda item: -item[1]))
        lines.append(f"{name}: {sum(lengths.values()):.1f} um ({layers}), rule {rule.group(1) if rule else 'none'}, "
                     f"coupling {total:.2f} fF, ground {ground[name]:.2f} fF, share {100 * total / max(total + ground[name], 1e-9):.1f}%, "
                     f"{len(coupling[name])} neighbours")
        lines.append("  pins " + " ".join(f"{instance.replace(chr(92), '')}/{pin}({masters.get(instance.replace(chr(92), ''), 'port')})"
                                        for instance, pin in pins))
        for other, value in sorted(coupling[name].items(), key=lambda item: -item[1])[:3]:
            lines.append(f"  neighbour {other} {value:.2f} fF")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{out}: {len(names)} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--states", default="plain,bound")
    parser.add_argument("--scale", default="", metavar="NETS:FACTOR")
    parser.add_argument("--resize", default="")
    parser.add_argument("--paths", default="", help="endpoints to report in full, one a line")
    parser.add_argument("--nets", default="")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    run = os.path.join(arguments.build, "signoff", "cluster")
    extracted = bound.need(os.path.join(run, "parasitics", "SS.spef"))
    label = arguments.label or os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(arguments.build))))

    if arguments.nets:
        names = {line.strip() for line in open(arguments.nets) if line.strip()}
        net_report(arguments.build, names, os.path.join(arguments.out, f"{label}-nets.txt"))
        return 0

    # Late side: every coupling doubled, then the listed nets' scaled
    late = os.path.join(arguments.out, f"{label}-doubled.spef")
    if not os.path.isfile(late):
        bound.double_coupling(extracted, late + ".part")
        os.rename(late + ".part", late)
    tag = ""
    if arguments.scale:
        listed, factor = arguments.scale.rsplit(":", 1)
        names = {line.strip() for line in open(listed) if line.strip()}
        tag = f"-{os.path.basename(listed).split('.')[-1]}{factor}"
        scaled = os.path.join(arguments.out, f"{label}{tag}.spef")
        scale_coupling(late, scaled, names, float(factor) / 2.0)
        late = scaled
    if arguments.resize:
        tag += "-resized"

    liberty = bound.libraries(PLATFORM, "SS", run) + [bound.need(os.path.join(arguments.build, "tile", "views", "bcg_tile_SS.lib"))]
    paths = []
    if arguments.paths:
        starts = {}
        for line in open(os.path.join(run, "timing", "func", "SS", "sta.tsv")):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == ["slack", "max"] and len(fields) >= 7:
                starts.setdefault(fields[5], fields[6])
        for end in dict.fromkeys(line.strip() for line in open(arguments.paths) if line.strip()):
            if end not in starts:
                fail(f"sign-off has no setup path to {end}")
            paths += [starts[end], end]

    # One session a state, side by side
    sessions = []
    for state in arguments.states.split(","):
        out = os.path.join(arguments.out, f"{label}-{state}{tag}")
        environment = {**os.environ, "R34_STATE": state, "R34_OUT": out, "R34_EXTRACTED": extracted,
                       "R34_LATE": late, "R34_LIBERTY": bound.tcl_list(liberty),
                       "R34_NETLIST": bound.need(os.path.join(run, "layout", "final.v")),
                       "R34_SDC": "constraints/cluster_func.sdc", "R34_PATHS": bound.tcl_list(paths)}
        if arguments.resize:
            environment["R34_RESIZE"] = os.path.abspath(arguments.resize)
        log = open(f"{out}.log", "w")
        command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                   os.path.join(HERE, "R34_crosstalk_regression.tcl")]
        sessions.append((state, out, subprocess.Popen(command, cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT)))

    # Worst slack and failing ends by kind of path
    summary = []
    for state, out, process in sessions:
        status = process.wait()
        text = open(f"{out}.log").read()
        if status != 0 or f"r34: PASS, {state}" not in text:
            fail(f"{label} {state}{tag}: the session ended with {status} (see {out}.log)")
        slacks = [line.rstrip("\n").split("\t") for line in open(f"{out}.ends")]
        worst = defaultdict(lambda: float("inf"))
        failing = Counter()
        for end, start, slack in slacks:
            for group in (kind(end, start), "all"):
                worst[group] = min(worst[group], float(slack))
                failing[group] += float(slack) < 0
        if state == "bound" and paths and not arguments.scale and not arguments.resize:
            write_lists(f"{out}.paths.rpt", out)
        summary.append(f"{label} {state}{tag}: " + ", ".join(
            f"{group} {worst[group]:.1f} ps ({failing[group]} failing)" for group in ("all", "top to tile", "input port", "other")))
    with open(os.path.join(arguments.out, f"{label}{tag}-summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
