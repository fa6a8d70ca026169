`timescale 1ns/1ps

module xcheck_top_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int BUS_RESET_CYCLES = 4;
  localparam int CYCLES_AFTER = 256;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         core_judged = 1'b0;
  logic         bus_judged = 1'b0;
  int unsigned  unknowns [string];
  realtime      first_seen [string];
  string        forced;

  logic [7:0]   ing_ready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [9:0]   scan_out;

  // every input idle and known
  cfe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_data      (512'd0),
    .ing_valid     (8'd0),
    .ing_last      (8'd0),
    .ing_event     (32'd0),
    .ing_ready     (ing_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_ready     (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  // hclk runs a quarter of its period off clk
  always #0.5 clk = !clk;
  initial begin
    #0.25;
    forever #1.0 hclk = !hclk;
  end

  // shortest resets, rst_n released between clk edges and hresetn just after an hclk edge
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    core_judged = 1'b1;
  end

  initial begin
    repeat (BUS_RESET_CYCLES) @(posedge hclk);
    #0.1 hresetn = 1'b1;
    bus_judged = 1'b1;
  end

  // scan_out carries chain data and is not checked
  always @(negedge clk) begin
    if (core_judged) begin
      if ($isunknown(ing_ready)) report("ing_ready", $sformatf("%b", ing_ready));
      if ($isunknown(out_valid)) report("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(out_last)) report("out_last", $sformatf("%b", out_last));
    end
  end

  always @(negedge hclk) begin
    if (bus_judged) begin
      if ($isunknown(ahb_hreadyout)) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  task automatic report(string port, string value);
    if (!unknowns.exists(port)) begin
      unknowns[port] = 0;
      first_seen[port] = $realtime;
      $display("%0t ps: %s is %s", $realtime, port, value);
    end
    unknowns[port]++;
  endtask

  // +force_x=PORT puts X on one control output after reset, to see the check fail
  initial begin
    if ($value$plusargs("force_x=%s", forced)) begin
      wait (core_judged && bus_judged);
      repeat (16) @(posedge clk);
      case (forced)
        "ing_ready":     force ing_ready[3] = 1'bx;
        "out_valid":     force out_valid = 1'bx;
        "out_last":      force out_last = 1'bx;
        "ahb_hreadyout": force ahb_hreadyout = 1'bx;
        "ahb_hresp":     force ahb_hresp = 1'bx;
        default:         $fatal(1, "no control output %s", forced);
      endcase
      $display("X forced on %s", forced);
    end
  end

  initial begin
    wait (core_judged && bus_judged);
    repeat (CYCLES_AFTER) @(posedge clk);
    @(negedge clk);
    foreach (unknowns[port]) begin
      $display("%s: %0d unknown samples from %0t ps", port, unknowns[port], first_seen[port]);
    end
    if (unknowns.size() == 0) begin
      $display("XCHECK PASS cfe_top ing_ready out_valid out_last ahb_hreadyout ahb_hresp known for %0d clk cycles after reset",
               CYCLES_AFTER);
    end else begin
      $error("XCHECK FAIL cfe_top %0d control outputs unknown after reset", unknowns.size());
    end
    $finish;
  end

endmodule
