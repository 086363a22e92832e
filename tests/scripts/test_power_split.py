import json
import shutil

CASES = "tests/cases/power"
CONFIG = f"{CASES}/small.toml"


def columns(result, line):
    return " ".join(result.output.splitlines()[line].split())


def copy_case(tmp_path, name="added"):
    shutil.copytree(f"{CASES}/{name}", tmp_path / name)
    return tmp_path / name


def test_splits_cells_tiles_and_both_sram_shares(run):
    result = run("scripts/power_split.py", f"small={CASES}/added,{CONFIG}")
    assert result.code == 0, result.output
    assert columns(result, 1) == "small 19.20 3.50 8.50 3.00 4.20"
    assert "small: 2 bcg_tile at 4.250 mW; 1 fakeram7_64x256 + 3.0 mW; 1 fakeregfile_64x64 + 1.2 mW" in result.output
    assert result.last == "power_split: PASS, 1 runs split"


def test_fails_when_the_cells_do_not_make_up_the_total(run):
    result = run("scripts/power_split.py", f"small={CASES}/mismatch,{CONFIG}")
    assert result.code == 1, result.output
    assert result.last.startswith("power_split: FAIL, the cells' 3.50 mW")


def test_takes_the_tiles_power_from_the_configuration(run):
    result = run("scripts/power_split.py", f"small={CASES}/configured,{CASES}/small-shift.toml")
    assert result.code == 0, result.output
    assert columns(result, 1) == "small 19.20 3.50 8.50 3.00 4.20"


def test_fails_when_the_tiles_own_runs_are_not_stated(run):
    result = run("scripts/power_split.py", f"small={CASES}/no_tile_note,{CONFIG}")
    assert result.code == 1, result.output
    assert "no note counts bcg_tile with its own run or with power.macro_mw" in result.last
    result = run("scripts/power_split.py", f"small={CASES}/configured,{CONFIG}")
    assert result.code == 1, result.output
    assert "no note counts bcg_tile with its own run or with power.macro_mw" in result.last


def test_fails_when_the_macros_do_not_make_up_their_figure(run, tmp_path):
    case = copy_case(tmp_path)
    report = json.loads((case / "report.json").read_text())
    report["checks"]["power"]["notes"][1] = "each bcg_tile counts with the 4.000 mW of its own run"
    (case / "report.json").write_text(json.dumps(report))
    result = run("scripts/power_split.py", f"small={case},{CONFIG}")
    assert result.code == 1
    assert "the tiles and SRAMs make 15.20 mW" in result.last
    assert "macro_power_mw 15.70 mW" in result.last


def test_fails_on_an_unread_note(run, tmp_path):
    case = copy_case(tmp_path)
    report = json.loads((case / "report.json").read_text())
    report["checks"]["power"]["notes"][1] = "each bcg_tile counts with about 4 mW of its own run"
    (case / "report.json").write_text(json.dumps(report))
    result = run("scripts/power_split.py", f"small={case},{CONFIG}")
    assert result.code == 1
    assert "cannot read the note 'each bcg_tile counts with about 4 mW" in result.last


def test_fails_when_no_note_says_that_sram_power_was_added(run, tmp_path):
    case = copy_case(tmp_path)
    report = json.loads((case / "report.json").read_text())
    del report["checks"]["power"]["notes"][2]
    (case / "report.json").write_text(json.dumps(report))
    result = run("scripts/power_split.py", f"small={case},{CONFIG}")
    assert result.code == 1
    assert "no note says that power.macro_mw was added to fakeram7_64x256" in result.last


def test_fails_without_the_notes_of_the_power_check(run, tmp_path):
    case = copy_case(tmp_path)
    report = json.loads((case / "report.json").read_text())
    del report["checks"]
    (case / "report.json").write_text(json.dumps(report))
    result = run("scripts/power_split.py", f"small={case},{CONFIG}")
    assert result.code == 1
    assert "has no notes of the power check" in result.last


def test_fails_on_a_missing_run_figure_or_configuration(run, tmp_path):
    result = run("scripts/power_split.py", f"small={tmp_path},{CONFIG}")
    assert result.code == 1
    assert "report.json does not exist" in result.last
    result = run("scripts/power_split.py", f"small={CASES}/added")
    assert result.code == 1
    assert "give NAME=RUN,CONFIG" in result.last
    result = run("scripts/power_split.py", f"small={CASES}/added,{CASES}/none.toml")
    assert result.code == 1
    assert "none.toml does not exist" in result.last
    result = run("scripts/power_split.py", f"small={CASES}/added,{CONFIG},part=none")
    assert result.code == 1
    assert "none.toml does not exist" in result.last
    case = copy_case(tmp_path)
    report = json.loads((case / "report.json").read_text())
    del report["figures"]["macro_power_mw"]
    (case / "report.json").write_text(json.dumps(report))
    result = run("scripts/power_split.py", f"small={case},{CONFIG}")
    assert result.code == 1
    assert "no power_mw and macro_power_mw" in result.last


def test_fails_on_an_unreadable_row(run, tmp_path):
    case = copy_case(tmp_path)
    rows = (case / "power" / "instances.tsv").read_text().replace("\t0.0025\n", "\tn/a\n")
    (case / "power" / "instances.tsv").write_text(rows)
    result = run("scripts/power_split.py", f"small={case},{CONFIG}")
    assert result.code == 1
    assert "line 6: unreadable power 'n/a'" in result.last
