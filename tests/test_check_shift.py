import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join("tests", "cases", "shift_bad")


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
