import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def test_forced_unknown_fails(tmp_path):
    result = subprocess.run(
        [sys.executable, "flow/check_reset.py", "cfe_top", "rtl", "--force-x", "ahb_hresp",
         "--build", str(tmp_path), "--out", str(tmp_path / "reset")],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert "X forced on ahb_hresp" in lines, result.stdout
    assert any(line.startswith("ahb_hresp: ") and "unknown samples" in line for line in lines), result.stdout
    assert lines[-1] == "FAIL cfe_top rtl control outputs after reset"
