`timescale 1ns/1ps

module scan_top_tb;

  localparam int CHAINS = 10;

  logic        clk = 1'b0;
  logic        finish = 1'b0;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic [9:0]  passed;
  int unsigned shifts;

  // one shift clock drives clk and hclk, since chain 9 holds the hclk registers alone and no chain crosses domains
  cfe_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ing_data      (512'd0),
    .ing_valid     (8'd0),
    .ing_last      (8'd0),
    .ing_event     (32'd0),
    .ing_ready     (),
    .out_data      (),
    .out_valid     (),
    .out_last      (),
    .out_ready     (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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
      $display("SCAN PASS cfe_top %0d chains", CHAINS);
    end else begin
      $error("SCAN FAIL cfe_top %0d of %0d chains", CHAINS - $countones(passed), CHAINS);
    end
    $finish;
  end

endmodule
