def test_splits_cells_tiles_and_srams(run):
    result = run("scripts/power_split.py", "cluster=tests/cases/power/run")
    assert result.code == 0, result.output
    assert " ".join(result.output.splitlines()[1].split()) == "cluster 20.50 3.50 14.00 3.00"
    assert result.last == "power_split: PASS, 1 runs split"


def test_fails_when_the_cells_do_not_make_up_the_total(run):
    result = run("scripts/power_split.py", "cluster=tests/cases/power/mismatch")
    assert result.code == 1, result.output
    assert result.last.startswith("power_split: FAIL, the cells' 3.50 mW")


def test_fails_on_a_missing_run_or_figure(run, tmp_path):
    result = run("scripts/power_split.py", f"cluster={tmp_path}")
    assert result.code == 1
    assert "report.json does not exist" in result.last
    (tmp_path / "power").mkdir()
    (tmp_path / "power" / "instances.tsv").write_text("instance\tcell\ttotal_w\n")
    (tmp_path / "report.json").write_text('{"figures": {"power_mw": 1.0}}')
    result = run("scripts/power_split.py", f"cluster={tmp_path}")
    assert result.code == 1
    assert "no power_mw and macro_power_mw" in result.last


def test_fails_on_an_unreadable_row(run, tmp_path):
    (tmp_path / "power").mkdir()
    (tmp_path / "power" / "instances.tsv").write_text("instance\tcell\ttotal_w\ng0\tNAND2x1_ASAP7_75t_L\tn/a\n")
    (tmp_path / "report.json").write_text('{"figures": {"power_mw": 1.0, "macro_power_mw": 0.0}}')
    result = run("scripts/power_split.py", f"cluster={tmp_path}")
    assert result.code == 1
    assert "line 2: unreadable power 'n/a'" in result.last
