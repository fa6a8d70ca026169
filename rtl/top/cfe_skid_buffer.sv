module cfe_skid_buffer #(
  parameter int WIDTH = 64,
  parameter bit GATED = 1'b1,
  parameter int FLAG_BITS = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic             take;
  logic             give;
  logic             main_load;
  logic             spare_load;

  // both ready and valid come straight from flops
  assign in_ready = !spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

  assign take = in_valid && !spare_valid;
  assign give = main_valid && out_ready;
  assign main_load = (give && spare_valid) || (take && (!main_valid || give));
  assign spare_load = take && main_valid && !give;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      main_valid <= spare_valid || take || (main_valid && !give);
      spare_valid <= (spare_valid && !give) || spare_load;
    end
  end

  // the data below the flags: a gate for each register, or loads by enable where out_ready comes late
  localparam int BODY_BITS = WIDTH - FLAG_BITS;

  logic [BODY_BITS-1:0] main_body;
  logic [BODY_BITS-1:0] spare_body;

  if (GATED) begin : gated
    logic main_clk;
    logic spare_clk;

    cfe_clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    cfe_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      main_body <= spare_valid ? spare_body : in_data[BODY_BITS-1:0];
    end

    always_ff @(posedge spare_clk) begin
      spare_body <= in_data[BODY_BITS-1:0];
    end
  end else begin : enabled
    always_ff @(posedge clk) begin
      if (main_load) begin
        main_body <= spare_valid ? spare_body : in_data[BODY_BITS-1:0];
      end
      if (spare_load) begin
        spare_body <= in_data[BODY_BITS-1:0];
      end
    end
  end

  // flags at the top of the word that a port shows beside valid; reset, so that they are known after reset
  if (FLAG_BITS > 0) begin : flagged
    logic [FLAG_BITS-1:0] main_flags;
    logic [FLAG_BITS-1:0] spare_flags;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_flags <= '0;
        spare_flags <= '0;
      end else begin
        if (main_load) begin
          main_flags <= spare_valid ? spare_flags : in_data[WIDTH-1:BODY_BITS];
        end
        if (spare_load) begin
          spare_flags <= in_data[WIDTH-1:BODY_BITS];
        end
      end
    end

    assign main_data = {main_flags, main_body};
  end else begin : plain
    assign main_data = main_body;
  end

endmodule
