import shutil

CASE = "tests/cases/tile_model"
PAIR = ("--pair", f"{CASE}/model.tsv", f"{CASE}/flat.tsv")


def copy_case(tmp_path):
    for name in ("model.tsv", "flat.tsv"):
        shutil.copy(f"{CASE}/{name}", tmp_path / name)
    return ("--pair", str(tmp_path / "model.tsv"), str(tmp_path / "flat.tsv"))


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_groups_within_the_limit_pass(run, tmp_path):
    result = run("scripts/tile_model_vs_flat.py", *PAIR, "--out", str(tmp_path / "out.txt"))
    assert result.code == 0, result.output
    row = next(line for line in result.output.splitlines() if "hold" in line and "halo_n out" in line)
    assert row.split()[5:11] == ["2", "15.5", "12.3", "+2.4", "+3.2", "+2.8"]
    assert result.last.startswith("tile_model_vs_flat: PASS, 8 group checks in 1 sessions")


def test_a_group_outside_the_limit_fails_unless_listed(run, tmp_path):
    result = run("scripts/tile_model_vs_flat.py", *PAIR, "--limit-ps", "3", "--out", str(tmp_path / "out.txt"))
    assert result.code == 1, result.output
    assert "halo_n out lies outside 3 ps (func FF hold) and is not listed with a cause" in result.output
    result = run("scripts/tile_model_vs_flat.py", *PAIR, "--limit-ps", "3",
                 "--listed", "halo_n out=the case's own", "--out", str(tmp_path / "out.txt"))
    assert result.code == 0, result.output
    assert "Outside the limit, listed: halo_n out (func FF hold): the case's own" in result.output


def test_a_listing_without_a_cause_fails(run, tmp_path):
    result = run("scripts/tile_model_vs_flat.py", *PAIR, "--listed", "halo_n out", "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "gives no cause" in result.last


def test_missing_and_unreadable_inputs_fail(run, tmp_path):
    result = run("scripts/tile_model_vs_flat.py", "--pair", f"{CASE}/model.tsv", str(tmp_path / "none.tsv"),
                 "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "none.tsv does not exist" in result.last
    pair = copy_case(tmp_path)
    edit(tmp_path / "flat.tsv", "12.3", "n/a")
    result = run("scripts/tile_model_vs_flat.py", *pair, "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "unreadable slack 'n/a'" in result.last
    edit(tmp_path / "flat.tsv", "n/a", "12.3\textra")
    result = run("scripts/tile_model_vs_flat.py", *pair, "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "cannot read" in result.last


def test_sessions_and_pins_must_match(run, tmp_path):
    pair = copy_case(tmp_path)
    edit(tmp_path / "flat.tsv", "flat\tfunc\tFF", "flat\tfunc\tSS")
    result = run("scripts/tile_model_vs_flat.py", *pair, "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "func at FF" in result.last and "func at SS" in result.last
    pair = copy_case(tmp_path)
    edit(tmp_path / "flat.tsv", "u_tile1\trow_in_valid", "u_tile1\trow_in_ready")
    result = run("scripts/tile_model_vs_flat.py", *pair, "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "list different pins" in result.last
    result = run("scripts/tile_model_vs_flat.py", "--pair", f"{CASE}/flat.tsv", f"{CASE}/model.tsv",
                 "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "not model and flat" in result.last


def test_a_pin_timed_on_one_side_only_fails(run, tmp_path):
    pair = copy_case(tmp_path)
    edit(tmp_path / "flat.tsv", "805.3\t25.0", "805.3\tINF")
    result = run("scripts/tile_model_vs_flat.py", *pair, "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "the hold of u_tile0/row_in_valid is timed only through the model" in result.output


def test_a_port_outside_every_group_fails(run, tmp_path):
    pair = copy_case(tmp_path)
    for name in ("model.tsv", "flat.tsv"):
        edit(tmp_path / name, "u_tile1\trow_in_valid", "u_tile1\tspare_in")
    result = run("scripts/tile_model_vs_flat.py", *pair, "--out", str(tmp_path / "out.txt"))
    assert result.code == 1
    assert "port spare_in belongs to no port group" in result.last
