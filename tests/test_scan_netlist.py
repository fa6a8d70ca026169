import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

ROUTED = """module block(clk, d, scan_en, scan_in, scan_out);
  input clk;
  input d;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire net1;
  wire net2;
  wire qa;
  wire qb;
  wire na;
  BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
  BUFx4_ASAP7_75t_R enable1 (.A(scan_en),
    .Y(net2));
  SDFHx2_ASAP7_75t_R \\u_core.first$_DFF_P_  (.CLK(clk),
    .D(d),
    .QN(qa),
    .SE(net2),
    .SI(net1));
  INVx1_ASAP7_75t_R chain1 (.A(qa),
    .Y(na));
  SDFHx1_ASAP7_75t_L \\u_core.second$_DFF_P_  (.CLK(clk),
    .D(qa),
    .QN(qb),
    .SE(net2),
    .SI(na));
  BUFx2_ASAP7_75t_R output1 (.A(qb),
    .Y(scan_out[0]));
  wire spare_0_low0;
  wire clknet_0_clk;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
  TIELOx1_ASAP7_75t_R spare_0_tie0 (.L(spare_0_low0));
  NAND2xp5_ASAP7_75t_R spare_0_nand2xp5_0 (.A(spare_0_low0),
    .B(spare_0_low0),
    .Y());
  DFFHQNx1_ASAP7_75t_R spare_0_dffhqnx1_0 (.CLK(clknet_0_clk),
    .D(spare_0_low0),
    .QN());
endmodule
"""

NEW = """module block(clk, d, scan_en, scan_in, scan_out);
  input clk;
  input d;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire _01_;
  wire _02_;
  wire _03_;
  DFFHQNx1_ASAP7_75t_R \\u_core.first$_DFF_P_  (
    .CLK(clk),
    .D(d),
    .QN(_01_)
  );
  DFFHQNx1_ASAP7_75t_R \\u_core.second$_DFF_P_  (
    .CLK(clk),
    .D(_01_),
    .QN(_02_)
  );
  TIELOx1_ASAP7_75t_L _10_ (
    .L(_03_)
  );
  BUFx2_ASAP7_75t_L _11_ (
    .Y(scan_out[0]),
    .A(_03_)
  );
endmodule
"""


def run(tmp_path, routed, new):
    (tmp_path / "routed.v").write_text(routed)
    (tmp_path / "new.v").write_text(new)
    output = tmp_path / "scan.v"
    result = subprocess.run([sys.executable, "flow/scan_netlist.py", str(tmp_path / "routed.v"),
                             str(tmp_path / "new.v"), str(output)], cwd=ROOT, capture_output=True, text=True)
    return result, output


def test_chains_follow_the_routed_netlist(tmp_path):
    result, output = run(tmp_path, ROUTED, NEW)
    assert result.returncode == 0, result.stderr
    text = output.read_text()
    assert "SDFHx2_ASAP7_75t_R \\u_core.first$_DFF_P_  (" in text
    assert "SDFHx1_ASAP7_75t_L \\u_core.second$_DFF_P_  (" in text
    assert ".SE(scan_en)" in text and ".SI(scan_in[0])" in text
    # one inverter lies between the two flops in the routed chain, so one comes in
    assert "INVx1_ASAP7_75t_R eco_scan_0 (.A(_01_), .Y(eco_scan_0_y));" in text
    assert ".SI(eco_scan_0_y)" in text
    assert ".Y(scan_out[0]),\n    .A(_02_)" in text
    assert "TIELOx1_ASAP7_75t_L _10_" in text
    # the spare island keeps its cells and tie net, its flop on the clock port
    assert "wire spare_0_low0;" in text
    assert "TIELOx1_ASAP7_75t_R spare_0_tie0 (\n    .L(spare_0_low0)\n  );" in text
    assert "DFFHQNx1_ASAP7_75t_R spare_0_dffhqnx1_0 (\n    .CLK(clk)," in text
    assert "clknet_0_clk" not in text
    assert result.stdout.strip() == "scan flops 2, scan outputs 1, inverters added 1, spare cells 3"


def test_a_flop_without_a_scan_flop_fails(tmp_path):
    new = NEW.replace("  TIELOx1", "  DFFHQNx1_ASAP7_75t_R \\u_core.third$_DFF_P_  (\n    .CLK(clk),\n    .D(d),\n    .QN(_04_)\n  );\n  TIELOx1")
    result, output = run(tmp_path, ROUTED, new)
    assert result.returncode == 1
    assert "flop \\u_core.third$_DFF_P_ has no scan flop in the routed netlist" in result.stderr, result.stderr
    assert not output.exists()


def test_a_chain_through_other_logic_fails(tmp_path):
    routed = ROUTED.replace("INVx1_ASAP7_75t_R chain1 (.A(qa),", "AND2x2_ASAP7_75t_R chain1 (.A(qa),\n    .B(d),")
    result, output = run(tmp_path, routed, NEW)
    assert result.returncode == 1
    assert "na is driven by AND2x2_ASAP7_75t_R chain1" in result.stderr, result.stderr
    assert not output.exists()
