module cfe_slice (bnd_data,
    bnd_last,
    bnd_ready,
    bnd_valid,
    cin_data,
    cin_last,
    cin_ready,
    cin_valid,
    clk,
    rec_data,
    rec_last,
    rec_ready,
    rec_valid,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    tbl_addr,
    tbl_data,
    tbl_ready,
    tbl_valid);
 output bnd_last;
 output bnd_valid;
 output cin_ready;
 output rec_last;
 output rec_valid;
 output tbl_ready;
 output [31:0] bnd_data;
 output [63:0] rec_data;
 output [3:0] scan_out;
 input bnd_ready;
 input cin_last;
 input cin_valid;
 input clk;
 input rec_ready;
 input rst_n;
 input scan_en;
 input tbl_valid;
 input [63:0] cin_data;
 input [3:0] scan_in;
 input [10:0] tbl_addr;
 input [63:0] tbl_data;

 wire scan_0_0;
 wire scan_0_1;
 wire scan_0_2;
 wire scan_1_0;
 wire scan_1_1;
 wire scan_1_2;
 wire scan_2_0;
 wire scan_2_1;
 wire scan_2_2;
 wire scan_3_0;
 wire scan_3_1;
 wire scan_3_2;
 SDFHx1_ASAP7_75t_R \u_chain0.stage[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_0_0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_0_1),
    .SE(scan_en),
    .SI(scan_0_0));
 SDFHx1_ASAP7_75t_R \u_chain0.stage[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_0_2),
    .SE(scan_en),
    .SI(scan_0_1));
 BUFx2_ASAP7_75t_R output0 (.A(scan_0_2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_1_0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_1_1),
    .SE(scan_en),
    .SI(scan_1_0));
 SDFHx1_ASAP7_75t_R \u_chain1.stage[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_1_2),
    .SE(scan_en),
    .SI(scan_1_1));
 BUFx2_ASAP7_75t_R output1 (.A(scan_1_2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_chain2.stage[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_2_0),
    .SE(scan_en),
    .SI(scan_in[2]));
 // chain 2 is open ahead of its middle flop
 SDFHx1_ASAP7_75t_R \u_chain2.stage[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_2_1),
    .SE(scan_en),
    .SI());
 SDFHx1_ASAP7_75t_R \u_chain2.stage[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_2_2),
    .SE(scan_en),
    .SI(scan_2_1));
 BUFx2_ASAP7_75t_R output2 (.A(scan_2_2),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[0]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_3_0),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_3_1),
    .SE(scan_en),
    .SI(scan_3_0));
 SDFHx1_ASAP7_75t_R \u_chain3.stage[2]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(scan_3_2),
    .SE(scan_en),
    .SI(scan_3_1));
 BUFx2_ASAP7_75t_R output3 (.A(scan_3_2),
    .Y(scan_out[3]));
endmodule
