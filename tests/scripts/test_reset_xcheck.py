import glob
import os
import re

from conftest import ROOT


def stub_cluster(path, unreset=None):
    """A stand-in bcg_cluster with the real ports, each output a register,
    reset unless it is the one named."""
    text = open(f"{ROOT}/rtl/bcg_cluster.sv").read()
    header = re.search(r"^module bcg_cluster\b.*?\);", text, re.M | re.S).group(0)
    outputs = re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header)
    lines = [header]
    for output in outputs:
        lines.append("  always_ff @(posedge clk)")
        if output == unreset:
            lines.append(f"    {output} <= {output};")
        else:
            lines.append(f"    if (!rst_n) {output} <= '0; else {output} <= {output};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return outputs


def files_list(folder, files):
    listing = folder / "files.txt"
    listing.write_text("\n".join(str(path) for path in files) + "\n")
    return str(listing)


def test_stand_in_with_every_output_reset_passes(run, tmp_path):
    stub_cluster(tmp_path / "stub.sv")
    result = run("scripts/reset_xcheck", "--files", files_list(tmp_path, [tmp_path / "stub.sv"]),
                 "--work", str(tmp_path / "run"))
    assert result.code == 0, result.output
    assert result.last.startswith("reset_xcheck: PASS, 40 control outputs (40 bits)")


def test_stand_in_with_one_unreset_output_fails(run, tmp_path):
    stub_cluster(tmp_path / "stub.sv", unreset="col2_out_valid")
    result = run("scripts/reset_xcheck", "--files", files_list(tmp_path, [tmp_path / "stub.sv"]),
                 "--work", str(tmp_path / "run"))
    assert result.code == 1, result.output
    assert "XCHECK UNKNOWN col2_out_valid is x in cycle 0 after reset" in result.output


def test_bench_that_misses_an_output_fails(run, tmp_path):
    stub_cluster(tmp_path / "stub.sv")
    text = (tmp_path / "stub.sv").read_text()
    text = text.replace("output logic         ring_out_valid", "output logic         ring_out_valid,\n"
                        "  output logic         spare_valid")
    text = text.replace("endmodule", "  assign spare_valid = 1'b0;\nendmodule")
    (tmp_path / "stub.sv").write_text(text)
    result = run("scripts/reset_xcheck", "--files", files_list(tmp_path, [tmp_path / "stub.sv"]),
                 "--work", str(tmp_path / "run"))
    assert result.code == 1
    assert "the bench does not watch spare_valid" in result.output


def test_rtl_passes(run, tmp_path):
    result = run("scripts/reset_xcheck", "--work", str(tmp_path))
    assert result.code == 0, result.output
    assert result.last.startswith("reset_xcheck: PASS")


def test_rtl_with_one_reset_removed_fails(run, tmp_path):
    source = open(f"{ROOT}/rtl/halo_sender.sv").read()
    broken, count = re.subn(r"\n\s*active <= 1'b0;", "", source, count=1)
    assert count == 1, "the register chosen for this test is no longer reset in halo_sender"
    (tmp_path / "halo_sender.sv").write_text(broken)
    files = sorted(glob.glob(f"{ROOT}/rtl/models/*.sv")) + sorted(glob.glob(f"{ROOT}/rtl/*.sv"))
    files = [tmp_path / "halo_sender.sv" if os.path.basename(path) == "halo_sender.sv" else path for path in files]
    result = run("scripts/reset_xcheck", "--files", files_list(tmp_path, files), "--work", str(tmp_path / "run"))
    assert result.code == 1, result.output
    assert re.search(r"XCHECK UNKNOWN halo_\w+_tx_valid is x", result.output)
