#!/usr/bin/env python3
"""usage: kit_models.py OUTPUT.v

Writes the kit's cell models for gate-level simulation in all three
flavours (_R, _L, _SL) into one file. The kit ships RVT models only; the
LVT and SLVT copies differ only in the module names."""

import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]


def model_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise SystemExit("kit_models: neither PLATFORM_DIR nor FLOW_HOME is set")
        platform = os.path.join(flow_home, "platforms", "asap7")
    return os.path.join(platform, "verilog", "stdcell")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[0], file=sys.stderr)
        return 2
    output = sys.argv[1]
    folder = model_folder()
    texts = []
    for name in KIT_FILES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            print(f"kit_models: FAIL, {path} is missing", file=sys.stderr)
            return 1
        with open(path) as handle:
            texts.append(handle.read())
    rvt = "\n".join(texts)
    modules = len(re.findall(r"^module \w+_ASAP7_75t_R\b", rvt, re.M))
    if modules < 200:
        print(f"kit_models: FAIL, only {modules} cell models found in {folder}", file=sys.stderr)
        return 1

    # UDPs are shared by all flavours, so the copies leave them out
    cells_only = re.sub(r"^primitive\b.*?^endprimitive\b", "", rvt, flags=re.M | re.S)
    parts = [rvt]
    for flavour in ("L", "SL"):
        parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", cells_only))

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(parts))
    print(f"kit_models: {modules} cells in three flavours written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
