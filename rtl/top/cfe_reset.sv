module cfe_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_rst_n,
  output logic       port_rst_n,
  output logic [3:0] column_rst_n,
  output logic [7:0] slice_rst_n,
  output logic       slices_ready_west,
  output logic       slices_ready_center
);

  logic       sync_rst_n;
  logic       center_q;
  logic [3:0] column_q;
  logic       west_ready_q;
  logic [2:0] center_ready_q;

  // the synchronizer carries the reset as its data and has no reset of its own
  cfe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (sync_rst_n)
  );

  // band registers: inner columns one stage from the center, outer columns two
  always_ff @(posedge clk) begin
    center_q <= sync_rst_n;
    column_q[1] <= center_q;
    column_q[2] <= center_q;
    column_q[0] <= column_q[1];
    column_q[3] <= column_q[2];
  end

  // every slice has left reset one cycle after the outer columns release
  always_ff @(posedge clk) begin
    west_ready_q <= column_q[0];
    center_ready_q <= {center_ready_q[1:0], center_q};
  end

  // ports facing the links and the trigger link must fall within three cycles
  assign port_rst_n = sync_rst_n;
  assign core_rst_n = center_q;
  assign column_rst_n = column_q;
  assign slice_rst_n = {column_q, column_q};
  assign slices_ready_west = west_ready_q;
  assign slices_ready_center = center_ready_q[2];

endmodule
