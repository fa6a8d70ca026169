module cfe_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cell_valid,
  input  logic        cell_init,
  input  logic [6:0]  cell_label,
  input  logic [9:0]  cell_index,
  input  logic [15:0] cell_energy,
  input  logic        word_valid,
  input  logic        word_fold,
  input  logic [6:0]  word_label,
  input  logic [63:0] word_data,
  output logic        read_valid,
  output logic [63:0] read_data,
  output logic [6:0]  read_label,
  output logic        read_tag,
  output logic        memory_read,
  output logic [6:0]  memory_read_address,
  input  logic [63:0] memory_read_data,
  output logic        memory_write,
  output logic [6:0]  memory_write_address,
  output logic [63:0] memory_write_data
);

  localparam logic [1:0] KIND_INIT = 2'd0;
  localparam logic [1:0] KIND_CELL = 2'd1;
  localparam logic [1:0] KIND_FOLD = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  // field-wise sum, where the energy wraps, weight and moments clamp and saturation sticks
  function automatic logic [63:0] combine(input logic [63:0] a, input logic [63:0] b);
    logic [17:0] energy;
    logic [11:0] weight;
    logic [16:0] column;
    logic [16:0] row;
    logic        saturated;
    energy = a[17:0] + b[17:0];
    weight = {1'b0, a[28:18]} + {1'b0, b[28:18]};
    column = {1'b0, a[44:29]} + {1'b0, b[44:29]};
    row = {1'b0, a[60:45]} + {1'b0, b[60:45]};
    saturated = a[61] || b[61] || weight[11];
    return {2'b0, saturated,
            row[16] ? 16'hFFFF : row[15:0],
            column[16] ? 16'hFFFF : column[15:0],
            weight[11] ? 11'h7FF : weight[10:0],
            energy};
  endfunction

  // stage 0, request
  logic        stage0_valid;
  logic [1:0]  stage0_kind;
  logic [6:0]  stage0_label;
  logic [63:0] stage0_operand;

  // stage 1, position weight and memory read
  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic [6:0]  stage1_label;
  logic [63:0] stage1_operand;
  logic [9:0]  stage1_weight;

  // stage 2, operand word
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [6:0]  stage2_label;
  logic [63:0] stage2_operand;

  // stage 3, combine and write
  logic        stage3_valid;
  logic [1:0]  stage3_kind;
  logic [6:0]  stage3_label;
  logic [63:0] stage3_operand;
  logic [63:0] stage3_stored;
  logic [63:0] stage3_base;
  logic [63:0] stage3_result;
  logic        stage3_write;
  logic        fetched;

  // the two writes that the memory read of stage 3 did not see
  logic        recent_valid;
  logic [6:0]  recent_label;
  logic [63:0] recent_word;
  logic        earlier_valid;
  logic [6:0]  earlier_label;
  logic [63:0] earlier_word;


  logic        pipe_clk;
  logic [15:0] magnitude;
  logic [63:0] cell_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      fetched <= 1'b0;
      recent_valid <= 1'b0;
      earlier_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      stage0_valid <= cell_valid || word_valid;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      fetched <= memory_read;
      recent_valid <= stage3_write;
      earlier_valid <= recent_valid;
      read_valid <= stage3_valid && stage3_kind == KIND_READ;
    end
  end

  // one gate for the pipeline, whose registers load whenever it opens, because each one is read only
  // while the valid bit that came with it is set
  cfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (cell_valid || word_valid || stage0_valid || stage1_valid || stage2_valid || stage3_valid
                  || recent_valid),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (cell_valid) begin
      stage0_kind <= cell_init ? KIND_INIT : KIND_CELL;
      stage0_label <= cell_label;
      stage0_operand <= {38'b0, cell_energy, cell_index};
    end else begin
      stage0_kind <= word_fold ? KIND_FOLD : KIND_READ;
      stage0_label <= word_label;
      stage0_operand <= word_data;
    end
  end

  assign magnitude = stage0_operand[25] ? 16'(-stage0_operand[25:10]) : stage0_operand[25:10];

  always_ff @(posedge pipe_clk) begin
    stage1_kind <= stage0_kind;
    stage1_label <= stage0_label;
    stage1_operand <= stage0_operand;
    stage1_weight <= 10'd1 + magnitude[15:6];
  end

  assign memory_read = stage1_valid && stage1_kind != KIND_INIT;
  assign memory_read_address = stage1_label;

  // cell energy, weight and moments as an accumulator word
  always_comb begin
    logic [14:0] column_moment;
    logic [14:0] row_moment;
    column_moment = stage1_weight * stage1_operand[4:0];
    row_moment = stage1_weight * stage1_operand[9:5];
    cell_word = {3'b0, 1'b0, row_moment, 1'b0, column_moment, 1'b0, stage1_weight,
                 {2{stage1_operand[25]}}, stage1_operand[25:10]};
  end

  always_ff @(posedge pipe_clk) begin
    stage2_kind <= stage1_kind;
    stage2_label <= stage1_label;
    stage2_operand <= (stage1_kind == KIND_INIT || stage1_kind == KIND_CELL) ? cell_word : stage1_operand;
  end

  always_ff @(posedge pipe_clk) begin
    stage3_kind <= stage2_kind;
    stage3_label <= stage2_label;
    stage3_operand <= stage2_operand;
  end

  always_ff @(posedge pipe_clk) begin
    stage3_stored <= memory_read_data;
  end

  always_comb begin
    if (recent_valid && recent_label == stage3_label) begin
      stage3_base = recent_word;
    end else if (earlier_valid && earlier_label == stage3_label) begin
      stage3_base = earlier_word;
    end else begin
      stage3_base = stage3_stored;
    end
  end

  assign stage3_result = (stage3_kind == KIND_INIT) ? stage3_operand : combine(stage3_base, stage3_operand);
  assign stage3_write = stage3_valid && stage3_kind != KIND_READ;

  assign memory_write = stage3_write;
  assign memory_write_address = stage3_label;
  assign memory_write_data = stage3_result;

  always_ff @(posedge pipe_clk) begin
    recent_label <= stage3_label;
    recent_word <= stage3_result;
  end

  always_ff @(posedge pipe_clk) begin
    earlier_label <= recent_label;
    earlier_word <= recent_word;
  end

  // a read returns its label and the lowest bit of its request word
  always_ff @(posedge pipe_clk) begin
    read_data <= stage3_base;
    read_label <= stage3_label;
    read_tag <= stage3_operand[0];
  end

`ifndef SYNTHESIS
  // checks start at the first reset, because the slice's reset comes from band registers that power up at any value
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(cell_valid && word_valid));
    end
  end
`endif

endmodule
