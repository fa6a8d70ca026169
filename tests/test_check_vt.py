import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join("tests", "cases", "vt_bad", "final.def")


def check(path):
    return subprocess.run([sys.executable, "flow/check_vt.py", path], cwd=ROOT, capture_output=True, text=True)


def test_slvt_heavy_cells_fail():
    result = check(CASE)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "left out: decap 1, fill 2, macro cfe_slice 1, tap 1" in result.stdout, result.stdout
    assert result.stdout.strip().endswith("FAIL SLVT 40.0% of 10 cells, limit 25%"), result.stdout


def test_unreadable_components_fail(tmp_path):
    text = open(os.path.join(ROOT, CASE)).read().replace("COMPONENTS 15 ;", "COMPONENTS 16 ;")
    broken = tmp_path / "final.def"
    broken.write_text(text)
    result = check(str(broken))
    assert result.returncode == 1
    assert "15 components, 16 declared" in result.stdout, result.stdout


def test_missing_layout_fails(tmp_path):
    result = check(str(tmp_path / "final.def"))
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL missing"), result.stdout
