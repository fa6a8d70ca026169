`timescale 1ns/1ps

module cfe_table_monitor (
  input  logic        clk_strobe,
  input  logic        hclk_strobe,
  input  logic        judge_core,
  input  logic [31:0] cycle,
  input  logic [31:0] hcycle,

  input  logic        rst_n,
  input  logic [7:0]  ing_valid,
  input  logic [7:0]  ing_ready,
  input  logic [7:0]  ing_last,

  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        ahb_hresp,

  output int          violations,
  output int          words_written
);

  bit    in_event [8];
  bit    table_phase = 1'b0;
  bit    run_phase = 1'b0;
  bit    window_hit = 1'b0;
  string window_what = "";
  bit    written = 1'b0;

  initial begin
    violations = 0;
    words_written = 0;
    for (int k = 0; k < 8; k++) in_event[k] = 1'b0;
  end

  function automatic void violation(string what);
    violations++;
    if (violations <= 10) begin
      $display("BENCH FAIL table load: %s", what);
    end
  endfunction

  // link ports: events open and started, against the data phase of a table write
  always @(posedge clk_strobe) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_n) begin
        in_event[k] = 1'b0;
      end else if (ing_valid[k] && ing_ready[k]) begin
        if (!in_event[k]) begin
          if (table_phase && !window_hit) begin
            window_hit = 1'b1;
            window_what = $sformatf("link %0d started an event at cycle %0d", k, cycle);
          end
          if (written && judge_core) begin
            violation($sformatf("cycle %0d: link %0d started an event after a table word was written, with run clear since",
                                cycle, k));
          end
        end
        in_event[k] = !ing_last[k];
      end
      if (table_phase && in_event[k] && !window_hit) begin
        window_hit = 1'b1;
        window_what = $sformatf("link %0d was inside an event at cycle %0d", k, cycle);
      end
    end
    if (!rst_n) written = 1'b0;
  end

  // AHB: a table write that ends OKAY must have seen no link inside an event or starting one,
  // and a run write clears the mark from its data phase on, since run may be set before it ends
  always @(posedge hclk_strobe) begin
    if (!hresetn) begin
      table_phase = 1'b0;
      run_phase = 1'b0;
    end else begin
      if (run_phase && ahb_hwdata[0]) written = 1'b0;
      if (ahb_hready) begin
        if (table_phase && !ahb_hresp) begin
          words_written++;
          written = 1'b1;
          if (window_hit && judge_core) begin
            violation($sformatf("hclk cycle %0d: table write ended OKAY, but %s", hcycle, window_what));
          end
        end
        table_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == 12'h014;
        run_phase = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == 12'h004;
        window_hit = 1'b0;
      end
    end
  end

endmodule
