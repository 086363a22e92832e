import subprocess
import sys

from conftest import ROOT


def environment(folder):
    return {
        "FLAT_LOG_DIR": f"{folder}/logs",
        "FLAT_TILE_NETLIST": f"{folder}/tile.v",
        "FLAT_CLUSTER_NETLIST": f"{folder}/cluster.v",
        "FLAT_TILE_SPEF": f"{folder}/tile_{{CORNER}}.spef",
        "FLAT_CLUSTER_SPEF": f"{folder}/cluster_{{CORNER}}.spef",
        "FLAT_SDC": f"{folder}/cluster_{{MODE}}.sdc",
        "THREADS": "2",
    }


def make_case(folder, *options):
    subprocess.run([sys.executable, "tests/cases/flat/make_case.py", str(folder), *options], cwd=ROOT, check=True)


def test_flat_case_meets_every_mode_and_corner(run, tmp_path):
    make_case(tmp_path)
    result = run("tools/flat_timing.sh", environment=environment(tmp_path))
    assert result.code == 0, result.output
    assert "flat_timing: PASS, func at fast (8 tiles, 8 SRAMs)" in result.output
    assert "least SRAM clock lead 74.2" in result.output
    assert "shift at fast (8 tiles, 8 SRAMs): setup" in result.output
    assert result.last.startswith("flat_timing: PASS, 6 sessions")


def test_sram_clock_without_lead_fails(run, tmp_path):
    make_case(tmp_path, "--clock-buffers", "0")
    result = run("tools/flat_timing.sh", "func", environment=environment(tmp_path))
    assert result.code == 1, result.output
    assert "missed: SRAM clock lead under 60 ps" in result.output


def test_sram_clock_in_shift_fails(run, tmp_path):
    make_case(tmp_path, "--shift-sram-clock")
    result = run("tools/flat_timing.sh", "shift", environment=environment(tmp_path))
    assert result.code == 1, result.output
    assert "missed: a clock reaches 16 SRAM clock pins" in result.output


def test_short_period_fails_setup(run, tmp_path):
    make_case(tmp_path, "--period", "300")
    result = run("tools/flat_timing.sh", "func", environment=environment(tmp_path))
    assert result.code == 1, result.output
    assert "func at slow" in result.output and "missed: setup" in result.output


def test_missing_tile_parasitics_fail(run, tmp_path):
    make_case(tmp_path)
    (tmp_path / "tile_FF.spef").unlink()
    result = run("tools/flat_timing.sh", "func", environment=environment(tmp_path))
    assert result.code == 1
    assert "tile_FF.spef does not exist" in result.output


def test_tile_parasitics_of_the_wrong_design_fail(run, tmp_path):
    make_case(tmp_path)
    (tmp_path / "tile_SS.spef").write_text((tmp_path / "cluster_SS.spef").read_text())
    result = run("tools/flat_timing.sh", "func", environment=environment(tmp_path))
    assert result.code == 1
    assert "flat_timing: FAIL, read_spef" in result.output


def test_tile_parasitics_without_a_net_fail(run, tmp_path):
    make_case(tmp_path)
    text = (tmp_path / "tile_SS.spef").read_text()
    start = text.index("*D_NET launch_qn")
    end = text.index("*END", start) + len("*END")
    (tmp_path / "tile_SS.spef").write_text(text[:start] + text[end:])
    result = run("tools/flat_timing.sh", "func", environment=environment(tmp_path))
    assert result.code == 1
    assert "drivers without parasitics" in result.output


def test_budgets_count_from_the_reference_that_signoff_picked(run, tmp_path):
    make_case(tmp_path)
    sdc = tmp_path / "cluster_func.sdc"
    sdc.write_text(sdc.read_text().replace("set_output_delay 50 -clock clk", "set_output_delay 50 {*}[at_mean_arrival clk]"))
    for corner in ("SS", "FF"):
        (tmp_path / f"effective_func_{corner}.sdc").write_text(
            "set_output_delay 0.050000 -clock [get_clocks {clk}] -add_delay "
            "-reference_pin [get_pins {u_tile0/launch_reg/CLK}] [get_ports {q[0]}]\n")
    settings = {**environment(tmp_path), "FLAT_SIGNOFF_SDC": f"{tmp_path}/effective_{{MODE}}_{{CORNER}}.sdc"}
    result = run("tools/flat_timing.sh", "func", environment=settings)
    assert result.code == 0, result.output
    log = (tmp_path / "logs" / "func-fast.log").read_text()
    assert "FLAT reference clk u_tile0/launch_reg/CLK from sign-off" in log
    (tmp_path / "effective_func_FF.sdc").unlink()
    result = run("tools/flat_timing.sh", "func", environment=settings)
    assert result.code == 1, result.output
    assert f"flat_timing: FAIL, {tmp_path}/effective_func_FF.sdc does not exist" in result.output
