module cfe_table_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             free,
  input  logic [10:0]      tbl_addr,
  input  logic [63:0]      tbl_data,
  input  logic             tbl_valid,
  output logic             tbl_ready,
  output logic             busy,
  input  logic             noise_read,
  input  logic [7:0]       noise_address,
  input  logic             neighbor_read,
  input  logic [9:0]       neighbor_cell,
  output logic [63:0]      neighbor_word,
  output logic             noise_enable,
  output logic             noise_write,
  output logic [7:0]       noise_memory_address,
  output logic [63:0]      noise_data,
  output logic [3:0]       neighbor_enable,
  output logic [3:0]       neighbor_write,
  output logic [3:0][7:0]  neighbor_memory_address,
  output logic [63:0]      neighbor_data,
  input  logic [3:0][63:0] neighbor_read_data
);

  // the neighbor word of cell i is in memory i / 256 at address i % 256
  logic        pending;
  logic [10:0] pending_address;
  logic [63:0] pending_data;
  logic        pending_clk;
  logic        noise_target;
  logic        neighbor_target;
  logic [1:0]  neighbor_select;

  assign tbl_ready = free;
  assign busy = pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= tbl_valid && tbl_ready;
    end
  end

  cfe_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (tbl_valid && tbl_ready),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_address <= tbl_addr;
    pending_data <= tbl_data;
  end

  // noise words above address 255 are taken and dropped
  assign noise_target = pending && !pending_address[10] && pending_address[9:8] == 2'b00;
  assign neighbor_target = pending && pending_address[10];

  assign noise_enable = noise_target || noise_read;
  assign noise_write = noise_target;
  assign noise_memory_address = noise_target ? pending_address[7:0] : noise_address;
  assign noise_data = pending_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      neighbor_enable[m] = (neighbor_target && pending_address[9:8] == 2'(m)) || (neighbor_read && neighbor_cell[9:8] == 2'(m));
      neighbor_write[m] = neighbor_target && pending_address[9:8] == 2'(m);
      neighbor_memory_address[m] = neighbor_target ? pending_address[7:0] : neighbor_cell[7:0];
    end
  end

  assign neighbor_data = pending_data;

  always_ff @(posedge clk) begin
    if (neighbor_read) begin
      neighbor_select <= neighbor_cell[9:8];
    end
  end

  assign neighbor_word = neighbor_read_data[neighbor_select];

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
      assert (!(pending && (noise_read || neighbor_read)));
    end
  end
`endif

endmodule
