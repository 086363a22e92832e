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
