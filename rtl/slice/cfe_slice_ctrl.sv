module cfe_slice_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  output logic       take,
  output logic       lanes_clear,
  input  logic       lanes_started,
  input  logic       lanes_finished,
  input  logic       seed_overflow,
  input  logic       edge_overflow,
  input  logic       framing,
  output logic       grow_start,
  input  logic       banks_released,
  input  logic       frontier_overflow,
  input  logic       label_overflow,
  input  logic       output_busy,
  input  logic       records_done,
  input  logic       tables_busy,
  output logic       tables_free,
  output logic [4:0] flags
);

  // the label banks belong to the lanes, then to the grower
  // records of an event may still go out while the lanes take the next one
  logic growing;
  logic records_owed;
  logic seed_flag;
  logic edge_flag;
  logic framing_flag;

  assign take = !growing && !tables_busy;
  assign grow_start = !growing && lanes_finished && !records_owed;
  assign lanes_clear = banks_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      growing <= 1'b0;
      records_owed <= 1'b0;
      tables_free <= 1'b0;
    end else begin
      if (grow_start) begin
        growing <= 1'b1;
      end else if (banks_released) begin
        growing <= 1'b0;
      end
      if (grow_start) begin
        records_owed <= 1'b1;
      end else if (records_done) begin
        records_owed <= 1'b0;
      end
      tables_free <= !growing && !lanes_started && !records_owed && !output_busy && !grow_start;
    end
  end

  always_ff @(posedge clk) begin
    if (grow_start) begin
      seed_flag <= seed_overflow;
      edge_flag <= edge_overflow;
      framing_flag <= framing;
    end
  end

  assign flags = {framing_flag, edge_flag, label_overflow, frontier_overflow, seed_flag};

endmodule
