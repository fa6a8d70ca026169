module cfe_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] ing_data,
  input  logic [7:0]   ing_valid,
  input  logic [7:0]   ing_last,
  input  logic [31:0]  ing_event,
  output logic [7:0]   ing_ready,

  output logic [63:0]  out_data,
  output logic         out_valid,
  output logic         out_last,
  input  logic         out_ready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // slice LANES as shipped, reported in the ID register
  localparam logic [3:0] LANES = 4'd2;

  logic         core_rst_n;
  logic         port_rst_n;
  logic [3:0]   column_rst_n;
  logic [7:0]   slice_rst_n;
  logic         slices_ready_west;
  logic         slices_ready_center;

  logic         run;
  logic         idle;
  logic         ingress_quiet;
  logic         tables_open;
  logic         merge_quiet;
  logic         sorter_busy;
  logic         egress_busy;

  logic [7:0]   info_push;
  logic [31:0]  info_tag;
  logic [7:0]   info_short;
  logic [7:0]   info_long;
  logic [7:0]   info_pop;
  logic [7:0]   decided;

  logic [511:0] cin_data;
  logic [7:0]   cin_valid;
  logic [7:0]   cin_last;
  logic [7:0]   cin_ready;

  logic [63:0]  rec_data [8];
  logic [7:0]   rec_valid;
  logic [7:0]   rec_last;
  logic [7:0]   rec_ready;
  logic [31:0]  bnd_data [8];
  logic [7:0]   bnd_valid;
  logic [7:0]   bnd_last;
  logic [7:0]   bnd_ready;
  logic [3:0]   slice_scan_in [8];
  logic [3:0]   slice_scan_out [8];

  logic [431:0] band_rec_data;
  logic [7:0]   band_rec_valid;
  logic [7:0]   band_rec_last;
  logic [7:0]   band_rec_ready;
  logic [159:0] band_bnd_data;
  logic [7:0]   band_bnd_valid;
  logic [7:0]   band_bnd_last;
  logic [7:0]   band_bnd_ready;

  logic [10:0]  tbl_addr;
  logic [63:0]  tbl_data;
  logic [7:0]   tbl_valid;
  logic [7:0]   tbl_ready;

  logic         merge_valid;
  logic         merge_end;
  logic [63:0]  merge_data;
  logic         merge_ready;
  logic         sorted_valid;
  logic         sorted_end;
  logic [63:0]  sorted_data;
  logic         sorted_ready;

  cfe_reset u_reset (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .port_rst_n          (port_rst_n),
    .column_rst_n        (column_rst_n),
    .slice_rst_n         (slice_rst_n),
    .slices_ready_west   (slices_ready_west),
    .slices_ready_center (slices_ready_center)
  );

  cfe_ingress u_ingress (
    .clk          (clk),
    .rst_n        (column_rst_n[0]),
    .port_rst_n   (port_rst_n),
    .column_rst_n (column_rst_n),
    .scan_en      (scan_en),
    .ing_data     (ing_data),
    .ing_valid    (ing_valid),
    .ing_last     (ing_last),
    .ing_event    (ing_event),
    .ing_ready    (ing_ready),
    .slices_ready (slices_ready_west),
    .run          (run),
    .idle         (idle),
    .cin_data     (cin_data),
    .cin_valid    (cin_valid),
    .cin_last     (cin_last),
    .cin_ready    (cin_ready),
    .info_push    (info_push),
    .info_tag     (info_tag),
    .info_short   (info_short),
    .info_long    (info_long),
    .info_pop     (info_pop),
    .decided      (decided),
    .quiet        (ingress_quiet),
    .tables_open  (tables_open)
  );

  // slice chains: chain c runs through chain c of slices 0 to 3, chain 4 + c
  // through slices 4 to 7; the top's own chains are stitched in the layout
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (k % 4 == 0) begin
        slice_scan_in[k] = scan_in[k + 3 -: 4];
      end else begin
        slice_scan_in[k] = slice_scan_out[k - 1];
      end
    end
    scan_out = {2'b00, slice_scan_out[7], slice_scan_out[3]};
  end

  cfe_slice u_slice_0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .cin_data  (cin_data[0 +: 64]),
    .cin_valid (cin_valid[0]),
    .cin_last  (cin_last[0]),
    .cin_ready (cin_ready[0]),
    .rec_data  (rec_data[0]),
    .rec_valid (rec_valid[0]),
    .rec_last  (rec_last[0]),
    .rec_ready (rec_ready[0]),
    .bnd_data  (bnd_data[0]),
    .bnd_valid (bnd_valid[0]),
    .bnd_last  (bnd_last[0]),
    .bnd_ready (bnd_ready[0]),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tbl_valid (tbl_valid[0]),
    .tbl_ready (tbl_ready[0]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[0]),
    .scan_out  (slice_scan_out[0])
  );

  cfe_slice u_slice_1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .cin_data  (cin_data[64 +: 64]),
    .cin_valid (cin_valid[1]),
    .cin_last  (cin_last[1]),
    .cin_ready (cin_ready[1]),
    .rec_data  (rec_data[1]),
    .rec_valid (rec_valid[1]),
    .rec_last  (rec_last[1]),
    .rec_ready (rec_ready[1]),
    .bnd_data  (bnd_data[1]),
    .bnd_valid (bnd_valid[1]),
    .bnd_last  (bnd_last[1]),
    .bnd_ready (bnd_ready[1]),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tbl_valid (tbl_valid[1]),
    .tbl_ready (tbl_ready[1]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[1]),
    .scan_out  (slice_scan_out[1])
  );

  cfe_slice u_slice_2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .cin_data  (cin_data[128 +: 64]),
    .cin_valid (cin_valid[2]),
    .cin_last  (cin_last[2]),
    .cin_ready (cin_ready[2]),
    .rec_data  (rec_data[2]),
    .rec_valid (rec_valid[2]),
    .rec_last  (rec_last[2]),
    .rec_ready (rec_ready[2]),
    .bnd_data  (bnd_data[2]),
    .bnd_valid (bnd_valid[2]),
    .bnd_last  (bnd_last[2]),
    .bnd_ready (bnd_ready[2]),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tbl_valid (tbl_valid[2]),
    .tbl_ready (tbl_ready[2]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[2]),
    .scan_out  (slice_scan_out[2])
  );

  cfe_slice u_slice_3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .cin_data  (cin_data[192 +: 64]),
    .cin_valid (cin_valid[3]),
    .cin_last  (cin_last[3]),
    .cin_ready (cin_ready[3]),
    .rec_data  (rec_data[3]),
    .rec_valid (rec_valid[3]),
    .rec_last  (rec_last[3]),
    .rec_ready (rec_ready[3]),
    .bnd_data  (bnd_data[3]),
    .bnd_valid (bnd_valid[3]),
    .bnd_last  (bnd_last[3]),
    .bnd_ready (bnd_ready[3]),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tbl_valid (tbl_valid[3]),
    .tbl_ready (tbl_ready[3]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[3]),
    .scan_out  (slice_scan_out[3])
  );

  cfe_slice u_slice_4 (
    .clk       (clk),
    .rst_n     (slice_rst_n[4]),
    .cin_data  (cin_data[256 +: 64]),
    .cin_valid (cin_valid[4]),
    .cin_last  (cin_last[4]),
    .cin_ready (cin_ready[4]),
    .rec_data  (rec_data[4]),
    .rec_valid (rec_valid[4]),
    .rec_last  (rec_last[4]),
    .rec_ready (rec_ready[4]),
    .bnd_data  (bnd_data[4]),
    .bnd_valid (bnd_valid[4]),
    .bnd_last  (bnd_last[4]),
    .bnd_ready (bnd_ready[4]),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tbl_valid (tbl_valid[4]),
    .tbl_ready (tbl_ready[4]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[4]),
    .scan_out  (slice_scan_out[4])
  );

  cfe_slice u_slice_5 (
    .clk       (clk),
    .rst_n     (slice_rst_n[5]),
    .cin_data  (cin_data[320 +: 64]),
    .cin_valid (cin_valid[5]),
    .cin_last  (cin_last[5]),
    .cin_ready (cin_ready[5]),
    .rec_data  (rec_data[5]),
    .rec_valid (rec_valid[5]),
    .rec_last  (rec_last[5]),
    .rec_ready (rec_ready[5]),
    .bnd_data  (bnd_data[5]),
    .bnd_valid (bnd_valid[5]),
    .bnd_last  (bnd_last[5]),
    .bnd_ready (bnd_ready[5]),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tbl_valid (tbl_valid[5]),
    .tbl_ready (tbl_ready[5]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[5]),
    .scan_out  (slice_scan_out[5])
  );

  cfe_slice u_slice_6 (
    .clk       (clk),
    .rst_n     (slice_rst_n[6]),
    .cin_data  (cin_data[384 +: 64]),
    .cin_valid (cin_valid[6]),
    .cin_last  (cin_last[6]),
    .cin_ready (cin_ready[6]),
    .rec_data  (rec_data[6]),
    .rec_valid (rec_valid[6]),
    .rec_last  (rec_last[6]),
    .rec_ready (rec_ready[6]),
    .bnd_data  (bnd_data[6]),
    .bnd_valid (bnd_valid[6]),
    .bnd_last  (bnd_last[6]),
    .bnd_ready (bnd_ready[6]),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tbl_valid (tbl_valid[6]),
    .tbl_ready (tbl_ready[6]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[6]),
    .scan_out  (slice_scan_out[6])
  );

  cfe_slice u_slice_7 (
    .clk       (clk),
    .rst_n     (slice_rst_n[7]),
    .cin_data  (cin_data[448 +: 64]),
    .cin_valid (cin_valid[7]),
    .cin_last  (cin_last[7]),
    .cin_ready (cin_ready[7]),
    .rec_data  (rec_data[7]),
    .rec_valid (rec_valid[7]),
    .rec_last  (rec_last[7]),
    .rec_ready (rec_ready[7]),
    .bnd_data  (bnd_data[7]),
    .bnd_valid (bnd_valid[7]),
    .bnd_last  (bnd_last[7]),
    .bnd_ready (bnd_ready[7]),
    .tbl_addr  (tbl_addr),
    .tbl_data  (tbl_data),
    .tbl_valid (tbl_valid[7]),
    .tbl_ready (tbl_ready[7]),
    .scan_en   (scan_en),
    .scan_in   (slice_scan_in[7]),
    .scan_out  (slice_scan_out[7])
  );

  // returning streams: one band stage at the slice's column
  for (genvar k = 0; k < 8; k++) begin : band
    cfe_skid_buffer #(
      .WIDTH (21)
    ) u_boundary (
      .clk       (clk),
      .rst_n     (column_rst_n[k % 4]),
      .scan_en   (scan_en),
      .in_data   ({bnd_last[k], bnd_data[k][19:0]}),
      .in_valid  (bnd_valid[k]),
      .in_ready  (bnd_ready[k]),
      .out_data  ({band_bnd_last[k], band_bnd_data[20*k +: 20]}),
      .out_valid (band_bnd_valid[k]),
      .out_ready (band_bnd_ready[k])
    );

    cfe_skid_buffer #(
      .WIDTH (55)
    ) u_record (
      .clk       (clk),
      .rst_n     (column_rst_n[k % 4]),
      .scan_en   (scan_en),
      .in_data   ({rec_last[k], rec_data[k][53:0]}),
      .in_valid  (rec_valid[k]),
      .in_ready  (rec_ready[k]),
      .out_data  ({band_rec_last[k], band_rec_data[54*k +: 54]}),
      .out_valid (band_rec_valid[k]),
      .out_ready (band_rec_ready[k])
    );
  end

  cfe_bmerge u_bmerge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .info_push  (info_push),
    .info_tag   (info_tag),
    .info_short (info_short),
    .info_long  (info_long),
    .info_pop   (info_pop),
    .decided    (decided),
    .bnd_data   (band_bnd_data),
    .bnd_valid  (band_bnd_valid),
    .bnd_last   (band_bnd_last),
    .bnd_ready  (band_bnd_ready),
    .rec_data   (band_rec_data),
    .rec_valid  (band_rec_valid),
    .rec_last   (band_rec_last),
    .rec_ready  (band_rec_ready),
    .out_valid  (merge_valid),
    .out_end    (merge_end),
    .out_data   (merge_data),
    .out_ready  (merge_ready),
    .quiet      (merge_quiet)
  );

  cfe_sorter u_sorter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (merge_valid),
    .in_end    (merge_end),
    .in_data   (merge_data),
    .in_ready  (merge_ready),
    .out_valid (sorted_valid),
    .out_end   (sorted_end),
    .out_data  (sorted_data),
    .out_ready (sorted_ready),
    .busy      (sorter_busy)
  );

  cfe_egress u_egress (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .scan_en   (scan_en),
    .in_valid  (sorted_valid),
    .in_end    (sorted_end),
    .in_data   (sorted_data),
    .in_ready  (sorted_ready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_ready (out_ready),
    .busy      (egress_busy)
  );

  // idle: no link inside an event and no event anywhere in the core
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= slices_ready_center && ingress_quiet && merge_quiet && !sorter_busy && !egress_busy;
    end
  end

  cfe_ahb_bridge #(
    .LANES (LANES)
  ) u_bridge (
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
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .core_idle     (idle),
    .tables_open   (tables_open),
    .core_reset    (!slices_ready_center),
    .run           (run),
    .tbl_addr      (tbl_addr),
    .tbl_data      (tbl_data),
    .tbl_valid     (tbl_valid),
    .tbl_ready     (tbl_ready)
  );

endmodule
