import pytest


@pytest.fixture(scope="module")
def cases(tmp_path_factory):
    import subprocess
    import sys
    from conftest import ROOT
    folder = tmp_path_factory.mktemp("chains")
    subprocess.run([sys.executable, "tests/cases/chains/make_cases.py", str(folder)], cwd=ROOT, check=True)
    return folder


def test_tile_passes(run, cases):
    result = run("scripts/chains.py", "--level", "tile", "--chains", f"{cases}/tile.chains", f"{cases}/tile.v")
    assert result.code == 0, result.output
    assert result.last.startswith("chains: PASS, tile: 16 chains of 20 to 21 scan flip-flops (spread 5.0%), "
                                  "328 of 328 on exactly one chain")


def test_unbalanced_tile_fails(run, cases):
    result = run("scripts/chains.py", "--level", "tile", "--chains", f"{cases}/tile_unbalanced.chains",
                 f"{cases}/tile_unbalanced.v")
    assert result.code == 1, result.output
    assert "differ by 20.0%, more than 10%" in result.output


def test_flop_on_no_chain_fails(run, cases):
    result = run("scripts/chains.py", "--level", "tile", "--chains", f"{cases}/tile_loose.chains",
                 f"{cases}/tile_loose.v")
    assert result.code == 1, result.output
    assert "1 scan flip-flops are on no chain, such as u_core.loose_reg" in result.output


def test_flop_on_two_chains_and_a_wrong_count_fail(run, cases, tmp_path):
    lines = open(f"{cases}/tile.chains").read().splitlines()
    first_member = lines[3]
    doubled = lines + ["chain 16 scan_in[16] scan_out[16] 1", first_member]
    (tmp_path / "doubled.chains").write_text("\n".join(doubled) + "\n")
    result = run("scripts/chains.py", "--level", "tile", "--chains", f"{tmp_path}/doubled.chains", f"{cases}/tile.v")
    assert result.code == 1
    assert "is on chains 0 and 16" in result.output
    assert "17 chains" in result.output


def test_chain_file_that_disagrees_with_the_wiring_fails(run, cases, tmp_path):
    lines = open(f"{cases}/tile.chains").read().splitlines()
    lines[3], lines[4] = lines[4], lines[3]
    (tmp_path / "swapped.chains").write_text("\n".join(lines) + "\n")
    result = run("scripts/chains.py", "--level", "tile", "--chains", f"{tmp_path}/swapped.chains", f"{cases}/tile.v")
    assert result.code == 1
    assert "they part at position 0" in result.output


def test_unreadable_chain_file_fails(run, cases, tmp_path):
    (tmp_path / "garbled.chains").write_text("chain 0: a b c\n")
    result = run("scripts/chains.py", "--level", "tile", "--chains", f"{tmp_path}/garbled.chains", f"{cases}/tile.v")
    assert result.code == 1
    assert "cannot read" in result.output


def test_cluster_passes_and_prints_the_strings(run, cases):
    result = run("scripts/chains.py", "--level", "cluster", "--chains", f"{cases}/cluster.chains",
                 f"{cases}/cluster.v", f"{cases}/tile.v")
    assert result.code == 0, result.output
    assert "string 15: 168 flip-flops" in result.output
    assert "(u_tile7 21, u_tile6 21, u_tile5 21, u_tile4 21, u_tile3 21, u_tile2 21, u_tile1 21, u_tile0 21)" \
        in result.output
    assert result.last.endswith("strings of 160 to 168 through the eight tiles")


def test_cluster_with_tiles_out_of_order_fails(run, cases):
    result = run("scripts/chains.py", "--level", "cluster", "--chains", f"{cases}/cluster_reordered.chains",
                 f"{cases}/cluster_reordered.v", f"{cases}/tile.v")
    assert result.code == 1
    assert "passes u_tile7 u_tile6 u_tile4 u_tile5" in result.output


def test_cluster_without_the_tile_netlist_fails(run, cases):
    result = run("scripts/chains.py", "--level", "cluster", "--chains", f"{cases}/cluster.chains",
                 f"{cases}/cluster.v")
    assert result.code == 1
    assert "the netlist of bcg_tile is needed" in result.output


def test_chain_ending_on_a_synchronizer_first_stage_fails(run, cases, tmp_path):
    lines = open(f"{cases}/tile.chains").read().splitlines()
    chain_end = None
    for index, line in enumerate(lines):
        if line.startswith("chain 1 "):
            chain_end = lines[index - 1].split()[0]
    assert chain_end
    first_stages = [f"first_stage {chain_end}", "first_stage u_core.not_on_any_chain"]
    (tmp_path / "first_stage.chains").write_text("\n".join(first_stages + lines) + "\n")
    result = run("scripts/chains.py", "--level", "tile", "--chains", f"{tmp_path}/first_stage.chains",
                 f"{cases}/tile.v")
    assert result.code == 1, result.output
    assert f"chain 0 ends on {chain_end.replace(chr(92), '')}, a synchronizer's first stage" in result.output


def test_first_stages_on_no_chain_end_pass(run, cases, tmp_path):
    lines = open(f"{cases}/tile.chains").read().splitlines()
    (tmp_path / "first_stage.chains").write_text("\n".join(["first_stage u_core.elsewhere"] + lines) + "\n")
    result = run("scripts/chains.py", "--level", "tile", "--chains", f"{tmp_path}/first_stage.chains",
                 f"{cases}/tile.v")
    assert result.code == 0, result.output
