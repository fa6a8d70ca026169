import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join("tests", "cases", "floorplan_bad")


def test_bad_floorplan_fails():
    result = subprocess.run(
        [sys.executable, "flow/check_floorplan.py", "cfe_slice", CASE,
         "--def", os.path.join(CASE, "place.def"),
         "--settings", os.path.join(CASE, "settings.tcl"),
         "--report", os.path.join(CASE, "floorplan.txt")],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 1, result.stdout + result.stderr
    faults = result.stdout
    for expected in ("utilization at the floorplan is 0.196",
                     "lies within 2.0 um of a macro",
                     "pin scan_in[0] is not on the south edge",
                     "its pins must face inward (MY)",
                     "power grid uses ['M8'] above M6",
                     "scan: chain 0 breaks",
                     "settings: 1 scan chains, planned 4"):
        assert expected in faults, faults
    assert faults.strip().endswith("FAIL 17 faults")
