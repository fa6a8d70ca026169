module cfe_sorter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_end,
  input  logic [63:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic        out_end,
  output logic [63:0] out_data,
  input  logic        out_ready,

  output logic        busy
);

  // entries sit in fixed slots; the rank (0 first) gives the order
  logic [63:0] entry [16];
  logic [15:0] entry_valid;
  logic [3:0]  rank [16];
  logic [4:0]  count;
  logic        sending;
  logic [4:0]  send_rank;
  logic [27:0] end_info;

  logic [29:0] new_key;
  logic [15:0] ahead;
  logic [4:0]  position;
  logic [3:0]  last_slot;
  logic [3:0]  write_slot;
  logic        insert;
  logic        write;
  logic        out_free;
  logic [3:0]  send_slot;

  // energy signed and descending, then slice and label ascending
  function automatic logic [29:0] sort_key(input logic [19:0] energy, input logic [9:0] key);
    return {!energy[19], energy[18:0], ~key[2:0], ~key[9:3]};
  endfunction

  assign new_key = sort_key(in_data[19:0], in_data[63:54]);
  assign in_ready = !sending;
  assign insert = in_valid && !in_end && !sending;

  always_comb begin
    position = 5'd0;
    last_slot = 4'd0;
    for (int i = 0; i < 16; i++) begin
      ahead[i] = entry_valid[i] && sort_key(entry[i][19:0], entry[i][63:54]) > new_key;
      position = position + {4'd0, ahead[i]};
      if (rank[i] == 4'd15) begin
        last_slot = i[3:0];
      end
    end
  end

  // a full table drops its last entry, or the new one when it comes last
  assign write = insert && (!count[4] || !position[4]);
  assign write_slot = count[4] ? last_slot : count[3:0];

  // one gate for each slot
  for (genvar i = 0; i < 16; i++) begin : slot
    logic        slot_clk;
    logic [63:0] data;

    cfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_slot == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= in_data;
    end

    assign entry[i] = data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
      count <= 5'd0;
      for (int i = 0; i < 16; i++) begin
        rank[i] <= 4'd0;
      end
    end else if (write) begin
      for (int i = 0; i < 16; i++) begin
        if (write_slot == 4'(i)) begin
          rank[i] <= position[3:0];
          entry_valid[i] <= 1'b1;
        end else if (!ahead[i]) begin
          rank[i] <= rank[i] + 4'd1;
        end
      end
      if (!count[4]) begin
        count <= count + 5'd1;
      end
    end else if (sending && out_free && send_rank == count) begin
      entry_valid <= 16'd0;
      count <= 5'd0;
    end
  end

  // output in rank order, then the event end with the number sent
  assign out_free = !out_valid || out_ready;

  always_comb begin
    send_slot = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (entry_valid[i] && {1'b0, rank[i]} == send_rank) begin
        send_slot = i[3:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_rank <= 5'd0;
      out_valid <= 1'b0;
      out_end <= 1'b0;
    end else begin
      if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (in_valid && in_end && !sending) begin
        sending <= 1'b1;
        send_rank <= 5'd0;
      end else if (sending && out_free) begin
        out_valid <= 1'b1;
        if (send_rank == count) begin
          out_end <= 1'b1;
          sending <= 1'b0;
        end else begin
          out_end <= 1'b0;
          send_rank <= send_rank + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_end && !sending) begin
      end_info <= in_data[27:0];
    end
  end

  logic out_clk;

  cfe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sending && out_free),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= (send_rank == count) ? {31'd0, count, end_info} : entry[send_slot];
  end

  assign busy = sending || count != 5'd0 || out_valid;

endmodule
