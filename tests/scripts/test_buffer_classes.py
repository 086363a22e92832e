import pytest

CASES = "tests/cases/buffers"


def test_accounts_each_buffer_by_repair_and_net(run):
    result = run("scripts/buffer_classes.py", "--lef", f"{CASES}/blk.lef", f"{CASES}/small.def")
    assert result.code == 0, result.output
    assert "small (tests/cases/buffers/small.def): 5 repair and hold buffers" in result.output
    lines = [" ".join(line.split()) for line in result.output.splitlines()]
    assert "scan_en 1 0 0 0 1 2" in lines
    assert "port din -> flop D 0 0 1 1 0 2" in lines
    assert "logic -> tile in 0 1 0 0 0 1" in lines
    assert "scan_en: 2 buffers, 3 loads, 1.5 loads a buffer" in lines
    assert "input ports (halo, chains, streams) 1" in lines
    assert result.last.startswith("buffer_classes: PASS")


def test_fails_over_the_limit(run):
    result = run("scripts/buffer_classes.py", "--lef", f"{CASES}/blk.lef", "--most", "4", f"{CASES}/small.def")
    assert result.code == 1, result.output
    assert result.last == "buffer_classes: FAIL, small holds 5 repair and hold buffers, over 4"


@pytest.mark.parametrize("case,message", [
    ("unconnected_output", "inserted buffer rebuffer2 has no output net"),
    ("port_direction", "unreadable pin in"),
    ("loop", "inserted buffers form a loop through hold4"),
    ("two_drivers", "net g has two drivers"),
    ("cut_off", "has no NETS section"),
])
def test_rejects_a_def_that_it_cannot_trace(run, case, message):
    result = run("scripts/buffer_classes.py", "--lef", f"{CASES}/blk.lef", f"{CASES}/{case}.def")
    assert result.code == 1, result.output
    assert result.last.startswith("buffer_classes: FAIL")
    assert message in result.last


def test_fails_without_the_block_lef(run):
    result = run("scripts/buffer_classes.py", f"{CASES}/small.def")
    assert result.code == 1, result.output
    assert result.last == "buffer_classes: FAIL, block blk has no macro in the LEF files given"
