module cfe_seed_queue #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic [LANES-1:0]      push,
  input  logic [LANES-1:0][9:0] push_cell,
  input  logic [5:0]            read_index,
  output logic [9:0]            read_cell,
  output logic [6:0]            count,
  output logic                  overflow
);

  cfe_append_list #(
    .LANES      (LANES),
    .DEPTH_LOG2 (6)
  ) u_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .push       (push),
    .push_cell  (push_cell),
    .read_index (read_index),
    .read_cell  (read_cell),
    .count      (count),
    .overflow   (overflow)
  );

endmodule
