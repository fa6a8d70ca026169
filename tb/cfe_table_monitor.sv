`timescale 1ns/1ps

module cfe_table_monitor (
  input  logic        clk_strobe,
  input  logic        judge_core,
  input  logic [31:0] cycle,

  input  logic        rst_n,
  input  logic [7:0]  ing_valid,
  input  logic [7:0]  ing_ready,
  input  logic [7:0]  ing_last,

  input  logic [7:0]  slice_rst_n,
  input  logic [7:0]  cin_valid,
  input  logic [7:0]  cin_ready,
  input  logic [7:0]  rec_valid,
  input  logic [7:0]  rec_ready,
  input  logic [7:0]  rec_last,
  input  logic [7:0]  tbl_valid,
  input  logic [7:0]  tbl_ready,

  output int          violations,
  output int          words_taken,
  output bit          event_owed
);

  int link_started [8];
  bit link_inside [8];
  int slice_words [8];
  int slice_entered [8];
  int slice_finished [8];

  initial begin
    violations = 0;
    words_taken = 0;
    event_owed = 1'b0;
    for (int k = 0; k < 8; k++) begin
      link_started[k] = 0;
      link_inside[k] = 1'b0;
      slice_words[k] = 0;
      slice_entered[k] = 0;
      slice_finished[k] = 0;
    end
  end

  function automatic void violation(string what);
    violations++;
    if (violations <= 10) begin
      $display("BENCH FAIL table load: %s", what);
    end
  endfunction

  function automatic string counts_text();
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      text = {text, $sformatf(" %0d%s", link_started[k], link_inside[k] ? "+" : "")};
    end
    return text;
  endfunction

  // a table word taken by a slice while an event may still reach any table
  task automatic judge_take(input int k);
    int leader;
    string reasons;
    leader = 0;
    for (int j = 0; j < 8; j++) begin
      if (link_started[j] > leader) leader = link_started[j];
    end
    reasons = "";
    for (int j = 0; j < 8; j++) begin
      if (link_started[j] < leader) reasons = {reasons, $sformatf(" link %0d owes an event,", j)};
      if (link_inside[j]) reasons = {reasons, $sformatf(" link %0d inside an event,", j)};
    end
    if (link_started[k] > slice_entered[k]) reasons = {reasons, " event on its way to the slice,"};
    if (slice_entered[k] > slice_finished[k]) reasons = {reasons, " slice holds an event,"};
    if (reasons != "") begin
      violation($sformatf("cycle %0d: slice %0d took a table word with%s links started%s",
                          cycle, k, reasons, counts_text()));
    end
  endtask

  // event counts since the last reset: started at the link ports, entered and finished at the slices
  always @(posedge clk_strobe) begin
    for (int k = 0; k < 8; k++) begin
      if (rst_n && slice_rst_n[k] && tbl_valid[k] && tbl_ready[k]) begin
        words_taken++;
        if (judge_core) judge_take(k);
      end

      if (!rst_n) begin
        link_started[k] = 0;
        link_inside[k] = 1'b0;
      end else if (ing_valid[k] && ing_ready[k]) begin
        if (!link_inside[k]) link_started[k]++;
        link_inside[k] = !ing_last[k];
      end

      if (!slice_rst_n[k]) begin
        slice_words[k] = 0;
        slice_entered[k] = 0;
        slice_finished[k] = 0;
      end else begin
        if (cin_valid[k] && cin_ready[k]) begin
          if (slice_words[k] == 0) slice_entered[k]++;
          slice_words[k] = (slice_words[k] + 1) % 256;
        end
        if (rec_valid[k] && rec_ready[k] && rec_last[k]) slice_finished[k]++;
      end
    end

    event_owed = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (link_started[k] != link_started[0]) event_owed = 1'b1;
    end
  end

endmodule
