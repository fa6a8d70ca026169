`timescale 1ns/1ps

module cfe_top_monitor (
  input  logic         clk_strobe,
  input  logic         hclk_strobe,
  input  logic         judge_core,
  input  logic         judge_bus,
  input  logic [31:0]  cycle,
  input  logic [31:0]  hcycle,

  input  logic         rst_n,
  input  logic [7:0]   ing_valid,
  input  logic [7:0]   ing_ready,
  input  logic [63:0]  out_data,
  input  logic         out_valid,
  input  logic         out_last,
  input  logic         out_ready,

  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hready,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,
  input  logic [31:0]  ahb_hrdata,

  output int           violations
);

  // rst_n may be synchronised on assertion too, so the ports get a few cycles to fall
  localparam int RESET_GRACE = 8;

  int          reset_low_cycles = 0;
  int          late_cycles = 0;
  logic [7:0]  late_ready = '0;
  logic        late_valid = 1'b0;
  logic        prev_rst_n = 1'b0;
  logic        prev_valid = 1'b0;
  logic        prev_ready = 1'b0;
  logic [63:0] prev_data = '0;
  logic        prev_last = 1'b0;

  logic        data_phase = 1'b0;
  logic        data_phase_idle = 1'b0;
  logic        error_first = 1'b0;
  logic        prev_hresetn = 1'b0;

  initial violations = 0;

  function automatic void violation(string what);
    violations++;
    if (violations <= 10) begin
      $display("BENCH FAIL protocol: %s", what);
    end
  endfunction

  // valid/ready on the links and the output
  always @(posedge clk_strobe) begin
    if (!rst_n) begin
      reset_low_cycles++;
    end else begin
      reset_low_cycles = 0;
    end

    if (judge_core) begin
      if ($isunknown({ing_ready, out_valid})) begin
        violation($sformatf("cycle %0d: ing_ready or out_valid unknown", cycle));
      end
      if (out_valid && $isunknown({out_data, out_last})) begin
        violation($sformatf("cycle %0d: out_data unknown while out_valid", cycle));
      end
      if (reset_low_cycles > RESET_GRACE && (ing_ready != 8'h00 || out_valid)) begin
        late_cycles++;
        late_ready |= ing_ready;
        late_valid |= out_valid;
      end else if (late_cycles != 0) begin
        violation($sformatf("cycle %0d: ing_ready %02h, out_valid %0b high in %0d cycles of rst_n after the first %0d",
                            cycle, late_ready, late_valid, late_cycles, RESET_GRACE));
        late_cycles = 0;
        late_ready = '0;
        late_valid = 1'b0;
      end
      if (rst_n && prev_rst_n && prev_valid && !prev_ready) begin
        if (!out_valid) begin
          violation($sformatf("cycle %0d: out_valid fell before the word moved", cycle));
        end else if (out_data !== prev_data || out_last !== prev_last) begin
          violation($sformatf("cycle %0d: output word changed while waiting (%0b %016h, was %0b %016h)",
                              cycle, out_last, out_data, prev_last, prev_data));
        end
      end
    end

    prev_rst_n = rst_n;
    prev_valid = out_valid;
    prev_ready = out_ready;
    prev_data  = out_data;
    prev_last  = out_last;
  end

  // AHB-Lite responses
  always @(posedge hclk_strobe) begin
    if (!hresetn) begin
      data_phase = 1'b0;
      error_first = 1'b0;
    end else if (judge_bus && prev_hresetn) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        violation($sformatf("hclk cycle %0d: HREADYOUT or HRESP unknown", hcycle));
      end
      if (data_phase && !data_phase_idle) begin
        if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
          violation($sformatf("hclk cycle %0d: ERROR response not completed in its second cycle", hcycle));
        end
        if (!error_first && ahb_hresp && ahb_hreadyout) begin
          violation($sformatf("hclk cycle %0d: one-cycle ERROR response", hcycle));
        end
        if (ahb_hreadyout && !ahb_hresp && $isunknown(ahb_hrdata)) begin
          violation($sformatf("hclk cycle %0d: HRDATA unknown at the end of a transfer", hcycle));
        end
        error_first = ahb_hresp && !ahb_hreadyout;
      end else if (data_phase && (!ahb_hreadyout || ahb_hresp)) begin
        violation($sformatf("hclk cycle %0d: IDLE or BUSY transfer not answered OKAY at once", hcycle));
        error_first = 1'b0;
      end else begin
        error_first = 1'b0;
      end
    end

    if (!hresetn) begin
      data_phase = 1'b0;
    end else if (ahb_hready) begin
      data_phase = ahb_hsel;
      data_phase_idle = !ahb_htrans[1];
    end
    prev_hresetn = hresetn;
  end

endmodule
