import json

CASES = "tests/cases/ir"


def pairs(func_cluster="cluster.json", shift_cluster="cluster-shift.json"):
    return ["--pair", f"func={CASES}/tile.json,{CASES}/{func_cluster}",
            "--pair", f"shift={CASES}/tile-shift.json,{CASES}/{shift_cluster}"]


def test_passes_within_three_percent(run):
    result = run("scripts/ir_sum.py", *pairs())
    assert result.code == 0, result.output
    assert "shift  pass  VDD: (0.660% tile-shift + 1.690% cluster-shift) x 1.25 = 2.938%" in result.output
    assert result.last.startswith("ir_sum: PASS")


def test_fails_over_three_percent(run):
    result = run("scripts/ir_sum.py", *pairs(shift_cluster="cluster-shift-over.json"))
    assert result.code == 1, result.output
    assert "shift  FAIL  VDD" in result.output
    assert result.last.startswith("ir_sum: FAIL")


def test_fails_on_a_report_of_the_wrong_mode(run):
    result = run("scripts/ir_sum.py", *pairs(func_cluster="cluster-shift.json"))
    assert result.code == 1
    assert "not func" in result.output


def test_fails_on_a_missing_report_or_section(run, tmp_path):
    result = run("scripts/ir_sum.py", "--pair", f"func={CASES}/tile.json,{tmp_path}/none.json")
    assert result.code == 1
    report = json.load(open(f"{CASES}/cluster.json"))
    del report["checks"]["ir"]
    (tmp_path / "no_ir.json").write_text(json.dumps(report))
    result = run("scripts/ir_sum.py", "--pair", f"func={CASES}/tile.json,{tmp_path}/no_ir.json")
    assert result.code == 1
    assert "has no ir check" in result.output
    report = json.load(open(f"{CASES}/cluster.json"))
    report["checks"]["ir"]["items"][0]["text"] = "about one percent"
    (tmp_path / "unread.json").write_text(json.dumps(report))
    result = run("scripts/ir_sum.py", "--pair", f"func={CASES}/tile.json,{tmp_path}/unread.json")
    assert result.code == 1
    assert "cannot read the drop" in result.output


def test_fails_on_a_rail_missing_from_one_level(run, tmp_path):
    report = json.load(open(f"{CASES}/cluster.json"))
    report["checks"]["ir"]["items"] = report["checks"]["ir"]["items"][:1]
    (tmp_path / "one_rail.json").write_text(json.dumps(report))
    result = run("scripts/ir_sum.py", "--pair", f"func={CASES}/tile.json,{tmp_path}/one_rail.json")
    assert result.code == 1
    assert "VSS: no drop in cluster" in result.output
