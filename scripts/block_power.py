#!/usr/bin/env python3
"""usage: block_power.py --run RUN --macro NAME --include CONFIG [--out FILE]

Writes a sign-off configuration that includes CONFIG and sets
power.macro_mw.NAME to the power_mw of the sign-off run RUN, so that each copy
of a hardened block counts with the power of a run that sign-off does not
take as the block's own (a run with --only ends PARTIAL). Fails unless RUN's
power check passed and gives its power.
"""

import argparse
import json
import os
import sys


def block_power(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise ValueError(f"{path} has no power check")
    if power.get("status") != "pass":
        raise ValueError(f"{path}: the power check ended as {power.get('status')!r}")
    try:
        milliwatts = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        raise ValueError(f"{path} gives no power_mw")
    if not milliwatts > 0:
        raise ValueError(f"{path} gives {milliwatts} mW")
    return path, report.get("name", "?"), milliwatts


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()
    try:
        path, name, milliwatts = block_power(arguments.run)
    except (ValueError, OSError) as error:
        print(f"block_power: FAIL, {error}", file=sys.stderr)
        return 1
    text = (f"# Written by scripts/block_power.py: each {arguments.macro} counts with the power of\n"
            f"# the run {name} ({path})\n"
            f"include = [\"{arguments.include}\"]\n\n"
            f"[power]\n"
            f"macro_mw.{arguments.macro} = {milliwatts!r}\n")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"block_power: PASS, {arguments.macro} at {milliwatts:.3f} mW from {path}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
