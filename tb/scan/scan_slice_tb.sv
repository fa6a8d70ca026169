`timescale 1ns/1ps

module scan_slice_tb;

  localparam int CHAINS = 4;

  logic        clk = 1'b0;
  logic        finish = 1'b0;
  logic [3:0]  scan_in;
  logic [3:0]  scan_out;
  logic [3:0]  passed;
  int unsigned shifts;

  // the flops have no asynchronous reset, so reset is held inactive and the functional inputs quiet
  cfe_slice dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .cin_data  (64'd0),
    .cin_valid (1'b0),
    .cin_last  (1'b0),
    .cin_ready (),
    .rec_data  (),
    .rec_valid (),
    .rec_last  (),
    .rec_ready (1'b1),
    .bnd_data  (),
    .bnd_valid (),
    .bnd_last  (),
    .bnd_ready (1'b1),
    .tbl_addr  (11'd0),
    .tbl_data  (64'd0),
    .tbl_valid (1'b0),
    .tbl_ready (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain #(.CHAIN(chain)) u_chain (
      .clk      (clk),
      .finish   (finish),
      .scan_out (scan_out[chain]),
      .scan_in  (scan_in[chain]),
      .passed   (passed[chain])
    );
  end

  // shift clock of the scan mode, 10 ns
  always #5 clk = !clk;

  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) begin
      $fatal(1, "no +shifts given");
    end
    repeat (shifts) @(posedge clk);
    @(negedge clk);
    finish = 1'b1;
    #1;
    if (&passed) begin
      $display("SCAN PASS cfe_slice %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL cfe_slice %0d of %0d chains", CHAINS - $countones(passed), CHAINS);
    end
    $finish;
  end

endmodule
