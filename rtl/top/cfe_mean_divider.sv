module cfe_mean_divider #(
  parameter int DIVISOR_WIDTH = 18,
  parameter int QUOTIENT_WIDTH = 10
) (
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     start,
  input  logic [DIVISOR_WIDTH+QUOTIENT_WIDTH-1:0] numerator,
  input  logic [DIVISOR_WIDTH-1:0]                 divisor,
  output logic [QUOTIENT_WIDTH-1:0]                quotient,
  output logic                                     busy
);

  // restoring division, one quotient bit a cycle; the caller guarantees
  // numerator < divisor * 2^QUOTIENT_WIDTH, so the quotient fits
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [QUOTIENT_WIDTH-1:0] low;
  logic [DIVISOR_WIDTH-1:0]  divisor_q;
  logic [4:0]                steps;
  logic [DIVISOR_WIDTH:0]    partial;
  logic [DIVISOR_WIDTH+1:0]  difference;

  assign partial = {remainder, low[QUOTIENT_WIDTH-1]};
  assign difference = {1'b0, partial} - {2'b00, divisor_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps <= 5'd0;
    end else if (start) begin
      steps <= 5'(QUOTIENT_WIDTH);
    end else if (steps != 5'd0) begin
      steps <= steps - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator[DIVISOR_WIDTH+QUOTIENT_WIDTH-1:QUOTIENT_WIDTH];
      low <= numerator[QUOTIENT_WIDTH-1:0];
      divisor_q <= divisor;
    end else if (steps != 5'd0) begin
      remainder <= difference[DIVISOR_WIDTH+1] ? partial[DIVISOR_WIDTH-1:0] : difference[DIVISOR_WIDTH-1:0];
      low <= {low[QUOTIENT_WIDTH-2:0], 1'b0};
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], !difference[DIVISOR_WIDTH+1]};
    end
  end

  assign busy = steps != 5'd0;

endmodule
