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
  localparam int ROWS = DEPTH / 4;

  // entry n sits in column n % 4 of row n / 4, so the pushes of one cycle land in different columns
  // the open row fills in place and every full row moves one place down the row register when the
  // next one is done, which spares the full rows a load enable
  logic [3:0][9:0]       row [ROWS];
  logic [3:0][9:0]       open_row;
  logic [3:0][9:0]       done_row;
  logic                  row_done;
  logic [DEPTH_LOG2-2:0] full_rows;
  logic [DEPTH_LOG2-3:0] read_row;
  logic [DEPTH_LOG2-3:0] read_place;
  logic [1:0]            read_column;
  logic [2:0]            rank [LANES];
  logic [2:0]            pushes;
  logic [DEPTH_LOG2:0]   total;
  logic [3:0]            column_write;
  logic [9:0]            column_cell [4];
  logic [DEPTH_LOG2:0]   column_position [4];
  logic                  list_clk;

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
      done_row[m] = (2'(m) >= count[1:0]) ? column_cell[m] : open_row[m];
    end
  end

  assign row_done = count < (DEPTH_LOG2 + 1)'(DEPTH) && {1'b0, count[1:0]} + pushes >= 3'd4;

  cfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (column_write != '0),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (column_write[m]) begin
        open_row[m] <= column_cell[m];
      end
    end
    if (row_done) begin
      row[0] <= done_row;
      for (int r = 1; r < ROWS; r++) begin
        row[r] <= row[r-1];
      end
    end
  end

  // the newest full row is row 0
  assign full_rows = count[DEPTH_LOG2:2];
  assign read_row = read_index[DEPTH_LOG2-1:2];
  assign read_column = read_index[1:0];
  assign read_place = full_rows[DEPTH_LOG2-3:0] - read_row - 1'b1;
  assign read_cell = ({1'b0, read_row} < full_rows) ? row[read_place][read_column] : open_row[read_column];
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
