`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CYCLES_AFTER = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         judged = 1'b0;
  int unsigned  unknowns [string];
  realtime      first_seen [string];
  string        forced;

  logic         cin_ready;
  logic [63:0]  rec_data;
  logic         rec_valid;
  logic         rec_last;
  logic [31:0]  bnd_data;
  logic         bnd_valid;
  logic         bnd_last;
  logic         tbl_ready;
  logic [3:0]   scan_out;

  cfe_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cin_data  (64'd0),
    .cin_valid (1'b0),
    .cin_last  (1'b0),
    .cin_ready (cin_ready),
    .rec_data  (rec_data),
    .rec_valid (rec_valid),
    .rec_last  (rec_last),
    .rec_ready (1'b1),
    .bnd_data  (bnd_data),
    .bnd_valid (bnd_valid),
    .bnd_last  (bnd_last),
    .bnd_ready (1'b1),
    .tbl_addr  (11'd0),
    .tbl_data  (64'd0),
    .tbl_valid (1'b0),
    .tbl_ready (tbl_ready),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  always #0.5 clk = !clk;

  // the slice takes its reset synchronously from the band, which holds it as long as rst_n
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    judged = 1'b1;
  end

  // scan_out carries chain data and is not checked
  always @(negedge clk) begin
    if (judged) begin
      if ($isunknown(cin_ready)) report("cin_ready", cin_ready);
      if ($isunknown(rec_valid)) report("rec_valid", rec_valid);
      if ($isunknown(rec_last)) report("rec_last", rec_last);
      if ($isunknown(bnd_valid)) report("bnd_valid", bnd_valid);
      if ($isunknown(bnd_last)) report("bnd_last", bnd_last);
      if ($isunknown(tbl_ready)) report("tbl_ready", tbl_ready);
    end
  end

  task automatic report(string port, logic value);
    if (!unknowns.exists(port)) begin
      unknowns[port] = 0;
      first_seen[port] = $realtime;
      $display("%0t ps: %s is %b", $realtime, port, value);
    end
    unknowns[port]++;
  endtask

  // +force_x=PORT puts X on one control output after reset, to see the check fail
  initial begin
    if ($value$plusargs("force_x=%s", forced)) begin
      wait (judged);
      repeat (16) @(posedge clk);
      case (forced)
        "cin_ready": force cin_ready = 1'bx;
        "rec_valid": force rec_valid = 1'bx;
        "rec_last":  force rec_last = 1'bx;
        "bnd_valid": force bnd_valid = 1'bx;
        "bnd_last":  force bnd_last = 1'bx;
        "tbl_ready": force tbl_ready = 1'bx;
        default:     $fatal(1, "no control output %s", forced);
      endcase
      $display("X forced on %s", forced);
    end
  end

  initial begin
    wait (judged);
    repeat (CYCLES_AFTER) @(posedge clk);
    @(negedge clk);
    foreach (unknowns[port]) begin
      $display("%s: %0d unknown samples from %0t ps", port, unknowns[port], first_seen[port]);
    end
    if (unknowns.size() == 0) begin
      $display("XCHECK PASS cfe_slice cin_ready rec_valid rec_last bnd_valid bnd_last tbl_ready known for %0d clk cycles after reset",
               CYCLES_AFTER);
    end else begin
      $error("XCHECK FAIL cfe_slice %0d control outputs unknown after reset", unknowns.size());
    end
    $finish;
  end

endmodule
