module cfe_append_list #(
  parameter int LANES = 4,
  parameter int DEPTH_LOG2 = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [LANES-1:0]      push,
  input  logic [LANES-1:0][9:0] push_cell,
  input  logic [DEPTH_LOG2-1:0] read_index,
  output logic [9:0]            read_cell,
  output logic [DEPTH_LOG2:0]   count,
  output logic                  overflow
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // entry n sits in column n % 4, so the pushes of one cycle land in different columns
  logic [9:0]            entry [DEPTH];
  logic [2:0]            rank [LANES];
  logic [2:0]            pushes;
  logic [DEPTH_LOG2:0]   total;
  logic [3:0]            column_write;
  logic [9:0]            column_cell [4];
  logic [DEPTH_LOG2:0]   column_position [4];

  always_comb begin
    pushes = '0;
    for (int j = 0; j < LANES; j++) begin
      rank[j] = pushes;
      pushes = pushes + {2'b0, push[j]};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] wanted;
      wanted = 2'(m) - count[1:0];
      column_position[m] = count + (DEPTH_LOG2 + 1)'(wanted);
      column_write[m] = 1'b0;
      column_cell[m] = push_cell[0];
      for (int j = 0; j < LANES; j++) begin
        if (push[j] && rank[j][1:0] == wanted) begin
          column_write[m] = column_position[m] < (DEPTH_LOG2 + 1)'(DEPTH);
          column_cell[m] = push_cell[j];
        end
      end
    end
  end

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    logic       entry_clk;
    logic [9:0] stored;

    cfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_write[n % 4] && column_position[n % 4][DEPTH_LOG2-1:2] == (DEPTH_LOG2 - 2)'(n / 4)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= column_cell[n % 4];
    end

    assign entry[n] = stored;
  end

  assign read_cell = entry[read_index];
  assign total = count + (DEPTH_LOG2 + 1)'(pushes);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      overflow <= 1'b0;
    end else if (pushes != '0) begin
      if (total > (DEPTH_LOG2 + 1)'(DEPTH)) begin
        count <= (DEPTH_LOG2 + 1)'(DEPTH);
        overflow <= 1'b1;
      end else begin
        count <= total;
      end
    end
  end

endmodule
