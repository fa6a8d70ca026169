module cfe_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic [3:0]   column_rst_n,
  input  logic         scan_en,

  input  logic [511:0] ing_data,
  input  logic [7:0]   ing_valid,
  input  logic [7:0]   ing_last,
  input  logic [31:0]  ing_event,
  output logic [7:0]   ing_ready,

  input  logic         slices_ready,
  input  logic         run,
  input  logic         idle,

  output logic [511:0] cin_data,
  output logic [7:0]   cin_valid,
  output logic [7:0]   cin_last,
  input  logic [7:0]   cin_ready,

  output logic [7:0]   info_push,
  output logic [31:0]  info_tag,
  output logic [7:0]   info_short,
  output logic [7:0]   info_long,
  input  logic [7:0]   info_pop,
  input  logic [7:0]   decided,

  output logic         quiet,
  output logic         tables_open
);

  logic       run_q;
  logic [7:0] first;
  logic [7:0] first_q;
  logic [7:0] decided_q;
  logic [3:0] open [8];
  logic [3:0] open_next [8];
  logic [7:0] holds;
  logic [2:0] start_ok [8];
  logic [7:0] link_quiet;
  logic [7:0] granting;
  logic       closed;
  logic [3:0] closed_age;

  logic [64:0] band_data [8];
  logic [7:0]  band_valid;
  logic [7:0]  band_ready;

  // closing rule: open counts the events a link has started that the tag check has not yet paired
  // or dropped. With run clear a link starts only while it holds none and another link holds one,
  // since the tag check then waits for this link's next event.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      open_next[k] = open[k] + {3'd0, first_q[k]} - {3'd0, decided_q[k]};
      holds[k] = open_next[k] != 4'd0;
    end
    for (int k = 0; k < 8; k++) begin
      // allowed with none, one or two starts of the link's own not yet counted
      start_ok[k][0] = run_q || (!closed && !holds[k] && (holds & ~(8'd1 << k)) != 8'd0);
      start_ok[k][1] = run_q;
      start_ok[k][2] = run_q;
    end
  end

  // starts are registered first: the port inputs arrive late in the cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      first_q <= 8'd0;
      decided_q <= 8'd0;
      for (int k = 0; k < 8; k++) begin
        open[k] <= 4'd0;
      end
    end else begin
      run_q <= run;
      first_q <= first;
      decided_q <= decided;
      for (int k = 0; k < 8; k++) begin
        open[k] <= open_next[k];
      end
    end
  end

  // Once the core is idle with run clear and no link shows ready at an event boundary, the ingress
  // closes and no link starts an event until run is set again. Ready is decided two cycles ahead of
  // a start, so a start granted before the close is taken while its ready still shows and keeps the
  // core busy. Table words go out only after the close has held for four cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b0;
      closed_age <= 4'd0;
    end else begin
      closed <= !run_q && (closed || (idle && granting == 8'd0));
      closed_age <= {closed_age[2:0], closed && !run_q};
    end
  end

`ifndef SYNTHESIS
  // checked from the first reset on, since a random start state may hold any count until it arrives
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : open_check
    assert property (@(posedge clk) disable iff (!rst_n || !checking) open[k] <= 4'd8);
    assert property (@(posedge clk) disable iff (!rst_n || !checking) decided_q[k] |-> open[k] != 4'd0 || first_q[k]);
    assert property (@(posedge clk) disable iff (!rst_n || !checking) closed |-> open[k] == 4'd0);
  end
`endif

  assign tables_open = closed_age[3] && idle;

  for (genvar k = 0; k < 8; k++) begin : link
    cfe_link_framer u_framer (
      .clk            (clk),
      .rst_n          (rst_n),
      .port_rst_n     (port_rst_n),
      .scan_en        (scan_en),
      .ing_data       (ing_data[64*k +: 64]),
      .ing_valid      (ing_valid[k]),
      .ing_last       (ing_last[k]),
      .ing_event      (ing_event[4*k +: 4]),
      .ing_ready      (ing_ready[k]),
      .slices_ready   (slices_ready),
      .start_ok       (start_ok[k]),
      .first          (first[k]),
      .band_data      (band_data[k]),
      .band_valid     (band_valid[k]),
      .band_ready     (band_ready[k]),
      .info_push      (info_push[k]),
      .info_tag       (info_tag[4*k +: 4]),
      .info_short     (info_short[k]),
      .info_long      (info_long[k]),
      .info_pop       (info_pop[k]),
      .quiet          (link_quiet[k]),
      .granting       (granting[k])
    );

    // band stages: one at the link's own column; the two links of the far
    // east column also pass a stage at column 1, since one hop from the west
    // edge would miss the period
    if (k % 4 == 3) begin : far
      logic [64:0] middle_data;
      logic        middle_valid;
      logic        middle_ready;

      cfe_skid_buffer #(
        .WIDTH (65)
      ) u_middle (
        .clk       (clk),
        .rst_n     (column_rst_n[1]),
        .scan_en   (scan_en),
        .in_data   (band_data[k]),
        .in_valid  (band_valid[k]),
        .in_ready  (band_ready[k]),
        .out_data  (middle_data),
        .out_valid (middle_valid),
        .out_ready (middle_ready)
      );

      cfe_skid_buffer #(
        .WIDTH (65)
      ) u_column (
        .clk       (clk),
        .rst_n     (column_rst_n[3]),
        .scan_en   (scan_en),
        .in_data   (middle_data),
        .in_valid  (middle_valid),
        .in_ready  (middle_ready),
        .out_data  ({cin_last[k], cin_data[64*k +: 64]}),
        .out_valid (cin_valid[k]),
        .out_ready (cin_ready[k])
      );
    end else begin : near
      cfe_skid_buffer #(
        .WIDTH (65)
      ) u_column (
        .clk       (clk),
        .rst_n     (column_rst_n[k % 4]),
        .scan_en   (scan_en),
        .in_data   (band_data[k]),
        .in_valid  (band_valid[k]),
        .in_ready  (band_ready[k]),
        .out_data  ({cin_last[k], cin_data[64*k +: 64]}),
        .out_valid (cin_valid[k]),
        .out_ready (cin_ready[k])
      );
    end
  end

  assign quiet = &link_quiet;

endmodule
