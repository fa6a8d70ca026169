import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))

from check_scan import balance  # noqa: E402


def slice_def(lengths, tail=()):
    """A slice whose chain k holds lengths[k] flops, with scan_en on one buffer and the cells of tail
    between each chain's last flop and its scan output."""
    components, nets, pins = ["- enable0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;"], [], []
    enables = []
    for chain, length in enumerate(lengths):
        pins += [f"- scan_in[{chain}] + NET scan_in[{chain}] + DIRECTION INPUT + USE SIGNAL ;",
                 f"- scan_out[{chain}] + NET scan_out[{chain}] + DIRECTION OUTPUT + USE SIGNAL ;"]
        previous = f"( PIN scan_in[{chain}] )"
        for index in range(length):
            flop = f"chain{chain}_flop{index}"
            components.append(f"- {flop} SDFHx1_ASAP7_75t_R + PLACED ( {2000 + 1000 * index} {2000 * chain + 2000} ) N ;")
            nets.append(f"- link{chain}_{index} {previous} ( {flop} SI ) + USE SIGNAL ;")
            previous = f"( {flop} QN )"
            enables.append(f"( {flop} SE )")
        for index, master in enumerate(tail):
            cell = f"chain{chain}_tail{index}"
            components.append(f"- {cell} {master} + PLACED ( {1000 * index} {2000 * chain + 2000} ) N ;")
            nets.append(f"- tail{chain}_{index} {previous} ( {cell} A ) + USE SIGNAL ;")
            previous = f"( {cell} Y )"
        nets.append(f"- scan_out[{chain}] {previous} ( PIN scan_out[{chain}] ) + USE SIGNAL ;")
    pins.append("- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;")
    nets += ["- scan_en ( PIN scan_en ) ( enable0 A ) + USE SIGNAL ;",
             f"- enable ( enable0 Y ) {' '.join(enables)} + USE SIGNAL ;"]
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN cfe_slice ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 40000 ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def check(tmp_path, lengths, tail=()):
    path = tmp_path / "final.def"
    path.write_text(slice_def(lengths, tail))
    return subprocess.run([sys.executable, "flow/check_scan.py", "cfe_slice", str(tmp_path)],
                          cwd=ROOT, capture_output=True, text=True)


def test_equal_chains_pass(tmp_path):
    result = check(tmp_path, [3, 3, 3, 3])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "balance chains 0 1 2 3 mean 3.0 shortest 3 longest 3 limit 10%" in result.stdout
    assert result.stdout.strip().endswith("PASS")


def test_repair_inverters_on_the_tail_pass(tmp_path):
    # repair put a clock-style inverter pair between chain 8's last flop and its port in one layout
    result = check(tmp_path, [3, 3, 3, 3], ("INVx8_ASAP7_75t_L", "CKINVDCx16_ASAP7_75t_L", "HB1xp67_ASAP7_75t_SL"))
    assert result.returncode == 0, result.stdout + result.stderr


def test_a_gate_on_the_tail_breaks_the_chain(tmp_path):
    result = check(tmp_path, [3, 3, 3, 3], ("NAND2xp5_ASAP7_75t_R",))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAULT chain 0: breaks after 3 flops" in result.stdout, result.stdout


def test_a_long_chain_fails(tmp_path):
    result = check(tmp_path, [3, 3, 3, 5])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAULT chain 3: 5 flops, +42.9% off the mean of 3.5" in result.stdout, result.stdout
    assert "FAULT chain 0: 3 flops, -14.3% off the mean of 3.5" in result.stdout, result.stdout
    assert result.stdout.strip().endswith("FAIL 4 faults")


def test_release_chain_lengths_fail():
    # the top as first laid out: chains 0 to 7 through four slices of 1,962 flops, chain 8 the whole band
    lengths = {chain: 4 * 1962 for chain in range(8)}
    lengths[8] = 16295
    faults, report = [], []
    balance(lengths, faults, report)
    assert len(faults) == 9
    assert "chain 8: 16295 flops, +85.5% off the mean of 8786.6" in faults


def test_ten_percent_is_the_limit():
    faults = []
    balance({0: 90, 1: 110}, faults, [])
    assert faults == []
    balance({0: 89, 1: 111}, faults, [])
    assert faults == ["chain 0: 89 flops, -11.0% off the mean of 100.0", "chain 1: 111 flops, +11.0% off the mean of 100.0"]
