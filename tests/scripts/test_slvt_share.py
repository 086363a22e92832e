def test_passes_at_the_limit_and_says_what_it_counted(run):
    result = run("scripts/slvt_share.py", "tests/cases/slvt/slvt_limit.v")
    assert result.code == 0, result.output
    assert "20 cells counted: 13 LVT, 7 SLVT, 0 RVT" in result.output
    assert result.last.startswith("slvt_share: PASS, slvt_limit has 35.0% SLVT")


def test_counts_kit_flavours_of_a_mixed_netlist(run):
    result = run("scripts/slvt_share.py", "tests/cases/scan/scan_case.v")
    assert result.code == 0, result.output
    assert "21 cells counted: 13 LVT, 4 SLVT, 4 RVT" in result.output


def test_fails_over_the_limit_and_leaves_out_fill_and_macros(run):
    result = run("scripts/slvt_share.py", "tests/cases/slvt/slvt_heavy.v")
    assert result.code == 1, result.output
    assert "9 cells counted: 3 LVT, 5 SLVT, 1 RVT" in result.output
    assert "6 fill, tap and decap cells, 1 fakeram7_64x256" in result.output
    assert result.last.startswith("slvt_share: FAIL, slvt_heavy has 55.6% SLVT")


def test_fails_on_a_missing_or_unreadable_netlist(run, tmp_path):
    assert run("scripts/slvt_share.py", str(tmp_path / "none.v")).code == 1
    broken = tmp_path / "broken.v"
    broken.write_text("module broken (a);\n  input a;\n  INVx1_ASAP7_75t_L i0 (.Y(a) .A(a));\nendmodule\n")
    result = run("scripts/slvt_share.py", str(broken))
    assert result.code == 1
    assert result.last.startswith("slvt_share: FAIL")
