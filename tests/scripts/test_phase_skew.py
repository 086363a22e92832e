CASES = "tests/cases/skew"


def test_passes_at_the_limit(run):
    result = run("scripts/phase_skew.py", f"{CASES}/within.rpt")
    assert result.code == 0, result.output
    assert result.last == ("phase_skew: PASS, skew within a shift phase at most 100.0 ps over 4 phases "
                           "and 2 corners, limit 100 ps")


def test_fails_over_the_limit(run):
    result = run("scripts/phase_skew.py", f"{CASES}/over.rpt")
    assert result.code == 1, result.output
    assert result.last == "phase_skew: FAIL, over 100 ps: group2 fast 100.4 ps"


def test_fails_on_a_missing_phase(run):
    result = run("scripts/phase_skew.py", f"{CASES}/missing.rpt")
    assert result.code == 1, result.output
    assert "gives no skew for group3 slow" in result.last


def test_fails_on_an_unparsed_line_or_no_report(run, root, tmp_path):
    broken = tmp_path / "broken.rpt"
    with open(f"{root}/{CASES}/within.rpt") as handle:
        broken.write_text(handle.read() + "skew group1 slow n/a\n")
    result = run("scripts/phase_skew.py", str(broken))
    assert result.code == 1, result.output
    assert "unparsed skew line: skew group1 slow n/a" in result.last
    result = run("scripts/phase_skew.py", str(tmp_path / "none.rpt"))
    assert result.code == 1
    assert result.last.startswith("phase_skew: FAIL")
