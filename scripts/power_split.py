#!/usr/bin/env python3
"""usage: power_split.py [--out FILE] NAME=RUN,CONFIG[,VAR=VALUE...] ...

Splits the power of sign-off runs (the folder that `signoff run` wrote for
one configuration) into the level's own cells, its hardened blocks (the
tiles) and its SRAMs, each SRAM share apart as what its model gives and what
the configuration adds. CONFIG is the configuration that the run was made
with, and VAR=VALUE repeats its -D settings.

Each part is read where the run states it. The timer's figure of every
instance is in power/instances.tsv (a hardened block's model carries no
power, so its row is zero). A hardened block (a macro with its own GDS) adds
for each copy the power of its own run, which a note of the power check
gives, or else the configuration's power.macro_mw; an SRAM adds
power.macro_mw. A note must say that power.macro_mw was applied. Fails on a
missing file, figure, note or column, on a line or note that it cannot read,
and when the parts do not make up sign-off's power_mw and macro_power_mw
within 0.01 mW.
"""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE_MW = 0.01
BLOCK_NOTE = re.compile(r"^each (\S+) counts with the (\d+(?:\.\d+)?) mW of its own run$")
ADDED_NOTE = re.compile(r"^the power of (.+?) is only what Liberty and power\.macro_mw state\b")
VARIABLE = re.compile(r"\$\{?(\w+)\}?")


class SplitError(Exception):
    pass


def expand(text, variables, path):
    def substitute(match):
        name = match.group(1)
        if name not in variables:
            raise SplitError(f"{path}: ${name} is not among its [vars]")
        return variables[name]
    return VARIABLE.sub(substitute, text)


def read_config(path, overrides):
    """Macros of a configuration and its includes, whether each is hardened
    (has its own GDS), and power.macro_mw."""
    def load(name):
        full = os.path.join(ROOT, name)
        if not os.path.isfile(full):
            raise SplitError(f"{name} does not exist")
        try:
            with open(full, "rb") as handle:
                return tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            raise SplitError(f"{name} cannot be read: {error}")

    variables = dict(overrides)
    macros = {}
    added = {}
    pending = [path]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        table = load(name)
        for key, value in table.get("vars", {}).items():
            variables.setdefault(key, str(value))
        for macro in table.get("macro", []):
            macros[macro["name"]] = macros.get(macro["name"], False) or "gds" in macro
        for cell, milliwatts in table.get("power", {}).get("macro_mw", {}).items():
            if cell in added and added[cell] != float(milliwatts):
                raise SplitError(f"{name}: power.macro_mw.{cell} is set twice")
            added[cell] = float(milliwatts)
        includes = table.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            pending.append(expand(include, variables, name))
    return macros, added


def read_report(run):
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        raise SplitError(f"{report} does not exist")
    try:
        with open(report) as handle:
            content = json.load(handle)
        figures = content["figures"]
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
    except (KeyError, TypeError, ValueError) as error:
        raise SplitError(f"{report}: no power_mw and macro_power_mw ({error})")
    power = content.get("checks", {}).get("power")
    if not isinstance(power, dict) or not isinstance(power.get("notes"), list):
        raise SplitError(f"{report} has no notes of the power check")
    return report, total, macros, power["notes"]


def read_notes(report, notes):
    """Per-copy power of each hardened block, and the macros given power.macro_mw."""
    blocks = {}
    added_to = set()
    for note in notes:
        if "of its own run" in note:
            match = BLOCK_NOTE.match(note)
            if not match:
                raise SplitError(f"{report}: cannot read the note {note!r}")
            blocks[match.group(1)] = float(match.group(2))
        elif "power.macro_mw" in note:
            match = ADDED_NOTE.match(note)
            if not match:
                raise SplitError(f"{report}: cannot read the note {note!r}")
            added_to.update(name.strip() for name in match.group(1).split(","))
    return blocks, added_to


def read_instances(run, macro_names):
    """Timer's power in mW of the level's own cells, and of each macro by cell."""
    path = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise SplitError(f"{path} does not exist")
    cells = 0.0
    macros = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise SplitError(f"{path} has no instance, cell and total_w columns")
        for number, row in enumerate(reader, start=2):
            try:
                milliwatts = float(row["total_w"]) * 1e3
            except (TypeError, ValueError):
                raise SplitError(f"{path} line {number}: unreadable power {row.get('total_w')!r}")
            cell = row["cell"]
            if cell in macro_names:
                count, power = macros.get(cell, (0, 0.0))
                macros[cell] = (count + 1, power + milliwatts)
            else:
                cells += milliwatts
    return path, cells, macros


def split(run, config, overrides):
    macro_names, configured = read_config(config, overrides)
    report, total, macro_total, notes = read_report(run)
    blocks, added_to = read_notes(report, notes)
    instances, cells, macros = read_instances(run, macro_names)

    parts = {"cells": cells, "tiles": 0.0, "sram_model": 0.0, "sram_added": 0.0}
    counts = []
    for cell, (count, model) in sorted(macros.items()):
        if macro_names[cell]:
            if cell in blocks:
                if cell in configured and abs(configured[cell] - blocks[cell]) > 0.0005:
                    raise SplitError(f"{report} counts each {cell} with {blocks[cell]} mW, "
                                     f"but {config} sets power.macro_mw.{cell} = {configured[cell]}")
                each = blocks[cell]
            elif cell in configured and cell in added_to:
                each = configured[cell]
            else:
                raise SplitError(f"{report}: no note counts {cell} with its own run or with power.macro_mw")
            parts["tiles"] += model + count * each
            counts.append(f"{count} {cell} at {each:.3f} mW")
        else:
            parts["sram_model"] += model
            if cell in configured:
                if cell not in added_to:
                    raise SplitError(f"{report}: no note says that power.macro_mw was added to {cell}")
                parts["sram_added"] += count * configured[cell]
                counts.append(f"{count} {cell} + {configured[cell]:.1f} mW")
            else:
                counts.append(f"{count} {cell}")
    missing = set(blocks) - set(macros)
    if missing:
        raise SplitError(f"{report} counts {', '.join(sorted(missing))}, which {instances} lacks")

    own = total - macro_total
    if abs(own - cells) > TOLERANCE_MW:
        raise SplitError(f"the cells' {cells:.2f} mW in {instances} differ from power_mw less "
                         f"macro_power_mw, {own:.2f} mW")
    macro_sum = parts["tiles"] + parts["sram_model"] + parts["sram_added"]
    if abs(macro_sum - macro_total) > TOLERANCE_MW:
        raise SplitError(f"the tiles and SRAMs make {macro_sum:.2f} mW, but {report} gives "
                         f"macro_power_mw {macro_total:.2f} mW")
    return total, parts, counts


def parse_run(item):
    name, separator, rest = item.partition("=")
    fields = rest.split(",")
    if not separator or not name or len(fields) < 2 or not fields[0] or not fields[1]:
        raise SplitError(f"{item}: give NAME=RUN,CONFIG[,VAR=VALUE...]")
    overrides = {}
    for setting in fields[2:]:
        variable, equals, value = setting.partition("=")
        if not equals or not variable:
            raise SplitError(f"{item}: {setting!r} is not VAR=VALUE")
        overrides[variable] = value
    return name, fields[0], fields[1], overrides


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    lines = [f"{'run':<16} {'total mW':>9} {'own cells':>10} {'tiles':>9} {'SRAM model':>11} {'SRAM added':>11}"]
    details = []
    try:
        for item in arguments.runs:
            name, run, config, overrides = parse_run(item)
            total, parts, counts = split(run, config, overrides)
            lines.append(f"{name:<16} {total:>9.2f} {parts['cells']:>10.2f} {parts['tiles']:>9.2f} "
                         f"{parts['sram_model']:>11.2f} {parts['sram_added']:>11.2f}")
            details.append(f"{name}: {'; '.join(counts) if counts else 'no macros'}")
    except (SplitError, OSError) as error:
        print(f"power_split: FAIL, {error}")
        return 1
    text = "\n".join(lines + [""] + details)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    print(f"power_split: PASS, {len(arguments.runs)} runs split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
