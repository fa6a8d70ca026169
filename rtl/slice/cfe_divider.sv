module cfe_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_word,
  input  logic [6:0]  in_label,
  input  logic        in_provisional,
  output logic        in_room,
  output logic        out_valid,
  output logic [63:0] out_record,
  input  logic        out_take
);

  // column and row of a record, two quotient bits a stage
  // the quotient stays below 512, so the top nine dividend bits start as the remainder
  localparam int STAGES = 5;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] move;
  logic [10:0]       divisor [STAGES];
  logic [12:0]       triple [STAGES];
  logic [10:0]       column_remainder [STAGES];
  logic [9:0]        column_rest [STAGES];
  logic [9:0]        column_digits [STAGES];
  logic [10:0]       row_remainder [STAGES];
  logic [9:0]        row_rest [STAGES];
  logic [9:0]        row_digits [STAGES];
  logic [17:0]       energy [STAGES];
  logic              saturated [STAGES];
  logic [6:0]        label [STAGES];
  logic              provisional [STAGES];

  logic [10:0]       column_remainder_next [STAGES];
  logic [9:0]        column_digits_next [STAGES];
  logic [10:0]       row_remainder_next [STAGES];
  logic [9:0]        row_digits_next [STAGES];
  logic [7:0]        column;
  logic [7:0]        row;

  function automatic logic [12:0] step(input logic [10:0] remainder, input logic [1:0] bits,
                                       input logic [10:0] weight, input logic [12:0] weight_triple);
    logic [12:0] trial;
    logic [13:0] less_one;
    logic [13:0] less_two;
    logic [13:0] less_three;
    trial = {remainder, bits};
    less_one = {1'b0, trial} - {3'b0, weight};
    less_two = {1'b0, trial} - {2'b0, weight, 1'b0};
    less_three = {1'b0, trial} - {1'b0, weight_triple};
    if (!less_three[13]) begin
      return {2'd3, less_three[10:0]};
    end else if (!less_two[13]) begin
      return {2'd2, less_two[10:0]};
    end else if (!less_one[13]) begin
      return {2'd1, less_one[10:0]};
    end
    return {2'd0, trial[10:0]};
  endfunction

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      logic [12:0] column_step;
      logic [12:0] row_step;
      column_step = step(column_remainder[k], column_rest[k][9:8], divisor[k], triple[k]);
      row_step = step(row_remainder[k], row_rest[k][9:8], divisor[k], triple[k]);
      column_remainder_next[k] = column_step[10:0];
      column_digits_next[k] = {column_digits[k][7:0], column_step[12:11]};
      row_remainder_next[k] = row_step[10:0];
      row_digits_next[k] = {row_digits[k][7:0], row_step[12:11]};
    end
  end

  // each stage moves on when the next one is free or moves too
  always_comb begin
    move[STAGES-1] = valid[STAGES-1] && out_take;
    for (int k = STAGES - 2; k >= 0; k--) begin
      move[k] = valid[k] && (!valid[k+1] || move[k+1]);
    end
  end

  assign in_room = !valid[0] || move[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid[0] <= in_valid || (valid[0] && !move[0]);
      for (int k = 1; k < STAGES; k++) begin
        valid[k] <= move[k-1] || (valid[k] && !move[k]);
      end
    end
  end

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    logic        stage_clk;
    logic        load;
    logic [10:0] stage_divisor;
    logic [12:0] stage_triple;
    logic [10:0] stage_column_remainder;
    logic [9:0]  stage_column_rest;
    logic [9:0]  stage_column_digits;
    logic [10:0] stage_row_remainder;
    logic [9:0]  stage_row_rest;
    logic [9:0]  stage_row_digits;
    logic [17:0] stage_energy;
    logic        stage_saturated;
    logic [6:0]  stage_label;
    logic        stage_provisional;

    if (k == 0) begin : g_first
      assign load = in_valid;
    end else begin : g_next
      assign load = move[k-1];
    end

    cfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (k == 0) begin : g_load
      always_ff @(posedge stage_clk) begin
        stage_divisor <= in_word[28:18];
        stage_triple <= {2'b0, in_word[28:18]} + {1'b0, in_word[28:18], 1'b0};
        stage_column_remainder <= {2'b0, in_word[44:36]};
        stage_column_rest <= {in_word[35:29], 3'b0};
        stage_column_digits <= '0;
        stage_row_remainder <= {2'b0, in_word[60:52]};
        stage_row_rest <= {in_word[51:45], 3'b0};
        stage_row_digits <= '0;
        // a saturated word's energy sum may have wrapped, so it reads as the largest energy
        stage_energy <= in_word[61] ? 18'h1ffff : in_word[17:0];
        stage_saturated <= in_word[61];
        stage_label <= in_label;
        stage_provisional <= in_provisional;
      end
    end else begin : g_step
      always_ff @(posedge stage_clk) begin
        stage_divisor <= divisor[k-1];
        stage_triple <= triple[k-1];
        stage_column_remainder <= column_remainder_next[k-1];
        stage_column_rest <= {column_rest[k-1][7:0], 2'b0};
        stage_column_digits <= column_digits_next[k-1];
        stage_row_remainder <= row_remainder_next[k-1];
        stage_row_rest <= {row_rest[k-1][7:0], 2'b0};
        stage_row_digits <= row_digits_next[k-1];
        stage_energy <= energy[k-1];
        stage_saturated <= saturated[k-1];
        stage_label <= label[k-1];
        stage_provisional <= provisional[k-1];
      end
    end

    assign divisor[k] = stage_divisor;
    assign triple[k] = stage_triple;
    assign column_remainder[k] = stage_column_remainder;
    assign column_rest[k] = stage_column_rest;
    assign column_digits[k] = stage_column_digits;
    assign row_remainder[k] = stage_row_remainder;
    assign row_rest[k] = stage_row_rest;
    assign row_digits[k] = stage_row_digits;
    assign energy[k] = stage_energy;
    assign saturated[k] = stage_saturated;
    assign label[k] = stage_label;
    assign provisional[k] = stage_provisional;
  end

  // beyond the exact range the quotient can reach 256, which is clamped
  assign column = (column_digits_next[STAGES-1][9:8] != 2'b0) ? 8'hFF : column_digits_next[STAGES-1][7:0];
  assign row = (row_digits_next[STAGES-1][9:8] != 2'b0) ? 8'hFF : row_digits_next[STAGES-1][7:0];

  assign out_valid = valid[STAGES-1];
  assign out_record = {10'b0, provisional[STAGES-1], label[STAGES-1], row, column, saturated[STAGES-1],
                       divisor[STAGES-1], energy[STAGES-1]};

`ifndef SYNTHESIS
  // checks start at the first reset, because the slice's reset comes from band registers that power up at any value
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && in_valid) begin
      assert (in_room);
    end
  end
`endif

endmodule
