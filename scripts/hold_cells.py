#!/usr/bin/env python3
"""usage: hold_cells.py DEF [DEF...]

Counts the hold cells (instances named hold*) of each routed DEF by the kind
of pin that their chain ends on: a flip-flop's D or SI pin, a tile's input,
an SRAM pin, an output port or a gate. A chain is followed through other hold
cells to the pins beyond it. Fails on a DEF without COMPONENTS or NETS, or
with a hold cell whose output drives nothing.
"""

import collections
import re
import sys


def fail(message):
    print(f"hold_cells: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "\nCOMPONENTS" not in text or "END COMPONENTS" not in text or "\nNETS" not in text:
        fail(f"{path} has no COMPONENTS or NETS section")
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = dict(re.findall(r"^\s+- (\S+) (\S+)", components, re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    loads = collections.defaultdict(list)
    output_net = {}
    for block in re.split(r"\n\s+- ", nets)[1:]:
        name = block.split()[0]
        head = block.split(" + ")[0]
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance in masters and instance.startswith("hold") and pin == "Y":
                output_net[instance] = name
            else:
                loads[name].append((instance, pin))
    return masters, loads, output_net


def kind(masters, instance, pin):
    if instance == "PIN":
        return "output port"
    master = masters.get(instance, "")
    if master == "bcg_tile":
        return "tile input"
    if master.startswith("fake"):
        return "SRAM pin"
    if master.startswith("SDF"):
        return "scan SI" if pin == "SI" else "flip-flop D"
    return "gate"


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[0])
        return 2
    for path in sys.argv[1:]:
        masters, loads, output_net = read(path)
        counts = collections.Counter()
        holds = [name for name in masters if name.startswith("hold")]
        for name in holds:
            if name not in output_net:
                fail(f"{path}: hold cell {name} drives no net")
            ends = set()
            queue = [output_net[name]]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for instance, pin in loads[net]:
                    if instance.startswith("hold") and instance in output_net:
                        queue.append(output_net[instance])
                    else:
                        ends.add(kind(masters, instance, pin))
            counts[" + ".join(sorted(ends)) or "nothing"] += 1
        if counts.get("nothing"):
            fail(f"{path}: {counts['nothing']} hold cells end on no pin")
        print(f"hold_cells: {path}: {len(holds)} hold cells")
        for label, number in counts.most_common():
            print(f"  {number:7d}  {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
