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


def run_top(def_path):
    channel_case = os.path.join("tests", "cases", "channel_bad")
    return subprocess.run(
        [sys.executable, "flow/check_floorplan.py", "cfe_top", channel_case, "--def", def_path,
         "--slice-lef", os.path.join(channel_case, "cfe_slice.lef")],
        cwd=ROOT, capture_output=True, text=True)


def test_wide_channel_fails(tmp_path):
    bad = os.path.join("tests", "cases", "channel_bad", "place.def")
    result = run_top(bad)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "channel u_slice_1 u_slice_2 14.000 um" in result.stdout
    assert "FAULT channel of 14.00 um between slices, planned 10 (at most 12)" in result.stdout
    assert result.stdout.strip().endswith("FAIL 1 faults"), result.stdout

    # the same placement with u_slice_2 and u_slice_3 back at their planned places passes
    good = tmp_path / "place.def"
    good.write_text(open(os.path.join(ROOT, bad)).read()
                    .replace("( 388976 179280 )", "( 384912 179280 )").replace("( 578192 179280 )", "( 574128 179280 )"))
    result = run_top(str(good))
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("9.936 um") == 6
