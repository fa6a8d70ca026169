import os
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import landings  # noqa: E402


def test_committed_points_are_the_generators():
    result = subprocess.run([sys.executable, "flow/landings.py"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    with open(os.path.join(ROOT, "signoff", "cfe_slice.landings.toml")) as committed:
        assert committed.read() == result.stdout


def test_points_lie_on_the_slices_straps_of_their_net():
    with open(os.path.join(ROOT, "signoff", "cfe_slice.landings.toml"), "rb") as f:
        sources = tomllib.load(f)["power"]["sources"]
    half = landings.M6_WIDTH / 2
    for net, points in sources.items():
        assert points
        for layer, x, y in points:
            assert layer == "M6"
            assert half - 1e-9 <= x <= landings.SLICE_WIDTH - half + 1e-9
            steps = (y - landings.M6_FIRST[net]) / landings.M6_PITCH
            assert abs(steps - round(steps)) < 1e-6 and 0 <= round(steps) < landings.M6_COUNT


def test_worst_column_has_the_widest_unfed_end():
    for net in ("VDD", "VSS"):
        chosen = landings.worst_column(net)
        xs = landings.crossings(net, chosen)
        gap = max(xs[0], landings.SLICE_WIDTH - xs[-1])
        for west in landings.COLUMNS:
            other = landings.crossings(net, west)
            assert max(other[0], landings.SLICE_WIDTH - other[-1]) <= gap


def test_points_off_the_strap_are_dropped():
    assert landings.inside([-0.1, 0.144, 175.28, 175.248]) == [0.144, 175.248]


def test_two_stacks_where_both_fit_on_the_slice():
    middle = landings.across(landings.SLICE_WIDTH / 2)
    assert len(middle) == 4
    assert landings.across(0.5) == [0.356, 0.644]
