import shutil

CASE = "tests/cases/model_vs_signoff"
FILES = ("ports.tsv", "model.lib", "config.toml", "common.sdc", "layout.def")


def arguments(folder, out):
    return ("--corner", "SS", f"{folder}/ports.tsv", f"{folder}/model.lib",
            "--config", f"{folder}/config.toml", "--sdc", f"{folder}/common.sdc",
            "--signoff", f"{folder}/no_signoff", "--layout", f"{folder}/layout.def", "--out", str(out))


def copy_case(tmp_path):
    for name in FILES:
        shutil.copy(f"{CASE}/{name}", tmp_path / name)
    return str(tmp_path)


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_a_model_that_agrees_passes(run, tmp_path):
    result = run("scripts/model_vs_signoff.py", *arguments(CASE, tmp_path / "out.txt"))
    assert result.code == 0, result.output
    rows = [line.split() for line in result.output.splitlines() if line.startswith("SS ")]
    assert [row[-2] for row in rows] == ["+0.0"] * 4
    assert result.last.startswith("model_vs_signoff: PASS, 4 port groups compared at 1 corners")


def test_the_output_pin_capacitance_counts_in_the_load(run, tmp_path):
    # Without its own 2 fF the output would read 20 ps less delay (21 ps derated):
    # taking that from the layout's arrival gives the same error as a model
    # that leaves the pin's capacitance out of the load.
    folder = copy_case(tmp_path)
    edit(tmp_path / "ports.tsv", "300\t147\t40\t300\t147\t40", "279\t168\t40\t279\t168\t40")
    result = run("scripts/model_vs_signoff.py", *arguments(folder, tmp_path / "out.txt"))
    assert result.code == 1, result.output
    assert "the model is 21.0 ps optimistic on the setup of q" in result.output
    assert result.last.startswith("model_vs_signoff: FAIL, 1 problems")


def test_an_output_without_capacitance_fails(run, tmp_path):
    folder = copy_case(tmp_path)
    edit(tmp_path / "model.lib", "      capacitance : 2.0 ;\n      rise_capacitance : 2.0 ;\n      fall_capacitance : 2.0 ;\n", "")
    result = run("scripts/model_vs_signoff.py", *arguments(folder, tmp_path / "out.txt"))
    assert result.code == 1, result.output
    assert "the model gives output q no rise capacitance" in result.output


def test_missing_and_unreadable_inputs_fail(run, tmp_path):
    folder = copy_case(tmp_path)
    (tmp_path / "model.lib").unlink()
    result = run("scripts/model_vs_signoff.py", *arguments(folder, tmp_path / "out.txt"))
    assert result.code == 1
    assert "model.lib does not exist" in result.last
    folder = copy_case(tmp_path)
    edit(tmp_path / "ports.tsv", "531\t500", "n/a\t500")
    result = run("scripts/model_vs_signoff.py", *arguments(folder, tmp_path / "out.txt"))
    assert result.code == 1
    assert "cannot read" in result.last
