import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join("tests", "cases", "shift_bad")
sys.path.insert(0, os.path.join(ROOT, "flow"))

import check_shift  # noqa: E402


def test_open_scan_link_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, "flow/check_shift.py", "cfe_slice", "--build", str(tmp_path), "--out", str(tmp_path / "shift"),
         "--slice-netlist", os.path.join(CASE, "cfe_slice.v"),
         "--slice-chains", os.path.join(CASE, "scan_chains.txt")],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    for chain in (0, 1, 3):
        assert f"chain {chain}: length 3 expected 3 inverted yes bits 256 wrong 0 PASS" in lines, result.stdout
    assert "chain 2: no output after 259 shifts, expected length 3 FAIL" in lines, result.stdout
    assert lines[-1] == "FAIL cfe_slice scan shift, 4 of 4 chains reported"


def test_unparsed_chain_report_fails(tmp_path):
    report = tmp_path / "scan_chains.txt"
    report.write_text(open(os.path.join(ROOT, CASE, "scan_chains.txt")).read() + "chain 4 has no flops\n")
    result = subprocess.run(
        [sys.executable, "flow/check_shift.py", "cfe_slice", "--build", str(tmp_path),
         "--slice-netlist", os.path.join(CASE, "cfe_slice.v"), "--slice-chains", str(report)],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1
    assert "unparsed line: chain 4 has no flops" in result.stdout, result.stdout


def top_report(tmp_path, slices=12):
    lines = [f"chain {chain} flops {5 + slices} band 5 slices {slices} first f{chain}_0 last f{chain}_4" for chain in range(8)]
    lines += ["chain 8 flops 17 band 17 slices 0 first f8_0 last f8_16", "chain 9 flops 2 band 2 slices 0 first h_0 last h_1"]
    report = tmp_path / "scan_chains.txt"
    report.write_text("\n".join(lines) + "\n")
    return report


def test_top_chains_count_their_band_segment_and_slices(tmp_path):
    slice_chains = check_shift.read_chains(os.path.join(ROOT, CASE, "scan_chains.txt"))
    top_chains = check_shift.read_chains(str(top_report(tmp_path)))
    lengths = check_shift.expected_lengths("cfe_top", slice_chains, top_chains)
    assert lengths == {**{chain: 17 for chain in range(8)}, 8: 17, 9: 2}


def test_top_slice_count_off_the_slices_fails(tmp_path):
    slice_chains = check_shift.read_chains(os.path.join(ROOT, CASE, "scan_chains.txt"))
    top_chains = check_shift.read_chains(str(top_report(tmp_path, slices=9)))
    with pytest.raises(check_shift.CheckError, match="counts 9 slice flops on chain 0, the slices hold 12"):
        check_shift.expected_lengths("cfe_top", slice_chains, top_chains)
