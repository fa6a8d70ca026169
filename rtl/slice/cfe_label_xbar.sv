module cfe_label_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_write,
  input  logic [3:0][7:0]  lane_address,
  input  logic [3:0][31:0] lane_data,
  input  logic [3:0]       claim_write,
  input  logic [3:0][7:0]  claim_address,
  input  logic [3:0][31:0] claim_data,
  input  logic [5:0]       request_valid,
  input  logic [5:0][1:0]  request_bank,
  input  logic [5:0][7:0]  request_address,
  output logic [5:0]       request_grant,
  input  logic             walk_valid,
  input  logic             walk_write,
  input  logic [1:0]       walk_bank,
  input  logic [7:0]       walk_address,
  input  logic [31:0]      walk_data,
  output logic             walk_grant,
  input  logic [3:0]       look_valid,
  input  logic [3:0][7:0]  look_address,
  output logic [3:0]       look_grant,
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_address,
  output logic [3:0][31:0] bank_data,
  input  logic [3:0][31:0] bank_read_data,
  output logic [3:0][31:0] bank_word
);

  logic [3:0] request_taken;
  logic [3:0] walk_taken;
  logic [3:0] look_taken;
  logic [3:0] read_done;

  // per bank, lane writes first, then claims, the lowest pending entry of the pop, the walker
  // and last the looks at neighbors of waiting candidates
  always_comb begin
    logic [5:0] on_bank;
    logic [5:0] lower;
    logic       busy;
    logic [7:0] read_address;
    request_grant = '0;
    walk_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      busy = lane_write[b] || claim_write[b];
      for (int k = 0; k < 6; k++) begin
        on_bank[k] = request_valid[k] && request_bank[k] == 2'(b);
      end
      for (int k = 0; k < 6; k++) begin
        lower[k] = (on_bank & 6'((7'd1 << k) - 7'd1)) != '0;
      end
      request_taken[b] = on_bank != '0;
      read_address = walk_address;
      for (int k = 5; k >= 0; k--) begin
        if (on_bank[k]) begin
          read_address = request_address[k];
        end
      end
      for (int k = 0; k < 6; k++) begin
        if (on_bank[k] && !lower[k] && !busy) begin
          request_grant[k] = 1'b1;
        end
      end
      walk_taken[b] = walk_valid && walk_bank == 2'(b) && !busy && !request_taken[b];
      if (walk_taken[b]) begin
        walk_grant = 1'b1;
      end
      look_taken[b] = look_valid[b] && !busy && !request_taken[b] && !(walk_valid && walk_bank == 2'(b));
      if (look_taken[b]) begin
        read_address = look_address[b];
      end
      bank_enable[b] = busy || request_taken[b] || walk_taken[b] || look_taken[b];
      bank_write[b] = lane_write[b] || claim_write[b] || (walk_taken[b] && walk_write);
      if (lane_write[b]) begin
        bank_address[b] = lane_address[b];
        bank_data[b] = lane_data[b];
      end else if (claim_write[b]) begin
        bank_address[b] = claim_address[b];
        bank_data[b] = claim_data[b];
      end else begin
        bank_address[b] = read_address;
        bank_data[b] = walk_data;
      end
    end
  end

  assign look_grant = look_taken;

  // the macro output is registered before any use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= bank_enable & ~bank_write;
    end
  end

  // every bank word loads whenever any bank was read, because each word is used only two cycles
  // after a read of its own bank
  logic word_clk;

  cfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (read_done != '0),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bank_word <= bank_read_data;
  end

`ifndef SYNTHESIS
  // checks start at the first reset, because the slice's reset comes from band registers that power up at any value
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // at most one user writes a bank in a cycle
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(lane_write[b] && claim_write[b]));
      end
    end
  end
`endif

endmodule
