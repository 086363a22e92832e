#!/usr/bin/env python3
"""usage: tile_model_vs_flat.py --pair MODEL FLAT [--pair MODEL FLAT ...] [--limit-ps 5]
                            [--listed GROUP=CAUSE ...] --out FILE

Compares the tile's timing model with the flat check at the tile's pins.
MODEL and FLAT are what scripts/tile_pin_slacks.tcl wrote for one mode and
corner, through the model and flat. Every pin of every tile instance is
put in its port group (the interface prefix and the direction), and for
each group, check and session the worst slack of both readings is tabled
with the spread of the pins' differences (model less flat, so positive
where the model is optimistic). A group passes when every pin's difference
lies within the limit either way; a group outside it may be listed with its
cause (GROUP is as tabled, for example "coef out", and covers both checks).
It fails on a missing or unreadable input, on two files of different
sessions or pins, on a pin that one reading times and the other does not,
and on an unlisted group outside the limit."""

import argparse
import math
import os
import re
import statistics
import sys


class InputError(Exception):
    pass


# Port groups: the interface prefixes of the tile's ports
PREFIXES = ("halo_n", "halo_s", "halo_e", "halo_w", "row_in", "row_out", "col_in", "col_out",
            "coef", "vec0", "vec1", "vec2", "scalar", "ctrl", "status", "load", "unload",
            "scan_in", "scan_out")
SINGLES = ("rst_n", "test_mode", "scan_en")
CLOCKS = ("clk",)


def group_of(port, direction):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in SINGLES:
        group = base
    else:
        group = next((prefix for prefix in PREFIXES if base == prefix or base.startswith(prefix + "_")), None)
        if group is None:
            raise InputError(f"port {port} belongs to no port group")
    return f"{group} {'in' if direction == 'input' else 'out'}"


def slack(text, path, number):
    if text == "INF":
        return None
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{path}:{number}: unreadable slack {text!r}") from None
    if not math.isfinite(value):
        raise InputError(f"{path}:{number}: unreadable slack {text!r}")
    return value


def read_pins(path):
    """(level, mode, corner) and {(instance, port): (direction, setup, hold)}"""
    session = None
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "session" and len(fields) == 4 and session is None:
                session = tuple(fields[1:])
                continue
            if fields[0] == "pin" and len(fields) == 6 and fields[3] in ("input", "output"):
                key = (fields[1], fields[2])
                if key in pins:
                    raise InputError(f"{path}:{number}: {fields[1]}/{fields[2]} listed twice")
                pins[key] = (fields[3], slack(fields[4], path, number), slack(fields[5], path, number))
                continue
            raise InputError(f"{path}:{number}: cannot read {line.strip()!r}")
    if session is None or not pins:
        raise InputError(f"{path} names no session or lists no pins")
    return session, pins


def compare(model_path, flat_path):
    """Rows by (group, check) of (instance, port, model, flat), and the problems."""
    (model_level, mode, corner), model = read_pins(model_path)
    (flat_level, flat_mode, flat_corner), flat = read_pins(flat_path)
    if (model_level, flat_level) != ("model", "flat"):
        raise InputError(f"{model_path} is a {model_level} session and {flat_path} a {flat_level} one, "
                         f"not model and flat")
    if (mode, corner) != (flat_mode, flat_corner):
        raise InputError(f"{model_path} is {mode} at {corner} and {flat_path} {flat_mode} at {flat_corner}")
    if set(model) != set(flat):
        missing = sorted(set(model) ^ set(flat))
        raise InputError(f"{model_path} and {flat_path} list different pins ({len(missing)}, first "
                         f"{'/'.join(missing[0])})")
    groups = {}
    problems = []
    untimed = 0
    for key in sorted(model):
        direction, model_setup, model_hold = model[key]
        flat_direction, flat_setup, flat_hold = flat[key]
        if direction != flat_direction:
            raise InputError(f"{'/'.join(key)} is an {direction} in {model_path} and an {flat_direction} in {flat_path}")
        if key[1] in CLOCKS:
            continue
        group = group_of(key[1], direction)
        for check, through_model, through_flat in (("setup", model_setup, flat_setup), ("hold", model_hold, flat_hold)):
            if through_model is None and through_flat is None:
                untimed += 1
                continue
            if through_model is None or through_flat is None:
                problems.append(f"{mode} {corner}: the {check} of {'/'.join(key)} is timed only "
                                f"{'flat' if through_model is None else 'through the model'}")
                continue
            groups.setdefault((group, check), []).append((key[0], key[1], through_model, through_flat))
    return (mode, corner), groups, problems, untimed


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("MODEL", "FLAT"))
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--listed", action="append", default=[], metavar="GROUP=CAUSE")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    listed = {}
    for entry in arguments.listed:
        group, separator, cause = entry.partition("=")
        if not separator or not cause.strip():
            print(f"tile_model_vs_flat: FAIL, --listed {entry!r} gives no cause")
            return 1
        listed[group.strip()] = cause.strip()
    for path in (path for pair in arguments.pair for path in pair):
        if not os.path.isfile(path):
            print(f"tile_model_vs_flat: FAIL, {path} does not exist")
            return 1

    table = []
    problems = []
    outside = {}
    try:
        for model_path, flat_path in arguments.pair:
            (mode, corner), groups, found, untimed = compare(model_path, flat_path)
            problems.extend(found)
            if not groups:
                problems.append(f"{mode} {corner}: no pin is timed in both {model_path} and {flat_path}")
            for (group, check), members in sorted(groups.items(), key=lambda item: (item[0][0].split()[1], item[0])):
                differences = [through_model - through_flat for _, _, through_model, through_flat in members]
                worst = max(range(len(members)), key=lambda index: abs(differences[index]))
                table.append((mode, corner, check, group, len(members),
                              min(member[2] for member in members), min(member[3] for member in members),
                              min(differences), max(differences), statistics.median(differences),
                              f"{members[worst][0]}/{members[worst][1]}"))
                if max(abs(value) for value in differences) > arguments.limit_ps:
                    outside.setdefault(group, []).append(f"{mode} {corner} {check}")
    except (InputError, OSError) as error:
        print(f"tile_model_vs_flat: FAIL, {error}")
        return 1

    lines = ["Tile timing model against the flat check at the tile's pins", "",
             "Slack through each pin of every tile instance, through the model and flat, in ps. Difference is",
             "the model's slack less the flat one, pin by pin (positive: the model is optimistic); the worst",
             f"pin is the one with the largest difference in size. Limit: {arguments.limit_ps:g} ps either way.", ""]
    header = ("mode", "corner", "check", "group", "pins", "model worst", "flat worst", "diff least",
              "diff most", "diff median", "worst pin")
    widths = [7, 6, 5, 12, 5, 11, 10, 10, 9, 11, 9]
    lines.append("  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for mode, corner, check, group, count, model_worst, flat_worst, least, most, median, pin in table:
        cells = [mode, corner, check, group, str(count), f"{model_worst:.1f}", f"{flat_worst:.1f}",
                 f"{least:+.1f}", f"{most:+.1f}", f"{median:+.1f}", pin]
        lines.append("  ".join(cell.ljust(width) if position < 4 or position == 10 else cell.rjust(width)
                               for position, (cell, width) in enumerate(zip(cells, widths))).rstrip())
    lines.append("")
    for group in sorted(outside):
        if group in listed:
            lines.append(f"Outside the limit, listed: {group} ({', '.join(outside[group])}): {listed[group]}")
        else:
            problems.append(f"{group} lies outside {arguments.limit_ps:g} ps ({', '.join(outside[group])}) "
                            f"and is not listed with a cause")
    for group in sorted(set(listed) - set(outside)):
        lines.append(f"Listed but within the limit: {group}")
    if problems:
        lines.append("")
        lines.append(f"{len(problems)} problems:")
        lines.extend(f"  {problem}" for problem in problems)

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        print(f"tile_model_vs_flat: FAIL, {len(problems)} problems, see {arguments.out}")
        return 1
    print(f"tile_model_vs_flat: PASS, {len(table)} group checks in {len(arguments.pair)} sessions, "
          f"{len(outside)} groups outside {arguments.limit_ps:g} ps and listed, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
