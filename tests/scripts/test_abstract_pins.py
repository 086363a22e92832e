"""Tile abstract pins against the tile's routed wiring.

pytest runs the hand-written tile in tests/cases/abstract. For a written abstract:
python3 tests/scripts/test_abstract_pins.py --abstract NEW --before OLD --def DEF --tech-lef LEF
where OLD is the same abstract written without the routed DEF.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import abstract_l  # noqa: E402
from abstract_l import clip, subtract, subtract_all, touch  # noqa: E402

CASES = "tests/cases/abstract"

# Clearance checked around every pin shape: the kit's end-of-line keep-out
# on M4 and M5 reaches 0.048 um ahead of a line end.
ZONE = 0.05


class Abstract:
    def __init__(self, path):
        text = open(path).read()
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        match = re.search(r"\n\s*OBS\n(.*?)\n\s*END\n", text, re.S)
        if not size or not match:
            raise ValueError(f"{path} has no SIZE or no OBS section")
        self.die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
        self.pins = abstract_l.read_pins(text)
        if not self.pins:
            raise ValueError(f"{path} has no signal pins")
        self.obstructions = {}
        layer = None
        for line in match.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                self.obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"] and layer is not None:
                self.obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            else:
                raise ValueError(f"{path}: unread line in OBS: {line.strip()}")


class Index:
    """Rectangles bucketed on a 1 um grid, for neighbour queries."""

    def __init__(self, rects):
        self.rects = rects
        self.cells = {}
        for number, rect in enumerate(rects):
            for cell in self.cells_of(rect):
                self.cells.setdefault(cell, []).append(number)

    @staticmethod
    def cells_of(rect):
        for x in range(int(rect[0]) - 1, int(rect[2]) + 1):
            for y in range(int(rect[1]) - 1, int(rect[3]) + 1):
                yield (x, y)

    def near(self, rect):
        numbers = {number for cell in self.cells_of(rect) for number in self.cells.get(cell, [])}
        return [self.rects[number] for number in sorted(numbers)]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def show(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


def joined(shapes, seeds):
    """The shapes that touch the seeds, directly or through one another."""
    reached = list(seeds)
    left = list(shapes)
    grown = True
    while grown:
        grown = False
        for shape in list(left):
            if any(touch(shape, other) for other in reached):
                reached.append(shape)
                left.remove(shape)
                grown = True
    return reached[len(seeds):]


def problems(new, before, net_of, metal, band, cuts=()):
    """Each way in which the new abstract's pins or obstruction are wrong."""
    found = []
    die = new.die
    inner = (die[0] + band, die[1] + band, die[2] - band, die[3] - band)

    # Every pin shape is drawn metal of its net
    for name, shapes in new.pins.items():
        if name not in before.pins:
            found.append(f"{name}: pin is not in the earlier abstract")
            continue
        for layer, rect in shapes:
            cover = metal.get(net_of[name], {}).get(layer, []) + [old for old_layer, old in before.pins[name]
                                                                  if old_layer == layer]
            if subtract_all([rect], cover):
                found.append(f"{name}: {layer} {show(rect)} is not on the metal of net {net_of[name]}")

    # On the cut layers that the top uses, the obstruction is the tile's own
    # cuts: each is a drawn cut, and every cut in the outer edge band is there
    for layer in abstract_l.CUT_LAYERS:
        drawn = {tuple(round(value, 3) for value in rect) for cut_layer, rect in cuts if cut_layer == layer}
        now = {tuple(round(value, 3) for value in rect) for rect in new.obstructions.get(layer, [])}
        old = {tuple(round(value, 3) for value in rect) for rect in before.obstructions.get(layer, [])}
        for rect in sorted(now - drawn - old):
            found.append(f"{layer}: obstruction {show(rect)} is no cut of the tile")
        for rect in sorted(drawn - now):
            if subtract(rect, inner) and clip(rect, die):
                found.append(f"{layer}: the tile's cut {show(rect)} in the edge band is not obstructed")

    # Obstruction leaves only where pins now stand, and none is added
    for layer in sorted((set(before.obstructions) | set(new.obstructions)) - set(abstract_l.CUT_LAYERS)):
        old = before.obstructions.get(layer, [])
        now = new.obstructions.get(layer, [])
        if sorted(old) == sorted(now):
            continue
        now_index = Index(now)
        old_index = Index(old)
        pin_index = Index([rect for shapes in new.pins.values() for pin_layer, rect in shapes if pin_layer == layer])
        for rect in old:
            for piece in subtract_all([rect], [other for other in now_index.near(rect) if clip(other, rect)]):
                if subtract_all([piece], pin_index.near(piece)):
                    found.append(f"{layer}: obstruction {show(piece)} is gone where no pin stands")
        for rect in now:
            for piece in subtract_all([rect], [other for other in old_index.near(rect) if clip(other, rect)]):
                found.append(f"{layer}: obstruction {show(piece)} is new")

    # No obstruction over a pin, and none on the pin's own wire in the edge band
    indexes = {layer: Index(rects) for layer, rects in new.obstructions.items()}
    for name, shapes in new.pins.items():
        for layer, rect in shapes:
            zone = grow(rect, ZONE)
            own = joined(metal.get(net_of.get(name), {}).get(layer, []),
                         [old for old_layer, old in before.pins.get(name, []) if old_layer == layer])
            for obstruction in indexes.get(layer, Index([])).near(zone):
                part = clip(obstruction, zone)
                if not part:
                    continue
                if clip(obstruction, rect):
                    found.append(f"{name}: obstruction {show(obstruction)} covers pin shape {show(rect)}")
                    continue
                for shape in own:
                    wire = clip(part, shape)
                    if wire and subtract(wire, inner):
                        found.append(f"{name}: obstruction {show(obstruction)} lies on the pin's own net "
                                     f"{ZONE} um from {show(rect)}")
                        break
    return found


def check(abstract, before, routed_def, tech_lef, band=1.2):
    new = Abstract(abstract)
    old = Abstract(before)
    layers = {layer for shapes in new.pins.values() for layer, _ in shapes}
    net_of, metal = abstract_l.read_routed_def(routed_def, tech_lef, set(new.pins), layers)
    cuts = abstract_l.read_def_cuts(routed_def, tech_lef, abstract_l.CUT_LAYERS)
    return problems(new, old, net_of, metal, band, cuts)


# Tests on the hand-written tile
def write_abstract(run, target, wiring=True, routed_def=f"{CASES}/tile.def"):
    command = ["flow/abstract_l.py", "--abstract", f"{CASES}/tile_abstract.lef", "--plan", f"{CASES}/tile.plan",
               "--straps", f"{CASES}/straps.plan", "--out", str(target)]
    if wiring:
        command += ["--def", str(routed_def), "--tech-lef", f"{CASES}/tech.lef"]
    return run(*command)


def case_check(abstract, before, routed_def=f"{CASES}/tile.def"):
    return check(str(abstract), str(before), os.path.join(ROOT, routed_def), os.path.join(ROOT, CASES, "tech.lef"))


# Added shapes by pin, worked out by hand from tile.def
EXPECTED = {
    "north_short": {(2.004, 9.904, 2.028, 10.0), (2.004, 9.893, 2.028, 9.939)},
    "north_long": {(2.988, 8.8, 3.012, 10.0)},
    "west_pin": {(0.0, 3.0, 1.137, 3.024), (1.113, 2.992, 1.137, 3.032)},
    "south_ndr": {(3.98, 0.0, 4.02, 0.62), (3.988, 0.588, 4.012, 0.912), (3.988, 0.55, 4.012, 0.65)},
    "east_pin": {(11.488, 2.0, 12.0, 2.024), (11.454, 2.0, 11.546, 2.024), (11.44, 2.0, 11.46, 2.024)},
    "north_open": set(),
    "notch_west": set(),
    "notch_south": set(),
}


def written(tmp_path, run):
    before = tmp_path / "before.lef"
    after = tmp_path / "after.lef"
    assert write_abstract(run, before, wiring=False).code == 0
    result = write_abstract(run, after)
    assert result.code == 0, result.output
    return before, after


def test_pins_take_their_own_wiring_in_the_band(tmp_path, run):
    before, after = written(tmp_path, run)
    old = Abstract(before).pins
    new = Abstract(after).pins
    assert set(new) == set(EXPECTED)
    for name, shapes in new.items():
        added = {tuple(round(value, 3) for value in rect) for _, rect in shapes[len(old[name]):]}
        assert added == EXPECTED[name], name


def test_new_abstract_passes(tmp_path, run):
    before, after = written(tmp_path, run)
    assert case_check(after, before) == []
    obstruction = Abstract(after).obstructions
    assert (0.088, 2.928, 1.2, 2.952) in obstruction["M4"]
    assert (1.932, 9.5, 1.956, 10.0) in obstruction["M5"]


def test_fails_on_the_abstract_without_wiring(tmp_path, run):
    before, _ = written(tmp_path, run)
    found = case_check(before, before)
    flagged = {line.split(":")[0] for line in found}
    assert {"north_short", "north_long", "west_pin", "south_ndr", "east_pin"} <= flagged, found
    pins = [line for line in found if not line.startswith("V")]
    assert all("covers pin shape" in line or "own net" in line for line in pins)
    cuts = sorted(line for line in found if line.startswith("V"))
    assert len(cuts) == 7 and all("in the edge band is not obstructed" in line for line in cuts), cuts


# The tile's cuts in the edge band, worked out by hand from tile.def: VIA45
# of north_short, VIA34 turned E of west_pin, the two cuts of via45_gen of
# clock_in, via34_rect of east_pin, and the supply via at (9.06, 0.5); the
# supply via at (9.06, 2.5) lies inside the band and stays out
EXPECTED_CUTS = {
    "V3": {(1.113, 3.003, 1.137, 3.021), (11.491, 2.0, 11.509, 2.024)},
    "V4": {(2.004, 9.904, 2.028, 9.928), (3.988, 0.564, 4.012, 0.588), (3.988, 0.612, 4.012, 0.636),
           (9.048, 0.464, 9.072, 0.488), (9.048, 0.512, 9.072, 0.536)},
}


def test_cuts_in_the_band_are_obstructed(tmp_path, run):
    before, after = written(tmp_path, run)
    obstruction = Abstract(after).obstructions
    found = {layer: {tuple(round(value, 3) for value in rect) for rect in obstruction.get(layer, [])}
             for layer in abstract_l.CUT_LAYERS if obstruction.get(layer)}
    assert found == EXPECTED_CUTS
    assert not any(layer in Abstract(before).obstructions for layer in abstract_l.CUT_LAYERS)


def test_fails_on_a_missing_or_foreign_cut(tmp_path, run):
    before, after = written(tmp_path, run)
    text = after.read_text()
    line = "RECT 9.048 0.464 9.072 0.488 ;"
    assert line in text
    after.write_text(text.replace(line, "RECT 9.048 0.564 9.072 0.588 ;"))
    assert sorted(case_check(after, before)) == [
        "V4: obstruction (9.048 0.564 9.072 0.588) is no cut of the tile",
        "V4: the tile's cut (9.048 0.464 9.072 0.488) in the edge band is not obstructed"]


def test_fails_on_a_supply_via_array(tmp_path, run):
    text = open(os.path.join(ROOT, CASES, "tile.def")).read()
    routed = tmp_path / "tile.def"
    routed.write_text(text.replace("( 9060 500 ) via45_gen", "( 9060 500 ) via45_gen DO 2 BY 1 STEP 100 0"))
    result = write_abstract(run, tmp_path / "after.lef", routed_def=routed)
    assert result.code != 0 and "DO ... BY" in result.output, result.output


def test_fails_on_a_pin_shape_off_its_metal(tmp_path, run):
    before, after = written(tmp_path, run)
    text = after.read_text()
    assert "RECT  2.004 9.893 2.028 9.939 ;" in text
    after.write_text(text.replace("RECT  2.004 9.893 2.028 9.939 ;", "RECT  2.052 9.893 2.076 9.939 ;"))
    found = case_check(after, before)
    assert any(line.startswith("north_short: M5 (2.052") and "not on the metal" in line for line in found), found


def test_fails_on_lost_or_added_obstruction(tmp_path, run):
    before, after = written(tmp_path, run)
    text = after.read_text()
    assert "RECT 0.088 2.928 1.200 2.952 ;" in text
    after.write_text(text.replace("RECT 0.088 2.928 1.200 2.952 ;", "RECT 0.088 2.928 0.600 2.952 ;"))
    found = case_check(after, before)
    assert found == ["M4: obstruction (0.600 2.928 1.200 2.952) is gone where no pin stands"]
    after.write_text(text.replace("RECT 1.932 9.500 1.956 10.000 ;",
                                  "RECT 1.932 9.500 1.956 10.000 ;\n     RECT 4.000 9.600 4.024 10.000 ;"))
    assert case_check(after, before) == ["M5: obstruction (4.000 9.600 4.024 10.000) is new"]


def test_fails_on_obstruction_left_at_a_pin(tmp_path, run):
    before, after = written(tmp_path, run)
    text = after.read_text()
    after.write_text(text.replace("RECT 1.932 9.500 1.956 10.000 ;",
                                  "RECT 1.932 9.500 1.956 10.000 ;\n     RECT 2.004 9.893 2.028 9.916 ;"))
    found = case_check(after, before)
    assert all(line.startswith("north_short: obstruction (2.004 9.893 2.028 9.916) ") for line in found), found
    assert any("covers pin shape" in line for line in found)
    after.write_text(text.replace("RECT  2.988 8.800 3.012 10.000 ;\n", "")
                     .replace("RECT 1.932 9.500 1.956 10.000 ;",
                              "RECT 1.932 9.500 1.956 10.000 ;\n     RECT 2.988 8.800 3.012 9.916 ;"))
    found = case_check(after, before)
    assert found == ["north_long: obstruction (2.988 8.800 3.012 9.916) lies on the pin's own net 0.05 um "
                     "from (2.988 9.916 3.012 10.000)"]


def test_fails_on_a_pin_missing_from_the_def(tmp_path, run):
    text = open(os.path.join(ROOT, CASES, "tile.def")).read()
    routed = tmp_path / "tile.def"
    routed.write_text(text.replace("- east_pin + NET east_pin", "- east_pad + NET east_pin"))
    result = write_abstract(run, tmp_path / "after.lef", routed_def=routed)
    assert result.code != 0
    assert "not in" in result.output and "east_pin" in result.output


def test_fails_on_wiring_it_cannot_read(tmp_path, run):
    text = open(os.path.join(ROOT, CASES, "tile.def")).read()
    routed = tmp_path / "tile.def"
    for old, new, message in [("via34_rect ;", "via34_wide ;", "via34_wide"),
                              ("( 3000 7000 ) ( * 9988 )", "( 3000 7000 ) ( 3100 9988 )", "neither horizontal"),
                              ("+ USE SIGNAL\n      + ROUTED M5 ( 3000", "+ USE SIGNAL + SUBNET half\n      + ROUTED M5 ( 3000",
                               "SUBNET")]:
        routed.write_text(text.replace(old, new, 1))
        result = write_abstract(run, tmp_path / "after.lef", routed_def=routed)
        assert result.code != 0 and message in result.output, (old, result.output)


def test_command_line_passes_and_fails(tmp_path, run):
    before, after = written(tmp_path, run)
    arguments = ["--def", f"{CASES}/tile.def", "--tech-lef", f"{CASES}/tech.lef"]
    result = run("tests/scripts/test_abstract_pins.py", "--abstract", str(after), "--before", str(before), *arguments)
    assert result.code == 0, result.output
    assert result.last == "abstract pins: PASS, 8 pins, 0 problems"
    result = run("tests/scripts/test_abstract_pins.py", "--abstract", str(before), "--before", str(before), *arguments)
    assert result.code == 1
    assert result.last.startswith("abstract pins: FAIL, 8 pins, ")
    (tmp_path / "empty.lef").write_text("MACRO case_tile\nEND case_tile\n")
    result = run("tests/scripts/test_abstract_pins.py", "--abstract", str(tmp_path / "empty.lef"), "--before",
                 str(before), *arguments)
    assert result.code == 1
    assert "no OBS section" in result.output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--before", required=True, help="the same abstract written without the routed DEF")
    parser.add_argument("--def", dest="routed_def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--edge-detail", type=float, default=1.2)
    args = parser.parse_args()
    try:
        found = check(args.abstract, args.before, args.routed_def, args.tech_lef, args.edge_detail)
        pins = len(Abstract(args.abstract).pins)
    except ValueError as error:
        print(f"abstract pins: FAIL, {error}")
        sys.exit(1)
    for line in found:
        print(line)
    verdict = "FAIL" if found else "PASS"
    print(f"abstract pins: {verdict}, {pins} pins, {len(found)} problems")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
