module cfe_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_end,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic [63:0] out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,

  output logic        busy
);

  logic [63:0] status;
  logic [63:0] word;

  // status word: tag, sent, found, slice flags, short, long, mismatch,
  // boundary overflow, group overflow
  assign status = {31'd0, in_data[27:23], in_data[22:15], in_data[14:4], in_data[32:28], in_data[3:0]};
  assign word = in_end ? status : in_data;

  // output registers at the east edge
  cfe_skid_buffer #(
    .WIDTH     (65),
    .FLAG_BITS (1)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({in_end, word}),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  ({out_last, out_data}),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

  assign busy = out_valid;

endmodule
