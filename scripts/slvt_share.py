#!/usr/bin/env python3
"""usage: slvt_share.py [--top TOP] [--limit 35] NETLIST...

Counts the kit cells of one level in a Verilog netlist, through the modules
that the files define, and fails when SLVT cells (_ASAP7_75t_SL) are more
than 35% of them. Fill, tap and decap cells are left out, and so are macros
and hardened blocks that the files do not define."""

import argparse
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def count(modules, module_name, totals, outside, multiplier=1, stack=()):
    if module_name in stack:
        raise netlist.NetlistError(f"module {module_name} instantiates itself")
    module = modules[module_name]
    for instance in module.instances:
        master = instance.master
        if master in modules:
            count(modules, master, totals, outside, multiplier, stack + (module_name,))
        elif netlist.is_physical_only(master):
            totals["physical"] += multiplier
        elif netlist.is_kit_cell(master):
            flavour = netlist.KIT_SUFFIX.search(master).group(1)
            totals[FLAVOURS[flavour]] += multiplier
        else:
            outside[master] += multiplier


def main():
    usage, _, description = __doc__.partition("\n\n")
    parser = argparse.ArgumentParser(usage=usage.replace("usage: ", ""), description=description,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=float, default=35.0)
    arguments = parser.parse_args()

    for path in arguments.netlists:
        if not os.path.isfile(path):
            print(f"slvt_share: FAIL, {path} does not exist")
            return 1
    try:
        modules = netlist.parse_files(arguments.netlists)
        top = netlist.find_top(modules, arguments.top)
        totals = Counter()
        outside = Counter()
        count(modules, top, totals, outside)
    except netlist.NetlistError as error:
        print(f"slvt_share: FAIL, {error}")
        return 1

    counted = totals["SLVT"] + totals["LVT"] + totals["RVT"] + totals["SRAM"]
    if counted == 0:
        print(f"slvt_share: FAIL, no kit cells found in {top}")
        return 1
    share = 100.0 * totals["SLVT"] / counted
    left_out = [f"{totals['physical']} fill, tap and decap cells"]
    for master, number in sorted(outside.items()):
        left_out.append(f"{number} {master}")
    print(f"{top}: {counted} cells counted: {totals['LVT']} LVT, {totals['SLVT']} SLVT, "
          f"{totals['RVT']} RVT" + (f", {totals['SRAM']} SRAM-flavour" if totals["SRAM"] else ""))
    print(f"left out: {', '.join(left_out)}")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"slvt_share: {verdict}, {top} has {share:.1f}% SLVT cells ({totals['SLVT']} of {counted}), "
          f"limit {arguments.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
