#!/usr/bin/env python3
"""usage: phase_skew.py [--limit 100] CLOCK_REPORT

Reads the "skew NAME CORNER PS" lines of the cluster's final clock report
(flow/final_cluster.tcl) and fails when the skew within any shift phase is
over the limit, in ps, at either corner. The phases are the branches that
share a scan clock: group0 with the ring branch (group0_ring), group1,
group2 and group3; each must be given at the slow and the fast corner. Every
skew line is held to the limit, the parts of a phase (group0, ring) too. A
skew line of another form, a missing phase or a missing report fails."""

import argparse
import re
import sys

PHASES = ("group0_ring", "group1", "group2", "group3")
CORNERS = ("slow", "fast")
LINE = re.compile(r"skew (\S+) (slow|fast) (-?[0-9]+(?:\.[0-9]+)?)")


def read_skews(path):
    """{(name, corner): ps} from the report's skew lines; raises ValueError
    on a skew line that does not parse or that is given twice."""
    skews = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text.startswith("skew"):
                continue
            match = LINE.fullmatch(text)
            if not match:
                raise ValueError(f"{path}:{number}: unparsed skew line: {text}")
            key = (match.group(1), match.group(2))
            if key in skews:
                raise ValueError(f"{path}:{number}: skew {key[0]} {key[1]} given twice")
            skews[key] = float(match.group(3))
    return skews


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=100.0)
    arguments = parser.parse_args()

    try:
        skews = read_skews(arguments.report)
    except (OSError, ValueError) as error:
        print(f"phase_skew: FAIL, {error}")
        return 1
    missing = [f"{name} {corner}" for name in PHASES for corner in CORNERS if (name, corner) not in skews]
    if missing:
        print(f"phase_skew: FAIL, {arguments.report} gives no skew for {', '.join(missing)}")
        return 1
    over = []
    for (name, corner), value in sorted(skews.items()):
        mark = "over" if value > arguments.limit else "within"
        print(f"{name} {corner} {value:.1f} ps {mark}")
        if value > arguments.limit:
            over.append(f"{name} {corner} {value:.1f} ps")
    worst = max(skews[(name, corner)] for name in PHASES for corner in CORNERS)
    if over:
        print(f"phase_skew: FAIL, over {arguments.limit:g} ps: {', '.join(over)}")
        return 1
    print(f"phase_skew: PASS, skew within a shift phase at most {worst:.1f} ps over {len(PHASES)} phases "
          f"and {len(CORNERS)} corners, limit {arguments.limit:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
