module cfe_merge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       request_valid,
  input  logic [6:0] request_first,
  input  logic [6:0] request_second,
  input  logic       open_valid,
  input  logic [6:0] open_label,
  input  logic       open_provisional,
  input  logic [6:0] lookup_first,
  output logic [6:0] root_first,
  input  logic [6:0] lookup_second,
  output logic [6:0] root_second,
  input  logic [6:0] provisional_first_index,
  output logic       provisional_first,
  input  logic [6:0] provisional_second_index,
  output logic       provisional_second,
  output logic       busy
);

  // every entry holds the root of its label, so a lookup is one read
  logic [6:0]   parent [128];
  logic         pending_valid;
  logic [6:0]   pending_first;
  logic [6:0]   pending_second;
  logic [127:0] provisional;
  logic [6:0]   index_first;
  logic [6:0]   index_second;
  logic [6:0]   found_first;
  logic [6:0]   found_second;
  logic         relink_valid;
  logic [6:0]   relink_low;
  logic [6:0]   relink_high;

  // requests are registered before the lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      pending_first <= request_first;
      pending_second <= request_second;
    end
  end

  assign index_first = pending_valid ? pending_first : lookup_first;
  assign index_second = pending_valid ? pending_second : lookup_second;
  assign root_first = parent[index_first];
  assign root_second = parent[index_second];

  // a relink in progress moves roots that this read still sees
  assign found_first = (relink_valid && root_first == relink_high) ? relink_low : root_first;
  assign found_second = (relink_valid && root_second == relink_high) ? relink_low : root_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relink_valid <= 1'b0;
    end else begin
      relink_valid <= pending_valid && found_first != found_second;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_valid) begin
      relink_low <= (found_first < found_second) ? found_first : found_second;
      relink_high <= (found_first < found_second) ? found_second : found_first;
    end
  end

  assign busy = request_valid || pending_valid || relink_valid;

  // parent table, where an opened label points at itself
  logic parent_clk;

  cfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (open_valid || relink_valid),
    .test_enable (scan_en),
    .gated_clk   (parent_clk)
  );

  always_ff @(posedge parent_clk) begin
    if (relink_valid) begin
      for (int l = 0; l < 128; l++) begin
        if (parent[l] == relink_high) begin
          parent[l] <= relink_low;
        end
      end
    end
    if (open_valid) begin
      parent[open_label] <= open_label;
      provisional[open_label] <= open_provisional;
    end
  end

  assign provisional_first = provisional[provisional_first_index];
  assign provisional_second = provisional[provisional_second_index];

endmodule
