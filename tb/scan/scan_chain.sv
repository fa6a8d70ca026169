`timescale 1ns/1ps

module scan_chain #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  input  logic finish,
  input  logic scan_out,
  output logic scan_in,
  output logic passed
);

  int unsigned expected;
  int unsigned edges = 0;
  int unsigned length = 0;
  int unsigned matched = 0;
  int unsigned mismatched = 0;
  logic        inverted = 1'b0;

  // one bit of a 64-bit hash of chain and shift number, which repeats in no chain length
  function automatic logic pattern(int unsigned edge_number);
    logic [63:0] mixed;
    mixed = {32'(CHAIN) + 32'h9e37_79b9, edge_number};
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d0_49bb_1331_11eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed[17];
  endfunction

  initial begin
    if (!$value$plusargs($sformatf("length%0d=%%d", CHAIN), expected)) begin
      $error("chain %0d: no +length%0d given", CHAIN, CHAIN);
    end
    passed = 1'b0;
    scan_in = pattern(1);
  end

  // the flops start unknown, so the first known bit at scan_out gives the length of the chain
  always @(negedge clk) begin
    if (edges > 0 && !finish) begin
      if (length == 0) begin
        if (!$isunknown(scan_out)) begin
          length = edges;
          inverted = scan_out ^ pattern(1);
          matched = 1;
        end
      end else if (scan_out === (pattern(edges - length + 1) ^ inverted)) begin
        matched++;
      end else begin
        mismatched++;
      end
    end
    scan_in = pattern(edges + 1);
  end

  always @(posedge clk) begin
    edges++;
  end

  // every scan flop has only QN, so an odd chain returns the pattern inverted
  always @(posedge finish) begin
    passed = length == expected && mismatched == 0 && matched >= 64 && inverted == length[0];
    if (length == 0) begin
      $display("chain %0d: no output after %0d shifts, expected length %0d FAIL", CHAIN, edges, expected);
    end else begin
      $display("chain %0d: length %0d expected %0d inverted %s bits %0d wrong %0d %s", CHAIN, length, expected,
               inverted ? "yes" : "no", matched + mismatched, mismatched, passed ? "PASS" : "FAIL");
    end
  end

endmodule
