import os
import subprocess
import sys

from conftest import ROOT


def make_case(folder, *options):
    subprocess.run([sys.executable, "tests/cases/crosstalk/make_case.py", str(folder), *options], cwd=ROOT,
                   check=True, capture_output=True)


def arguments(folder, sessions="tile,flat"):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    return ["scripts/crosstalk_bound.py", "--tile-run", f"{folder}/tile", "--cluster-run", f"{folder}/cluster",
            "--tile-config", f"{folder}/tile.toml", "--cluster-config", f"{folder}/cluster.toml",
            "--sessions", sessions, "--platform", platform, "--threads", "1", "--jobs", "2",
            "--out", f"{folder}/out"]


def test_coupled_case_meets_the_bound_on_the_tile_and_flat(run, tmp_path):
    make_case(tmp_path)
    result = run(*arguments(tmp_path))
    assert result.code == 0, result.output
    assert "tile/parasitics/SS.spef: 2 coupling entries, 12.0 fF coupling" in result.output
    assert result.last == "crosstalk_bound: PASS, 4 sessions met with the coupling bounded"


def test_doubled_coupling_misses_a_tight_clock(run, tmp_path):
    # With 20 fF beside the victim the bounded setup slack at 1111 ps is
    # 701 ps, of which the coupling takes about 150 ps
    make_case(tmp_path, "--coupling", "20", "--period", "360")
    result = run(*arguments(tmp_path, "tile"))
    assert result.code == 1, result.output
    assert "the bound misses in 1 of 2 sessions: tile func setup at slow" in result.last


def test_parasitics_without_coupling_fail(run, tmp_path):
    make_case(tmp_path, "--no-coupling", "tile")
    result = run(*arguments(tmp_path))
    assert result.code == 1, result.output
    assert "tile/parasitics/SS.spef holds no coupling entry" in result.last
    assert not os.path.exists(tmp_path / "out" / "tile-func-slow.log")


def test_session_without_a_result_fails(run, tmp_path):
    make_case(tmp_path)
    with open(tmp_path / "tile_func.sdc", "a") as handle:
        handle.write("set_input_delays 20 -clock clk [get_ports d]\n")
    result = run(*arguments(tmp_path, "tile"))
    assert result.code == 1, result.output
    assert "2 of 2 sessions gave no result" in result.last
