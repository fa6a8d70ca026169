module table_load_harness (
  input logic        hclk_tick,
  input logic        hresetn_free,

  input logic [7:0]  ing_valid,
  input logic [7:0]  ing_last,
  input logic [7:0]  cin_ready,
  input logic [7:0]  info_pop,
  input logic [7:0]  decided,
  input logic [7:0]  tbl_ready,
  input logic        slices_ready_west,
  input logic        slices_ready_center,
  input logic        merge_quiet,
  input logic        sorter_busy,
  input logic        egress_busy,

  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic [31:0] ahb_hwdata,
  input logic        ahb_hready
);

  // clk toggles every step. hclk holds each level for two steps or more, so it runs at half
  // the rate of clk or slower, at any phase, as the two clocks of the design do.
  (* gclk *) logic step;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic hclk_held = 1'b0;

  always @(posedge step) begin
    clk <= !clk;
    if (hclk_tick && hclk_held) begin
      hclk <= !hclk;
      hclk_held <= 1'b0;
    end else begin
      hclk_held <= 1'b1;
    end
  end

  // rst_n only at the start, hresetn also later and for four hclk cycles or more
  logic [1:0] clk_edges = 2'd0;
  logic [2:0] hreset_edges = 3'd0;
  logic       hresetn = 1'b0;
  logic       rst_n;

  always @(posedge clk) begin
    if (clk_edges != 2'd3) clk_edges <= clk_edges + 2'd1;
  end

  always @(posedge hclk) begin
    if (!hresetn && hreset_edges != 3'd4) begin
      hreset_edges <= hreset_edges + 3'd1;
    end else if (!hresetn || !hresetn_free) begin
      hresetn <= hresetn_free;
      hreset_edges <= 3'd0;
    end
  end

  assign rst_n = clk_edges == 2'd3;

  // design under test
  logic [7:0]  ing_ready;
  logic [7:0]  info_push;
  logic        ingress_quiet;
  logic        tables_open;
  logic        run;
  logic        idle;
  logic [7:0]  tbl_valid;
  logic [10:0] tbl_addr;
  logic [63:0] tbl_data;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  cfe_ingress u_ingress (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_rst_n   (rst_n),
    .column_rst_n ({4{rst_n}}),
    .scan_en      (1'b0),
    .ing_data     (512'd0),
    .ing_valid    (ing_valid),
    .ing_last     (ing_last),
    .ing_event    (32'd0),
    .ing_ready    (ing_ready),
    .slices_ready (slices_ready_west),
    .run          (run),
    .idle         (idle),
    .cin_data     (),
    .cin_valid    (),
    .cin_last     (),
    .cin_ready    (cin_ready),
    .info_push    (info_push),
    .info_tag     (),
    .info_short   (),
    .info_long    (),
    .info_pop     (info_pop),
    .decided      (decided),
    .quiet        (ingress_quiet),
    .tables_open  (tables_open)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= slices_ready_center && ingress_quiet && merge_quiet && !sorter_busy && !egress_busy;
    end
  end

  cfe_ahb_bridge u_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .core_idle     (idle),
    .tables_open   (tables_open),
    .core_reset    (!slices_ready_center),
    .run           (run),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .tbl_valid     (tbl_valid),
    .tbl_ready     (tbl_ready)
  );

  // links inside an event and events started, as seen at the link ports
  logic [7:0] inside;
  logic [7:0] inside_next;
  logic [7:0] start;
  logic [2:0] outstanding [8];
  logic       loaded;
  logic       violation;

  always @* begin
    for (int k = 0; k < 8; k++) begin
      start[k] = ing_valid[k] && ing_ready[k] && !inside[k];
      inside_next[k] = ing_valid[k] && ing_ready[k] ? !ing_last[k] : inside[k];
    end
  end

  // a table word taken while a link is inside an event, or followed by a start before run is set
  always @(posedge clk) begin
    if (!rst_n) begin
      inside <= 8'd0;
      loaded <= 1'b0;
      violation <= 1'b0;
      for (int k = 0; k < 8; k++) begin
        outstanding[k] <= 3'd0;
      end
    end else begin
      inside <= inside_next;
      for (int k = 0; k < 8; k++) begin
        outstanding[k] <= outstanding[k] + {2'd0, info_push[k]} - {2'd0, info_pop[k]};
      end
      if ((tbl_valid & tbl_ready) != 8'd0) begin
        loaded <= 1'b1;
      end else if (run) begin
        loaded <= 1'b0;
      end
      if ((tbl_valid & tbl_ready) != 8'd0 && (inside_next != 8'd0 || start != 8'd0)) begin
        violation <= 1'b1;
      end
      if (loaded && start != 8'd0) begin
        violation <= 1'b1;
      end
    end
  end

  // the merge pops only what was pushed
  always @* begin
    for (int k = 0; k < 8; k++) begin
      assume (!info_pop[k] || outstanding[k] != 3'd0);
    end
  end

  always @* begin
    if (rst_n) assert (!violation);
  end

endmodule
