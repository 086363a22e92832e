import hashlib
import subprocess
import sys

from conftest import ROOT


def test_hand_made_chains_shift(run, tmp_path):
    result = run("scripts/shift_sim", "--work", str(tmp_path), "tests/cases/scan/scan_case.v")
    assert result.code == 0, result.output
    assert result.last.startswith("shift_sim: PASS, 3 chains of scan_case (3 to 4 flip-flops, 2 inverting)")


def test_flop_that_does_not_shift_fails(run, tmp_path):
    result = run("scripts/shift_sim", "--work", str(tmp_path), "tests/cases/scan/scan_case_unshifted.v")
    assert result.code == 1, result.output
    assert "SHIFT MISMATCH chain 2" in result.output
    assert result.last.startswith("shift_sim: FAIL")


def test_cluster_strings_shift_on_four_phases(run, tmp_path):
    subprocess.run([sys.executable, "tests/cases/chains/make_cases.py", str(tmp_path)], cwd=ROOT, check=True)
    result = run("scripts/shift_sim", "--work", str(tmp_path / "run"), f"{tmp_path}/cluster.v", f"{tmp_path}/tile.v")
    assert result.code == 0, result.output
    assert "24 chains of bcg_cluster (20 to 168 flip-flops" in result.last


def test_strings_clocked_against_their_direction_fail(run, tmp_path):
    subprocess.run([sys.executable, "tests/cases/chains/make_cases.py", str(tmp_path)], cwd=ROOT, check=True)
    result = run("scripts/shift_sim", "--work", str(tmp_path / "run"), "--clock", "scan_clk0@1.5",
                 "--clock", "scan_clk1@1.0", "--clock", "scan_clk2@0.5", "--clock", "scan_clk3@0",
                 f"{tmp_path}/cluster.v", f"{tmp_path}/tile.v")
    assert result.code == 1
    assert "SHIFT MISMATCH" in result.output


def test_broken_chain_fails_before_simulating(run, tmp_path):
    text = open(f"{ROOT}/tests/cases/scan/scan_case.v").read()
    broken = text.replace(".SI(t0_qn)", ".SI(1'b0)")
    assert broken != text
    (tmp_path / "broken.v").write_text(broken)
    result = run("scripts/shift_sim", "--work", str(tmp_path / "run"), str(tmp_path / "broken.v"))
    assert result.code == 1
    assert "tied to 0" in result.output


def write_definitions(run, folder):
    subprocess.run([sys.executable, "tests/cases/chains/make_cases.py", str(folder)], cwd=ROOT, check=True)
    tile = run("scripts/scan_definitions.py", "--level", "tile", "--chains", f"{folder}/tile.chains",
               "--out", f"{folder}/tile.scan", f"{folder}/tile.v")
    assert tile.code == 0, tile.output
    cluster = run("scripts/scan_definitions.py", "--level", "cluster", "--chains", f"{folder}/cluster.chains",
                  "--tile-chains", f"{folder}/tile.chains", "--out", f"{folder}/cluster.scan",
                  f"{folder}/cluster.v", f"{folder}/tile.v")
    assert cluster.code == 0, cluster.output
    return tile, cluster


def test_definitions_list_strings_by_tile_and_phase(run, tmp_path):
    tile, cluster = write_definitions(run, tmp_path)
    assert tile.last.startswith("scan_definitions: PASS, bcg_tile: 16 chains of 20 to 21 flip-flops")
    assert "24 chains of 20 to 168 flip-flops" in cluster.last
    text = (tmp_path / "cluster.scan").read_text()
    assert "clock scan_clk3 3 1.5 5.0" in text
    assert "shift_cycles 168" in text
    segments = [line.split()[1:3] for line in text.splitlines() if line.startswith("  segment")][:8]
    assert segments == [["u_tile7", "scan_clk3"], ["u_tile6", "scan_clk3"], ["u_tile5", "scan_clk2"],
                        ["u_tile4", "scan_clk2"], ["u_tile3", "scan_clk1"], ["u_tile2", "scan_clk1"],
                        ["u_tile1", "scan_clk0"], ["u_tile0", "scan_clk0"]]
    assert "inverter u_tile7/u_core.invert0_5_cell INVx1_ASAP7_75t_L" in text


def test_definitions_of_strings_out_of_order_are_refused(run, tmp_path):
    write_definitions(run, tmp_path)
    result = run("scripts/scan_definitions.py", "--level", "cluster", "--chains", f"{tmp_path}/cluster.chains",
                 "--tile-chains", f"{tmp_path}/tile.chains", "--out", f"{tmp_path}/reordered.scan",
                 f"{tmp_path}/cluster_reordered.v", f"{tmp_path}/tile.v")
    assert result.code == 1
    assert "passes u_tile7 u_tile6 u_tile4 u_tile5" in result.output
    assert not (tmp_path / "reordered.scan").exists()


def test_cluster_shifts_by_its_definitions(run, tmp_path):
    write_definitions(run, tmp_path)
    definitions = tmp_path / "cluster.scan"
    digest = hashlib.sha256(definitions.read_bytes()).hexdigest()
    result = run("scripts/shift_sim", "--definitions", str(definitions), "--work", str(tmp_path / "run"),
                 f"{tmp_path}/cluster.v", f"{tmp_path}/tile.v")
    assert result.code == 0, result.output
    assert "24 chains of bcg_cluster (20 to 168 flip-flops" in result.last
    assert result.last.endswith(f"sha256 {digest}")


def test_definitions_that_differ_from_the_wiring_fail(run, tmp_path):
    write_definitions(run, tmp_path)
    lines = (tmp_path / "tile.scan").read_text().splitlines()
    flops = [index for index, line in enumerate(lines) if line.strip().startswith("flop")]
    lines[flops[0]], lines[flops[1]] = lines[flops[1]], lines[flops[0]]
    (tmp_path / "swapped.scan").write_text("\n".join(lines) + "\n")
    result = run("scripts/shift_sim", "--definitions", str(tmp_path / "swapped.scan"), "--work",
                 str(tmp_path / "run"), f"{tmp_path}/tile.v")
    assert result.code == 1
    assert "they part at stage 0" in result.last


def test_definitions_with_the_phases_reversed_fail_in_simulation(run, tmp_path):
    write_definitions(run, tmp_path)
    text = (tmp_path / "cluster.scan").read_text()
    for group, reversed_rise in ((0, 1.5), (1, 1.0), (2, 0.5), (3, 0.0)):
        text = text.replace(f"clock scan_clk{group} {group} {0.5 * group:.1f} ", f"clock scan_clk{group} {group} "
                            f"{reversed_rise:.1f} ")
    (tmp_path / "reversed.scan").write_text(text)
    result = run("scripts/shift_sim", "--definitions", str(tmp_path / "reversed.scan"), "--work",
                 str(tmp_path / "run"), f"{tmp_path}/cluster.v", f"{tmp_path}/tile.v")
    assert result.code == 1
    assert "SHIFT MISMATCH" in result.output
