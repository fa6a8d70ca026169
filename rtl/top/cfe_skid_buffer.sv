module cfe_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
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
  logic [WIDTH-1:0] spare_data;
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

  // the data registers load by enable, since a gated clock for each stage would give the
  // simulator one more trigger for every stage of the band
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= spare_valid ? spare_data : in_data;
    end
    if (spare_load) begin
      spare_data <= in_data;
    end
  end

endmodule
