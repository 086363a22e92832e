import subprocess
import sys

from conftest import ROOT


def environment(folder, level="flat"):
    return {
        "PINS_LEVEL": level,
        "PINS_CORNER": "fast",
        "PINS_OUT": f"{folder}/pins/{level}.tsv",
        "PINS_TILE_NETLIST": f"{folder}/tile.v",
        "PINS_CLUSTER_NETLIST": f"{folder}/cluster.v",
        "PINS_TILE_SPEF": f"{folder}/tile_{{CORNER}}.spef",
        "PINS_CLUSTER_SPEF": f"{folder}/cluster_{{CORNER}}.spef",
        "PINS_SDC": f"{folder}/cluster_{{MODE}}.sdc",
    }


def make_case(folder):
    subprocess.run([sys.executable, "tests/cases/flat/make_case.py", str(folder)], cwd=ROOT, check=True)


def read_pins(path):
    pins = {}
    for line in path.read_text().splitlines()[1:]:
        _, instance, port, direction, setup, hold = line.split("\t")
        pins[f"{instance}/{port}"] = (direction, float(setup), float(hold))
    return pins


# The open timer runs the script here; the build runs it in the router's
def test_flat_session_reads_each_pin_beyond_the_boundary(run, tmp_path):
    make_case(tmp_path)
    result = run("sta", "-no_init", "-no_splash", "-exit", "scripts/tile_pin_slacks.tcl",
                 environment=environment(tmp_path))
    assert result.code == 0, result.output
    assert result.last.startswith("tile_pin_slacks: PASS, flat func at FF: 40 of 40 tile pins")
    pins = read_pins(tmp_path / "pins" / "flat.tsv")
    assert len(pins) == 40
    # the read data input ends on a register inside, the address output on
    # the register file outside, the q output on a cluster port
    assert pins["u_tile3/ram_rdata"][0] == "input" and pins["u_tile3/ram_rdata"][2] < 200
    assert pins["u_tile3/ram_addr"][0] == "output" and pins["u_tile3/ram_addr"][2] > 500
    assert pins["u_tile3/q"][1] < 3000


def test_a_missing_input_or_setting_fails(run, tmp_path):
    make_case(tmp_path)
    (tmp_path / "tile_FF.spef").unlink()
    result = run("sta", "-no_init", "-no_splash", "-exit", "scripts/tile_pin_slacks.tcl",
                 environment=environment(tmp_path))
    assert result.code == 1
    assert result.last == f"tile_pin_slacks: FAIL, {tmp_path}/tile_FF.spef does not exist"
    result = run("sta", "-no_init", "-no_splash", "-exit", "scripts/tile_pin_slacks.tcl",
                 environment=environment(tmp_path, level="both"))
    assert result.code == 1
    assert result.last.startswith("tile_pin_slacks: FAIL, PINS_LEVEL must be model or flat")
