#!/usr/bin/env python3
"""usage: power_split.py [--out FILE] NAME=RUN [NAME=RUN...]

Splits the power of sign-off runs (the folder that `signoff run` wrote for
one configuration) into the level's own cells, its hardened blocks (the
tiles) and its SRAM macros. The total and the macros' share are sign-off's
figures power_mw and macro_power_mw in report.json; the SRAMs' share is the
sum of their instances in power/instances.tsv, and the tiles' share is the
macros' less the SRAMs'. Fails on a missing file or figure, a row that it
cannot read, an SRAM that the instance list lacks, or shares that do not add
up to the total within 0.01 mW.
"""

import argparse
import csv
import json
import os
import sys

SRAM_PREFIX = "fake"


class SplitError(Exception):
    pass


def split(run):
    report = os.path.join(run, "report.json")
    instances = os.path.join(run, "power", "instances.tsv")
    for path in (report, instances):
        if not os.path.isfile(path):
            raise SplitError(f"{path} does not exist")
    try:
        figures = json.load(open(report))["figures"]
        total = float(figures["power_mw"])
        macros = float(figures["macro_power_mw"])
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        raise SplitError(f"{report}: no power_mw and macro_power_mw ({error})")
    srams = 0.0
    sram_count = 0
    cells = 0.0
    with open(instances, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise SplitError(f"{instances} has no instance, cell and total_w columns")
        for number, row in enumerate(reader, start=2):
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise SplitError(f"{instances} line {number}: unreadable power {row.get('total_w')!r}")
            if row["cell"].startswith(SRAM_PREFIX):
                srams += watts * 1e3
                sram_count += 1
            elif not row["cell"].startswith("bcg_"):
                cells += watts * 1e3
    if macros > 0 and sram_count == 0:
        raise SplitError(f"{instances} lists no SRAM, though sign-off counts {macros:.2f} mW of macros")
    tiles = macros - srams
    if tiles < -0.01:
        raise SplitError(f"the SRAMs' {srams:.2f} mW exceed the macros' {macros:.2f} mW")
    own = total - macros
    if abs(own - cells) > 0.01:
        raise SplitError(f"the cells' {cells:.2f} mW in {instances} differ from power_mw less macro_power_mw, {own:.2f} mW")
    return total, own, max(tiles, 0.0), srams, sram_count


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    lines = [f"{'run':<16} {'total mW':>9} {'own cells':>10} {'tiles':>9} {'SRAMs':>9}"]
    try:
        for item in arguments.runs:
            name, separator, run = item.partition("=")
            if not separator:
                raise SplitError(f"{item}: give NAME=RUN")
            total, own, tiles, srams, count = split(run)
            lines.append(f"{name:<16} {total:>9.2f} {own:>10.2f} {tiles:>9.2f} {srams:>9.2f}")
    except (SplitError, OSError) as error:
        print(f"power_split: FAIL, {error}")
        return 1
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text + "\n")
    print(f"power_split: PASS, {len(arguments.runs)} runs split")
    return 0


if __name__ == "__main__":
    sys.exit(main())
