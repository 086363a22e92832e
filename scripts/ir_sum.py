#!/usr/bin/env python3
"""usage: ir_sum.py [--pair MODE=TILE_REPORT,CLUSTER_REPORT]... [--scale 1.25] [--limit 3.0]

Adds the tile's static drop to the cluster's on each rail, in each mode, from
the sign-off reports (report.json, items drop/NET of the check ir), scales the
sum to 1.25 times the power and holds it to 3% of the supply. By default the
pairs are func = build/signoff/tile and build/signoff/cluster, and shift =
build/signoff/tile-shift and build/signoff/cluster-shift."""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_PAIRS = {
    "func": ("build/signoff/tile/report.json", "build/signoff/cluster/report.json"),
    "shift": ("build/signoff/tile-shift/report.json", "build/signoff/cluster-shift/report.json"),
}
DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?) % ")
MODE_TEXT = re.compile(r"\bmode (\S+), corner ")


class ReportError(Exception):
    pass


def read_drops(path, mode):
    """Drop in percent of the supply for each rail, from one report."""
    if not os.path.isfile(path):
        raise ReportError(f"{path} does not exist")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path} cannot be read: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks:
        raise ReportError(f"{path} has no ir check (run without it?)")
    ir = checks["ir"]
    if ir.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path}: the ir check ended as {ir.get('status')!r}")

    # The power that the drop rests on must be the mode's
    power_items = {item.get("name"): item for item in checks.get("power", {}).get("items", [])}
    total = power_items.get("total")
    if total is None:
        raise ReportError(f"{path} has no power total, so its mode is unknown")
    match = MODE_TEXT.search(total.get("text", ""))
    if not match:
        raise ReportError(f"{path}: cannot read the mode in {total.get('text')!r}")
    if match.group(1) != mode:
        raise ReportError(f"{path} gives power in mode {match.group(1)}, not {mode}")

    drops = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        text = item.get("text", "")
        number = DROP_TEXT.match(text)
        if not number:
            raise ReportError(f"{path}: cannot read the drop in {name}: {text!r}")
        drops[name[len("drop/"):]] = float(number.group(1))
    if not drops:
        raise ReportError(f"{path}: the ir check has no drop/NET items")
    return report.get("name", "?"), drops


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pair", action="append", default=[])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0)
    arguments = parser.parse_args()

    pairs = {}
    if arguments.pair:
        for text in arguments.pair:
            mode, _, paths = text.partition("=")
            tile, _, cluster = paths.partition(",")
            if not mode or not tile or not cluster:
                print(f"ir_sum: FAIL, cannot read --pair {text!r}")
                return 1
            pairs[mode] = (tile, cluster)
    else:
        pairs = {mode: tuple(os.path.join(ROOT, path) for path in paths)
                 for mode, paths in DEFAULT_PAIRS.items()}

    failed = False
    worst = None
    for mode, (tile_path, cluster_path) in pairs.items():
        try:
            tile_name, tile_drops = read_drops(tile_path, mode)
            cluster_name, cluster_drops = read_drops(cluster_path, mode)
        except ReportError as error:
            print(f"{mode:6} FAIL  {error}")
            failed = True
            continue
        rails = sorted(set(tile_drops) | set(cluster_drops))
        for rail in rails:
            if rail not in tile_drops or rail not in cluster_drops:
                where = tile_name if rail not in tile_drops else cluster_name
                print(f"{mode:6} FAIL  {rail}: no drop in {where}")
                failed = True
                continue
            total = arguments.scale * (tile_drops[rail] + cluster_drops[rail])
            verdict = "pass" if total <= arguments.limit else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{mode:6} {verdict:5} {rail}: ({tile_drops[rail]:.3f}% {tile_name} + "
                  f"{cluster_drops[rail]:.3f}% {cluster_name}) x {arguments.scale:g} = {total:.3f}% "
                  f"(at most {arguments.limit:g}%)")
            if worst is None or total > worst[0]:
                worst = (total, rail, mode)

    summary = f"worst {worst[0]:.3f}% on {worst[1]} in {worst[2]}" if worst else "no drop read"
    verdict = "FAIL" if failed or worst is None else "PASS"
    print(f"ir_sum: {verdict}, tile plus cluster drop at {arguments.scale:g} times the power, "
          f"{summary}, limit {arguments.limit:g}%")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
