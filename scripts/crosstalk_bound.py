#!/usr/bin/env python3
"""usage: crosstalk_bound.py [options]

Bounds the effect of coupling capacitance on the delay of both levels and of
the flat cluster. Every sign-off SPEF must hold coupling entries. Each
session (scripts/crosstalk_bound.tcl in sta) reads a level's parasitics
twice: with the coupling removed for early arrivals and doubled for late
ones, from a copy written at run time outside the repository. Setup is
judged at the slow corner and hold at the fast, in every mode that the
level's sign-off configuration lists. Fails on a SPEF without coupling
entries, on a session that does not end with a parsed result, and on a
bounded slack below zero.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from concurrent.futures import ThreadPoolExecutor

CORNERS = {"slow": "SS", "fast": "FF"}
CHECKS = {"slow": "setup", "fast": "hold"}
GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeram7_64x256", "fakeregfile_64x64"]
UNITS_FF = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
NET_LIST_LENGTH = 20
NET_LEAST_COUPLING_FF = 1.0


class BoundError(Exception):
    pass


def scale(value, factor):
    return ":".join(f"{float(part) * factor:.6g}" for part in value.split(":"))


def first(value):
    return float(value.split(":")[0])


def double_coupling(source, target):
    """Copies a SPEF with every coupling capacitor doubled, and returns its
    coupling count, the coupling and ground capacitance in fF and each net's
    (coupling, ground, loads)."""
    names = {}
    nets = {}
    unit = 1e3
    couplings = 0
    coupling_total = 0.0
    ground_total = 0.0
    section = None
    block = []
    net = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if net is None:
                if fields[:1] == ["*C_UNIT"] and len(fields) == 3:
                    if fields[2].upper() not in UNITS_FF:
                        raise BoundError(f"{source}: unknown capacitance unit {fields[2]}")
                    unit = float(fields[1]) * UNITS_FF[fields[2].upper()]
                elif len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                if fields[:1] == ["*D_NET"]:
                    net = [fields[1], 0.0, 0.0, 0]
                    block = [fields]
                    section = None
                else:
                    writer.write(line)
                continue
            if fields[:1] == ["*END"]:
                writer.write(f"*D_NET {block[0][1]} {first(block[0][2]) + net[1] / unit:.6g}\n")
                for entry in block[1:]:
                    if isinstance(entry, tuple):
                        writer.write(f"{entry[0]} {entry[1]} {entry[2]} {scale(entry[3], 2.0)}\n")
                    else:
                        writer.write(" ".join(entry) + "\n")
                writer.write(line)
                nets[names.get(net[0], net[0])] = (net[1], net[2], net[3])
                net = None
                continue
            if fields[:1] and fields[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = fields[0]
                block.append(fields)
                continue
            if section == "*CAP" and len(fields) == 4:
                couplings += 1
                value = first(fields[3]) * unit
                net[1] += value
                coupling_total += value
                block.append(tuple(fields))
                continue
            if section == "*CAP" and len(fields) == 3:
                value = first(fields[2]) * unit
                net[2] += value
                ground_total += value
            elif section == "*CONN" and fields[:1] == ["*I"] and len(fields) >= 3 and fields[2] == "I":
                net[3] += 1
            block.append(fields)
    if net is not None:
        raise BoundError(f"{source}: net {net[0]} has no *END")
    return couplings, coupling_total, ground_total, nets


def modes_of(config):
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    modes = {}
    for entry in data.get("mode", []):
        if len(entry.get("sdc", [])) != 1:
            raise BoundError(f"{config}: mode {entry.get('name')} must list exactly one SDC")
        modes[entry["name"]] = entry["sdc"][0]
    if not modes:
        raise BoundError(f"{config} lists no [[mode]]")
    return modes


def need(path):
    if not os.path.isfile(path):
        raise BoundError(f"{path} does not exist")
    return path


def libraries(platform, corner, run):
    found = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            folder = os.path.join(platform, "lib", "NLDM")
            names = sorted(name for name in os.listdir(folder)
                           if re.fullmatch(rf"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2\d+\.lib(\.gz)?", name))
            if not names:
                raise BoundError(f"no library for {group} {flavour} {corner} under {folder}")
            # The kit's first release of each, as sign-off reads it
            library = os.path.join(folder, names[0])
            # Sign-off's own copy, where it made one (the clock gates' timing)
            copy = os.path.join(run, "liberty") + os.path.abspath(library).removesuffix(".gz")
            found.append(copy if os.path.isfile(copy) else library)
    found += [need(os.path.join(platform, "lib", "NLDM", f"{macro}.lib")) for macro in MACROS]
    return found


def tile_instances(netlist, tile):
    with open(netlist) as handle:
        text = handle.read()
    return sorted(set(re.findall(rf"^\s*{re.escape(tile)}\s+(\S+)\s*\(", text, re.M)))


def tcl_list(items):
    return " ".join("{}" if item == "" else "{" + item + "}" for item in items)


def run_session(session, arguments):
    level, mode, corner, environment = session
    log = os.path.join(arguments.out, f"{level}-{mode}-{corner}.log")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
               "scripts/crosstalk_bound.tcl"]
    if level == "flat" and arguments.lock:
        command = ["flock", arguments.lock] + command
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["timeout", str(arguments.timeout)] + command, stdout=handle,
                                    stderr=subprocess.STDOUT, env={**os.environ, **environment}).returncode
        except OSError as error:
            status = None
            handle.write(f"{error}\n")
    with open(log) as handle:
        text = handle.read()
    verdicts = re.findall(r"^crosstalk_bound: (PASS|FAIL), (.*)$", text, re.M)
    figures = {}
    match = re.search(rf"^XTALK {level} {mode} {corner} (setup|hold)_ps (\S+) tns_ps (\S+) failing_endpoints (\d+)$",
                      text, re.M)
    if match:
        figures = {"slack": float(match.group(2)), "tns": float(match.group(3)), "failing": int(match.group(4))}
    match = re.search(rf"^XTALK {level} {mode} {corner} setup_without_common_credit_ps (\S+)$", text, re.M)
    if match:
        figures["outer"] = float(match.group(1))
    match = re.search(rf"^XTALK {level} {mode} {corner} internal_(?:setup|hold)_ps (\S+) failing_endpoints (\d+)$", text, re.M)
    if match:
        figures["internal"] = float(match.group(1))
        figures["internal_failing"] = int(match.group(2))
    match = re.search(rf"^XTALK {level} {mode} {corner} uniform_(?:setup|hold)_ps (\S+)$", text, re.M)
    if match:
        figures["uniform"] = float(match.group(1))
    figures["nets"] = [(name, float(pins), float(ground), float(coupling), float(share)) for name, pins, ground, coupling, share
                       in re.findall(r"^XTALK \S+ \S+ \S+ net (\S+) pins_ff (\S+) ground_ff (\S+) coupling_ff (\S+) "
                                     r"load_share (\S+)$", text, re.M)]
    parsed = status == 0 and verdicts and verdicts[-1][0] == "PASS" and "slack" in figures
    match = re.search(rf"^XTALK {level} {mode} {corner} uniform_internal_(?:setup|hold)_ps (\S+)$", text, re.M)
    if match:
        figures["uniform_internal"] = float(match.group(1))
    if "internal" not in figures or (level != "flat" and ("uniform" not in figures
                                                           or "uniform_internal" not in figures
                                                           or (corner == "slow" and "outer" not in figures))):
        parsed = False
    if not parsed:
        reason = verdicts[-1][1] if verdicts else f"ended with {status} and no result"
        return session, None, f"{level} {mode} {corner}: {reason} (see {log})"
    return session, figures, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--tile-run", default="build/signoff/tile")
    parser.add_argument("--cluster-run", default="build/signoff/cluster")
    parser.add_argument("--tile-config", default="signoff/tile.toml")
    parser.add_argument("--cluster-config", default="signoff/cluster.toml")
    parser.add_argument("--tile-views", default="build/tile/views")
    parser.add_argument("--tile", default="bcg_tile")
    parser.add_argument("--cluster", default="bcg_cluster")
    parser.add_argument("--sessions", default="tile,cluster,flat")
    parser.add_argument("--modes", default="")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--count-only", nargs="*", default=[], metavar="SPEF",
                        help="further SPEFs whose coupling entries are counted and must exist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--lock", default="")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/crosstalk")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    scratch = tempfile.mkdtemp(prefix="crosstalk-", dir=os.environ.get("XTALK_SCRATCH", "/var/tmp"))
    try:
        return bound(arguments, scratch)
    except BoundError as error:
        print(f"crosstalk_bound: FAIL, {error}")
        return 1
    finally:
        shutil.rmtree(scratch, ignore_errors=True)


def bound(arguments, scratch):
    wanted = arguments.sessions.split(",")
    if not set(wanted) <= {"tile", "cluster", "flat"}:
        raise BoundError(f"unknown sessions in {arguments.sessions}")
    if not arguments.platform:
        raise BoundError("no platform folder (PLATFORM_DIR or --platform)")
    runs = {"tile": arguments.tile_run, "cluster": arguments.cluster_run}
    configs = {"tile": arguments.tile_config, "cluster": arguments.cluster_config}
    levels = sorted({"tile" if session == "tile" else "cluster" for session in wanted}
                    | ({"tile"} if "flat" in wanted else set()))

    # Coupling in every SPEF, and the copies with it doubled
    report = []
    doubled = {}
    net_tables = {}
    count_only = [(None, None, path) for path in arguments.count_only]
    spefs = [(level, corner, os.path.join(runs[level], "parasitics", f"{name}.spef"))
             for level in levels for corner, name in CORNERS.items()]
    for level, corner, path in count_only + spefs:
        target = os.path.join(scratch, f"{level}-{corner}.spef")
        couplings, coupling, ground, nets = double_coupling(need(path), target)
        line = (f"spef {path}: {couplings} coupling entries, {coupling:.1f} fF coupling "
                f"and {ground:.1f} fF to ground ({100 * coupling / max(coupling + ground, 1e-9):.1f}% coupling)")
        print(line)
        report.append(line)
        if couplings == 0:
            raise BoundError(f"{path} holds no coupling entry, so the bound would be the plain timing")
        if level is not None:
            doubled[(level, corner)] = target
            net_tables[level] = nets
        else:
            os.remove(target)

    # Nets whose wire is mostly coupling; the slow sessions of each level
    # give the share of their load
    candidates = {}
    for level, nets in net_tables.items():
        ranked = sorted(((coupling / (coupling + ground), name) for name, (coupling, ground, _) in nets.items()
                         if coupling >= NET_LEAST_COUPLING_FF), reverse=True)
        candidates[level] = [name for _, name in ranked[:2 * NET_LIST_LENGTH]]
    for level, nets in net_tables.items():
        ranked = sorted(((coupling / (coupling + ground), coupling, ground, loads, name)
                         for name, (coupling, ground, loads) in nets.items()
                         if coupling >= NET_LEAST_COUPLING_FF), reverse=True)
        report.append(f"{level}: {len(ranked)} nets with {NET_LEAST_COUPLING_FF} fF of coupling or more;"
                      f" the {NET_LIST_LENGTH} with the largest share of their wire capacitance:")
        for share, coupling, ground, loads, name in ranked[:NET_LIST_LENGTH]:
            report.append(f"  {name} coupling {coupling:.2f} fF ground {ground:.2f} fF share {100 * share:.1f}% loads {loads}")
        heavy = sorted(((coupling, ground, loads, name) for name, (coupling, ground, loads) in nets.items()), reverse=True)
        report.append(f"{level}: the {NET_LIST_LENGTH} nets with the most coupling:")
        for coupling, ground, loads, name in heavy[:NET_LIST_LENGTH]:
            report.append(f"  {name} coupling {coupling:.2f} fF ground {ground:.2f} fF "
                          f"share {100 * coupling / (coupling + ground):.1f}% loads {loads}")

    # Sessions
    sessions = []
    for level in wanted:
        config_level = "tile" if level == "tile" else "cluster"
        modes = modes_of(configs[config_level])
        chosen = arguments.modes.split(",") if arguments.modes else list(modes)
        for mode in chosen:
            if mode not in modes:
                raise BoundError(f"{configs[config_level]} has no mode {mode}")
            for corner in arguments.corners.split(","):
                if corner not in CORNERS:
                    raise BoundError(f"unknown corner {corner}")
                name = CORNERS[corner]
                run = runs[config_level]
                liberty = libraries(arguments.platform, name, run)
                netlists = [need(os.path.join(run, "layout", "final.v"))]
                parasitics = ["", need(os.path.join(run, "parasitics", f"{name}.spef")), doubled[(config_level, corner)]]
                if level == "cluster":
                    liberty.append(need(os.path.join(arguments.tile_views, f"{arguments.tile}_{name}.lib")))
                if level == "flat":
                    tile_netlist = need(os.path.join(runs["tile"], "layout", "final.v"))
                    netlists.insert(0, tile_netlist)
                    instances = tile_instances(netlists[1], arguments.tile)
                    if not instances:
                        raise BoundError(f"{netlists[1]} holds no instance of {arguments.tile}")
                    tile_spef = need(os.path.join(runs["tile"], "parasitics", f"{name}.spef"))
                    for instance in instances:
                        parasitics += [instance, tile_spef, doubled[("tile", corner)]]
                if level != "flat" and corner == "slow" and mode == chosen[0]:
                    environment_nets = {"XTALK_NETS": tcl_list(candidates[config_level])}
                else:
                    environment_nets = {}
                reports = os.path.join(arguments.out, "reports")
                os.makedirs(reports, exist_ok=True)
                environment = {
                    "XTALK_LEVEL": level, "XTALK_MODE": mode, "XTALK_CORNER": corner,
                    "XTALK_TOP": arguments.tile if level == "tile" else arguments.cluster,
                    "XTALK_TILE": arguments.tile, "XTALK_REPORTS": reports,
                    "XTALK_LIBERTY": tcl_list(liberty), "XTALK_NETLISTS": tcl_list(netlists),
                    "XTALK_PARASITICS": tcl_list(parasitics), "XTALK_SDC": need(modes[mode]),
                    **environment_nets,
                }
                sessions.append((level, mode, corner, environment))

    # Block sessions side by side, flat ones one at a time
    results = []
    blocks = [session for session in sessions if session[0] != "flat"]
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results += list(pool.map(lambda session: run_session(session, arguments), blocks))
    for session in sessions:
        if session[0] == "flat":
            results.append(run_session(session, arguments))

    errors = [error for _, _, error in results if error]
    for (level, mode, corner, environment), figures, error in results:
        if figures and figures["nets"]:
            report.append(f"{level}: the nets of the largest coupling share in their load (pins at their greatest)")
            for name, pins, ground, coupling, share in sorted(figures["nets"], key=lambda net: -net[4])[:NET_LIST_LENGTH]:
                report.append(f"  {name} coupling {coupling:.2f} fF ground {ground:.2f} fF pins {pins:.2f} fF "
                              f"share {100 * share:.1f}%")
    misses = []
    report.append("")
    report.append(f"{'level':8} {'mode':8} {'corner':6} {'check':6} {'slack ps':>9} {'TNS ps':>10} {'failing':>8} "
                  f"{'no credit ps':>13} {'uniform (reg-reg) ps':>21} {'reg-reg ps':>11} {'failing':>8}")
    for (level, mode, corner, _), figures, error in results:
        if error:
            report.append(f"{level:8} {mode:8} {corner:6} {CHECKS[corner]:6} {'no result':>9}")
            continue
        outer = f"{figures['outer']:.1f}" if "outer" in figures else ""
        uniform = f"{figures['uniform']:.1f}" if "uniform" in figures else ""
        if "uniform_internal" in figures:
            uniform += f" ({figures['uniform_internal']:.1f})"
        report.append(f"{level:8} {mode:8} {corner:6} {CHECKS[corner]:6} {figures['slack']:9.1f} "
                      f"{figures['tns']:10.1f} {figures['failing']:8d} {outer:>13} {uniform:>21} "
                      f"{figures['internal']:11.1f} {figures['internal_failing']:8d}")
        if figures["slack"] < 0:
            misses.append(f"{level} {mode} {CHECKS[corner]} at {corner} {figures['slack']:.1f} ps")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[report.index(""):]))
    for error in errors:
        print(f"crosstalk_bound: FAIL, {error}")
    if errors:
        print(f"crosstalk_bound: FAIL, {len(errors)} of {len(results)} sessions gave no result")
        return 1
    if misses:
        print(f"crosstalk_bound: FAIL, the bound misses in {len(misses)} of {len(results)} sessions: {'; '.join(misses)}")
        return 1
    print(f"crosstalk_bound: PASS, {len(results)} sessions met with the coupling bounded")
    return 0


if __name__ == "__main__":
    sys.exit(main())
