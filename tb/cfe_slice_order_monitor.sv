`timescale 1ns/1ps

module cfe_slice_order_monitor (
  input  logic         clk_strobe,
  input  logic [31:0]  cycle,
  input  logic         rst_n,

  input  logic [63:0]  rec_data,
  input  logic         rec_valid,
  input  logic         rec_last,
  input  logic         rec_ready,
  input  logic [31:0]  bnd_data,
  input  logic         bnd_valid,
  input  logic         bnd_last,
  input  logic         bnd_ready,

  output int           violations,
  output int           boundary_events,
  output int           record_events
);

  bit          reset_seen = 1'b0;
  int          labels = 0;
  int          records = 0;
  int          flagged_event = -1;
  logic        prev_rec_waiting = 1'b0;
  logic [64:0] prev_rec = '0;
  logic        prev_bnd_waiting = 1'b0;
  logic [32:0] prev_bnd = '0;

  initial begin
    violations = 0;
    boundary_events = 0;
    record_events = 0;
  end

  function automatic void violation(string what);
    violations++;
    if (violations <= 10) begin
      $display("BENCH FAIL slice ports: cycle %0d: %s", cycle, what);
    end
  endfunction

  // a word moves in the cycle after the strobe that sees valid and ready
  always @(posedge clk_strobe) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      labels = 0;
      records = 0;
      boundary_events = 0;
      record_events = 0;
      flagged_event = -1;
      prev_rec_waiting = 1'b0;
      prev_bnd_waiting = 1'b0;
    end else if (reset_seen) begin
      // held words
      if (prev_bnd_waiting && (!bnd_valid || {bnd_last, bnd_data} !== prev_bnd)) begin
        violation($sformatf("boundary word %09h changed or withdrawn before it moved", prev_bnd));
      end
      if (prev_rec_waiting && (!rec_valid || {rec_last, rec_data} !== prev_rec)) begin
        violation($sformatf("record word %017h changed or withdrawn before it moved", prev_rec));
      end

      // order, against the boundary status words that moved in earlier cycles
      if (rec_valid && rec_ready) begin
        if (record_events >= boundary_events && flagged_event != record_events) begin
          string kind;
          kind = rec_last ? "record status word" : "record";
          flagged_event = record_events;
          violation($sformatf("%s %016h of event %0d moved before the boundary status word of that event (%0d boundary labels moved so far)",
                              kind, rec_data, record_events, labels));
        end
        if (rec_last) begin
          if (rec_data[7:0] != 8'(records)) begin
            violation($sformatf("record status word %016h of event %0d counts %0d records, %0d moved",
                                rec_data, record_events, rec_data[7:0], records));
          end
          record_events++;
          records = 0;
        end else begin
          records++;
        end
      end
      if (bnd_valid && bnd_ready) begin
        if (bnd_last) begin
          if (bnd_data[7:0] != 8'(labels)) begin
            violation($sformatf("boundary status word %08h of event %0d counts %0d labels, %0d moved",
                                bnd_data, boundary_events, bnd_data[7:0], labels));
          end
          boundary_events++;
          labels = 0;
        end else begin
          labels++;
        end
      end
    end
    prev_rec_waiting = rst_n && rec_valid && !rec_ready;
    prev_rec = {rec_last, rec_data};
    prev_bnd_waiting = rst_n && bnd_valid && !bnd_ready;
    prev_bnd = {bnd_last, bnd_data};
  end

endmodule
