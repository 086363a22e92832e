import json

CASES = "tests/cases/power"


def test_writes_the_block_power_into_a_configuration(run, tmp_path):
    (tmp_path / "report.json").write_text(json.dumps({
        "name": "tile-shift", "verdict": "PARTIAL", "figures": {"power_mw": 4.25},
        "checks": {"power": {"status": "pass", "notes": []}}}))
    out = tmp_path / "small-shift.toml"
    result = run("scripts/block_power.py", "--run", str(tmp_path), "--macro", "bcg_tile",
                 "--include", f"{CASES}/small.toml", "--out", str(out))
    assert result.code == 0, result.output
    text = out.read_text()
    assert 'include = ["tests/cases/power/small.toml"]' in text
    assert "macro_mw.bcg_tile = 4.25\n" in text


def test_fails_without_a_passed_power_check(run, tmp_path):
    result = run("scripts/block_power.py", "--run", str(tmp_path), "--macro", "bcg_tile",
                 "--include", f"{CASES}/small.toml")
    assert result.code == 1
    assert "report.json does not exist" in result.last
    report = {"name": "tile-shift", "figures": {"power_mw": 4.25},
              "checks": {"power": {"status": "fail", "notes": []}}}
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = run("scripts/block_power.py", "--run", str(tmp_path), "--macro", "bcg_tile",
                 "--include", f"{CASES}/small.toml")
    assert result.code == 1
    assert "the power check ended as 'fail'" in result.last
    report["checks"]["power"]["status"] = "pass"
    del report["figures"]["power_mw"]
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = run("scripts/block_power.py", "--run", str(tmp_path), "--macro", "bcg_tile",
                 "--include", f"{CASES}/small.toml")
    assert result.code == 1
    assert "gives no power_mw" in result.last
