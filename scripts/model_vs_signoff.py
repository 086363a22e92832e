#!/usr/bin/env python3
"""usage: model_vs_signoff.py --corner CORNER PORTS MODEL [--corner ...] [--config signoff/cluster.toml]
                          [--sdc constraints/cluster_common.sdc] [--signoff build/signoff/cluster]
                          [--layout build/cluster/final.def] [--limit-ps 10] --out FILE

Compares the cluster's timing model with the layout's own port slacks in
functional mode. PORTS is what scripts/port_slacks.tcl wrote for the corner
and MODEL the Liberty view of the same corner. For every timed port the
model's arc is read at the port's slews and load and turned into the slack
that the chip would see under the same budget (at an output, the load is the
budget's plus the model pin's own capacitance, the block's wire behind the
pin, which the chip's timer adds to the net's load as it does any pin's): setup and hold constraints of
an input against its arrival at the port, and clock-to-output of an output
against the time required there. The difference (model less layout, so
positive where the model is optimistic) is tabled by port group and corner.
It fails when an input is missing, when a timed port has no arc in the model
or the model times a port that the layout does not, and when the model is
optimistic on any port by more than the limit.

Sign-off's own timing facts are read too. They list each endpoint's worst
path, so an input port shows only where it starts some endpoint's worst path;
the table says how many ports they cover and how the layout's slacks compare
with them there."""

import argparse
import fnmatch
import hashlib
import json
import math
import os
import re
import statistics
import sys
import tomllib


class InputError(Exception):
    pass


# Liberty

_LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    position = 0
    for match in _LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise InputError(f"{path}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise InputError(f"{path}: cannot read {text[position:position + 30]!r}")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def first(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as handle:
        tokens = list(liberty_tokens(handle.read(), path))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise InputError(f"{path}: ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise InputError(f"{path}: expected {expected!r}, found {token!r} (token {position})")
        position += 1
        return token

    def statement(into):
        name = take()
        if tokens[position] == ":":
            take(":")
            value = take()
            if tokens[position] == ";":
                take(";")
            into.attributes[name] = value.strip('"')
            return
        take("(")
        arguments = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                arguments.append(token.strip('"'))
        take(")")
        if position < len(tokens) and tokens[position] == "{":
            take("{")
            group = Group(name, arguments)
            while tokens[position] != "}":
                statement(group)
            take("}")
            into.groups.append(group)
        else:
            if position < len(tokens) and tokens[position] == ";":
                take(";")
            into.attributes.setdefault(name, arguments)

    root = Group("", [])
    while position < len(tokens):
        statement(root)
    libraries = root.first("library")
    if len(libraries) != 1:
        raise InputError(f"{path} holds {len(libraries)} libraries, not one")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates, path):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables = []
        self.indexes = []
        for axis in (1, 2):
            index = group.attributes.get(f"index_{axis}")
            if index is None and template is not None:
                index = template.attributes.get(f"index_{axis}")
            if index is None:
                break
            self.indexes.append(numbers(index[0]))
            variable = template.attributes.get(f"variable_{axis}") if template is not None else None
            self.variables.append(variable)
        rows = [numbers(row) for row in group.attributes.get("values", [])]
        if not rows:
            raise InputError(f"{path}: a {group.kind} table has no values")
        self.values = rows
        if len(self.indexes) == 2 and (len(rows) != len(self.indexes[0]) or len(rows[0]) != len(self.indexes[1])):
            raise InputError(f"{path}: a {group.kind} table does not match its indexes")

    def lookup(self, **point):
        if not self.indexes:
            return self.values[0][0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.indexes) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return interpolate(self.indexes[0], row, coordinates[0])
        column = [interpolate(self.indexes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.indexes[0], column, coordinates[0])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = next((position for position, value in enumerate(index) if value >= x), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    return values[upper - 1] + (values[upper] - values[upper - 1]) * (x - x0) / (x1 - x0)


def model_arcs(path):
    """{port: {kind: {clock: {clock, rise, fall}}}}: setup and hold
    constraints of inputs, late and early clock-to-output of outputs."""
    library = read_liberty(path)
    if library.attributes.get("time_unit") != "1ps":
        raise InputError(f"{path}: time unit {library.attributes.get('time_unit')}, not 1ps")
    templates = {group.arguments[0]: group for group in library.first("lu_table_template")}
    cells = library.first("cell")
    if len(cells) != 1:
        raise InputError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.first("pin"))
    arcs = {}
    for pin in pins:
        name = pin.arguments[0]
        # The pin's own capacitance: on an output it stands for the block's
        # wire behind the pin, the model's load axis counts it, and the chip's
        # timer adds it to the load of the net that the pin drives.
        capacitance = {}
        for edge in ("rise", "fall"):
            value = pin.attributes.get(f"{edge}_capacitance", pin.attributes.get("capacitance"))
            try:
                capacitance[edge] = float(value) if value is not None else None
            except (TypeError, ValueError):
                raise InputError(f"{path}: pin {name} has the {edge} capacitance {value!r}")
        for timing in pin.first("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                kind = kind.split("_")[0]
                tables = ("rise_constraint", "fall_constraint")
            elif kind == "rising_edge":
                kind = "early" if "sdf_cond" in timing.attributes else "late"
                tables = ("cell_rise", "cell_fall")
            else:
                continue
            found = {"clock": timing.attributes.get("related_pin"), "capacitance": capacitance}
            for edge, table in zip(("rise", "fall"), tables):
                groups = timing.first(table)
                if groups:
                    found[edge] = Table(groups[0], templates, path)
            if found["clock"] in arcs.get(name, {}).get(kind, {}):
                raise InputError(f"{path}: pin {name} has two {kind} arcs from {found['clock']}")
            arcs.setdefault(name, {}).setdefault(kind, {})[found["clock"]] = found
    return arcs


# The layout's port slacks

def read_ports(path):
    clocks = {}
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "clock" and len(fields) == 4:
                    clocks[fields[1]] = {"max": float(fields[2]), "min": float(fields[3])}
                    continue
                if fields[0] == "port" and len(fields) == 15:
                    values = [float(value) for value in fields[3:]]
                    port = {"direction": fields[2]}
                    position = 0
                    for side in ("max", "min"):
                        for edge in ("rise", "fall"):
                            for what in ("slack", "arrival", "slew"):
                                port[(what, side, edge)] = values[position]
                                position += 1
                    ports[fields[1]] = port
                    continue
            except ValueError:
                pass
            raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not ports or not clocks:
        raise InputError(f"{path} lists no ports or no clocks")
    return clocks, ports


def timed(value):
    return math.isfinite(value) and abs(value) < 1e20


# Budgets and clocks from the sign-off configuration

def read_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    variables = config.get("vars", {})
    merged = {"timing": {"port": [], "clock": []}}
    for include in config.get("include", []):
        for name, value in variables.items():
            include = include.replace(f"${name}", str(value))
        if not os.path.isfile(include):
            raise InputError(f"{path} includes {include}, which does not exist")
        with open(include, "rb") as handle:
            part = tomllib.load(handle)
        for kind in ("port", "clock"):
            merged["timing"][kind].extend(part.get("timing", {}).get(kind, []))
    for kind in ("port", "clock"):
        merged["timing"][kind].extend(config.get("timing", {}).get(kind, []))
    ports = [entry for entry in merged["timing"]["port"] if "func" in entry.get("modes", [])]
    clocks = [entry for entry in merged["timing"]["clock"] if "func" in entry.get("modes", [])]
    if not ports or not clocks:
        raise InputError(f"{path} and its includes give no functional [[timing.port]] or [[timing.clock]]")
    return ports, clocks


def read_derates(path):
    """The design-wide OCV derates, which the chip's timer applies to the
    model's delay arcs as to any cell's; check arcs take none."""
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*", line.rstrip("\n"))
            if match:
                derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        raise InputError(f"{path} sets no design-wide early and late set_timing_derate")
    return derates


def budget_of(name, budgets):
    for entry in budgets:
        if fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    return None


def clock_of(name, clocks):
    for entry in clocks:
        if fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    raise InputError(f"no [[timing.clock]] covers {name}")


# Sign-off's facts

def signoff_slacks(path, ports):
    """Worst slack in ps by port and side, where sign-off lists the port
    as an endpoint or as an endpoint's worst startpoint."""
    found = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            side, slack = fields[1], float(fields[4]) * 1000.0
            for name in fields[5:7]:
                if name in ports:
                    found[side][name] = min(found[side].get(name, math.inf), slack)
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Comparison

def compare(corner, ports, clocks, arcs, budgets, clock_settings, derates):
    """Rows of (group, direction, check, port, layout slack, model slack) and
    the problems found."""
    rows = []
    problems = []
    skipped = []
    several = []
    for name, port in sorted(ports.items()):
        direction = port["direction"]
        if direction not in ("input", "output") or name in clocks:
            continue
        is_timed = any(timed(port[("slack", side, edge)]) for side in ("max", "min") for edge in ("rise", "fall"))
        model = arcs.get(name, {})
        if not is_timed:
            if model:
                problems.append(f"{corner}: the model times {name}, which the layout leaves untimed")
            else:
                skipped.append(name)
            continue
        budget = budget_of(name, budgets)
        if budget is None:
            problems.append(f"no functional [[timing.port]] covers {name}")
            continue
        group = budget["name"]
        # A port timed against two clocks carries a bound between them
        # (set_max_delay) that an arc from one clock pin cannot hold
        if any(len(model.get(kind, {})) > 1 for kind in model):
            several.append(name)
            continue
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        for kind, side in zip(kinds, ("max", "min")):
            layout = [port[("slack", side, edge)] for edge in ("rise", "fall") if timed(port[("slack", side, edge)])]
            if not layout:
                continue
            arc = next(iter(model.get(kind, {}).values()), None)
            if arc is None:
                problems.append(f"{corner}: {name} has a {side} slack of {min(layout):.1f} ps "
                                f"and the model no {kind} arc")
                continue
            if arc["clock"] not in clocks:
                problems.append(f"{corner}: the {kind} arc of {name} is related to {arc['clock']}, "
                                f"which the layout's timing does not clock")
                continue
            clock_slew = clocks[arc["clock"]][side]
            setting = clock_of(arc["clock"], clock_settings)
            period = setting["period_ns"] * 1000.0
            hold_margin, setup_margin = (value * 1000.0 for value in setting["uncertainty_ns"])
            model_slacks = []
            for edge in ("rise", "fall"):
                slack = port[("slack", side, edge)]
                arrival = port[("arrival", side, edge)]
                if not timed(slack) or edge not in arc:
                    continue
                if direction == "input":
                    value = arc[edge].lookup(related_pin_transition=clock_slew,
                                             constrained_pin_transition=port[("slew", side, edge)])
                    if kind == "setup":
                        model_slacks.append(period - setup_margin - value - arrival)
                    else:
                        model_slacks.append(arrival - value - hold_margin)
                else:
                    if arc["capacitance"][edge] is None:
                        problems.append(f"{corner}: the model gives output {name} no {edge} capacitance")
                        continue
                    load = float(budget["load_ff"]) + arc["capacitance"][edge]
                    value = arc[edge].lookup(input_net_transition=clock_slew, total_output_net_capacitance=load)
                    if kind == "late":
                        model_slacks.append(slack + arrival - value * derates["late"])
                    else:
                        model_slacks.append(value * derates["early"] - (arrival - slack))
            if not model_slacks:
                problems.append(f"{corner}: the {kind} arc of {name} has no table for the timed edges")
                continue
            check = "setup" if side == "max" else "hold"
            rows.append((group, direction, check, name, min(layout), min(model_slacks)))
    return rows, problems, skipped, several


def summary(values):
    worst = max(values, key=abs)
    return worst, statistics.median(values)


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "PORTS", "MODEL"))
    parser.add_argument("--config", default="signoff/cluster.toml")
    parser.add_argument("--sdc", default="constraints/cluster_common.sdc")
    parser.add_argument("--signoff", default="build/signoff/cluster")
    parser.add_argument("--layout", default="build/cluster/final.def")
    parser.add_argument("--limit-ps", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    files = [arguments.config, arguments.sdc, arguments.layout] + [path for _, ports, model in arguments.corner for path in (ports, model)]
    for path in files:
        if not os.path.isfile(path):
            print(f"model_vs_signoff: FAIL, {path} does not exist")
            return 1
    try:
        budgets, clock_settings = read_config(arguments.config)
        derates = read_derates(arguments.sdc)
        corners = []
        for corner, ports_path, model_path in arguments.corner:
            clocks, ports = read_ports(ports_path)
            corners.append((corner, ports_path, model_path, clocks, ports, model_arcs(model_path)))
    except (InputError, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print(f"model_vs_signoff: FAIL, {error}")
        return 1

    # Sign-off's facts, if they describe this layout
    notes = []
    report_path = os.path.join(arguments.signoff, "report.json")
    signoff_current = False
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        if sha256(arguments.layout) in report.get("inputs", {}).values():
            signoff_current = True
        else:
            notes.append(f"Sign-off's report ({report_path}) holds no input with the contents of {arguments.layout}, "
                         f"so it ran on another layout and its facts are not used.")
    else:
        notes.append(f"There is no sign-off report at {report_path}.")

    lines = ["Cluster timing model against the layout's port slacks, functional mode", "",
             "Sign-off's timing facts give each endpoint's worst slack alone, without the arrival, required time",
             "and slews that the model's arcs are read against, and list an input only where it starts some",
             "endpoint's worst path. The model is therefore compared with the port slacks that the layout tool",
             "computes on the final layout with the same constraints and parasitics (scripts/port_slacks.tcl).", ""]
    problems = []
    table = []
    crosscheck = []
    for corner, ports_path, model_path, clocks, ports, arcs in corners:
        rows, found, skipped, several = compare(corner, ports, clocks, arcs, budgets, clock_settings, derates)
        problems.extend(found)
        if not rows:
            problems.append(f"{corner}: no port could be compared")
            continue
        lines.append(f"{corner}: model {model_path}, port slacks {ports_path}; "
                     f"{len(skipped)} ports untimed in both ({', '.join(skipped[:4])}{', ...' if len(skipped) > 4 else ''})")
        if several:
            lines.append(f"{corner}: not compared, since the model times them from two clocks: {', '.join(several)}")
        # Sign-off's own slacks, where its facts list the port
        listed = {"max": {}, "min": {}}
        facts = os.path.join(arguments.signoff, "timing", "func", corner, "sta.tsv")
        if signoff_current and os.path.isfile(facts):
            listed = signoff_slacks(facts, ports)
        elif signoff_current:
            notes.append(f"Sign-off has no timing facts at {facts}.")

        groups = {}
        for group, direction, check, name, layout, model in rows:
            groups.setdefault((group, direction, check), []).append((name, layout, model))
            if model - layout > arguments.limit_ps:
                problems.append(f"{corner}: the model is {model - layout:.1f} ps optimistic on the {check} "
                                f"of {name} (layout {layout:.1f} ps, model {model:.1f} ps)")
        for (group, direction, check), members in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0], item[0][2])):
            budget = budget_of(members[0][0], budgets)
            budget_ns = budget["input_ns" if direction == "input" else "output_ns"][1 if check == "setup" else 0]
            differences = [model - layout for _, layout, model in members]
            worst, typical = summary(differences)
            side = "max" if check == "setup" else "min"
            signed = [listed[side][name] for name, _, _ in members if name in listed[side]]
            signoff_worst = "-"
            if signed:
                signoff_worst = f"{min(signed):.1f}" + ("" if len(signed) == len(members) else "*")
            table.append((corner, check, f"{group} {'in' if direction == 'input' else 'out'}", len(members),
                          budget_ns, signoff_worst, min(layout for _, layout, _ in members),
                          min(model for _, _, model in members), worst, typical))

        # How the layout's slacks compare with sign-off's, where it has them
        if any(listed.values()):
            for direction in ("input", "output"):
                for side, check in (("max", "setup"), ("min", "hold")):
                    pairs = [(name, layout) for _, d, c, name, layout, _ in rows if d == direction and c == check]
                    shared = [layout - listed[side][name] for name, layout in pairs if name in listed[side]]
                    if shared:
                        crosscheck.append((corner, check, direction, len(shared), len(pairs),
                                           min(shared), statistics.median(shared), max(shared)))
                    else:
                        crosscheck.append((corner, check, direction, 0, len(pairs), None, None, None))

    lines.append("")
    lines.append("Difference is the model's slack less the layout's (positive: the model is optimistic); worst is")
    lines.append(f"the largest in size, typical the median. Limit on optimism: {arguments.limit_ps:g} ps. Times in ps.")
    lines.append(f"The model's clock-to-output arcs are derated late {derates['late']:g} and early {derates['early']:g}, as "
                 f"{arguments.sdc} derates every cell; its setup and hold arcs already hold the derate.")
    lines.append("Sign-off worst is over the ports that sign-off's facts list (* where they list only some of the group).")
    lines.append("")
    header = ("corner", "check", "group", "ports", "budget ns", "sign-off worst", "layout worst", "model worst",
              "diff worst", "diff typical")
    widths = [6, 5, 13, 5, 9, 14, 12, 11, 10, 12]
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for corner, check, group, count, budget_ns, signoff_worst, layout, model, worst, typical in table:
        cells = [corner, check, group, str(count), f"{budget_ns:g}", signoff_worst, f"{layout:.1f}", f"{model:.1f}",
                 f"{worst:+.1f}", f"{typical:+.1f}"]
        lines.append("  ".join(cell.ljust(width) if position < 3 else cell.rjust(width)
                               for position, (cell, width) in enumerate(zip(cells, widths))))
    lines.append("")

    if crosscheck:
        lines.append("Layout's slacks less sign-off's, on the ports that sign-off's facts list (ps):")
        lines.append("")
        for corner, check, direction, shared, total, low, middle, high in crosscheck:
            if shared:
                lines.append(f"  {corner} {check:5} {direction:6}  {shared:4} of {total:4} ports listed, "
                             f"from {low:+.1f} to {high:+.1f}, median {middle:+.1f}")
            else:
                lines.append(f"  {corner} {check:5} {direction:6}     0 of {total:4} ports listed")
        lines.append("")
    lines.extend(notes)
    if problems:
        lines.append("")
        lines.append(f"{len(problems)} problems:")
        lines.extend(f"  {problem}" for problem in problems)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    compared = len(table)
    if problems:
        print(f"model_vs_signoff: FAIL, {len(problems)} problems, see {arguments.out}")
        return 1
    print(f"model_vs_signoff: PASS, {compared} port groups compared at {len(corners)} corners, "
          f"the model within {arguments.limit_ps:g} ps of optimism everywhere, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
