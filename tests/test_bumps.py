import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import bumps  # noqa: E402


def test_committed_points_are_the_generators():
    result = subprocess.run([sys.executable, "flow/bumps.py"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    with open(os.path.join(ROOT, "signoff", "cfe_top.bumps.toml")) as committed:
        assert committed.read() == result.stdout


def test_points_lie_on_straps_of_their_net_inside_the_die():
    with open(os.path.join(ROOT, "signoff", "cfe_top.bumps.toml"), "rb") as f:
        sources = tomllib.load(f)["power"]["sources"]
    for net, points in sources.items():
        assert len(points) == len(bumps.bumps(net)) * len(bumps.points(0.0, 0.0))
        for layer, x, y in points:
            assert layer == "M9"
            steps = (x - bumps.FIRST_STRAP[net]) / bumps.STRAP_PITCH
            assert abs(steps - round(steps)) < 1e-6, (net, x)
            assert 0 < x < bumps.DIE_WIDTH and 0 < y < bumps.DIE_HEIGHT


def test_nets_form_a_checkerboard():
    vdd = set(bumps.bumps("VDD"))
    vss = set(bumps.bumps("VSS"))
    # the die is 17.2 bump pitches wide, so the shifted VSS grid has one column less
    assert len(vdd) == 126 and len(vss) == 119
    # no two bumps closer than a pad and its spacing
    every = sorted(vdd | vss)
    for i, (x0, y0) in enumerate(every):
        for x1, y1 in every[i + 1:]:
            assert (x1 - x0) ** 2 + (y1 - y0) ** 2 >= 26.0 ** 2


def test_a_pitch_off_the_straps_fails():
    saved = bumps.BUMP_PITCH
    bumps.BUMP_PITCH = 40.0
    try:
        try:
            bumps.bumps("VDD")
        except SystemExit:
            return
        raise AssertionError("a bump pitch of 40 um was taken")
    finally:
        bumps.BUMP_PITCH = saved
