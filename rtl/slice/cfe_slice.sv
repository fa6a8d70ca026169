module cfe_slice #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] cin_data,
  input  logic        cin_valid,
  input  logic        cin_last,
  output logic        cin_ready,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic        rec_last,
  input  logic        rec_ready,
  output logic [31:0] bnd_data,
  output logic        bnd_valid,
  output logic        bnd_last,
  input  logic        bnd_ready,
  input  logic [10:0] tbl_addr,
  input  logic [63:0] tbl_data,
  input  logic        tbl_valid,
  output logic        tbl_ready,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // control
  logic       take;
  logic       lanes_clear;
  logic       lanes_started;
  logic       lanes_finished;
  logic       grow_start;
  logic       banks_released;
  logic       output_busy;
  logic       records_done;
  logic       tables_busy;
  logic       tables_free;
  logic [4:0] flags;
  logic       seed_overflow;
  logic       edge_overflow;
  logic       framing;
  logic       frontier_overflow;
  logic       label_overflow;
  logic [7:0] labels_used;

  // lanes
  logic                  noise_read;
  logic [7:0]            noise_address;
  logic [63:0]           noise_word;
  logic [3:0]            lane_write;
  logic [3:0][7:0]       lane_address;
  logic [3:0][31:0]      lane_data;
  logic [LANES-1:0]      seed_push;
  logic [LANES-1:0][9:0] seed_push_cell;
  logic [5:0]            seed_index;
  logic [9:0]            seed_cell;
  logic [6:0]            seed_count;
  logic [6:0]            edge_index;
  logic [9:0]            edge_cell;
  logic [7:0]            edge_count;

  // grower and banks
  logic             neighbor_read;
  logic [9:0]       neighbor_cell;
  logic [63:0]      neighbor_word;
  logic [5:0]       request_valid;
  logic [5:0][1:0]  request_bank;
  logic [5:0][7:0]  request_address;
  logic [5:0]       request_grant;
  logic [3:0]       claim_write;
  logic [3:0][7:0]  claim_address;
  logic [3:0][31:0] claim_data;
  logic             walk_valid;
  logic             walk_write;
  logic [1:0]       walk_bank;
  logic [7:0]       walk_address;
  logic [31:0]      walk_data;
  logic             walk_grant;
  logic [3:0]       look_valid;
  logic [3:0][7:0]  look_address;
  logic [3:0]       look_grant;
  logic [3:0][31:0] bank_word;
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [3:0][31:0] bank_data;
  logic [3:0][31:0] bank_read_data;

  // accumulator
  logic        cell_valid;
  logic        cell_init;
  logic [6:0]  cell_label;
  logic [9:0]  cell_index;
  logic [15:0] cell_energy;
  logic        word_valid;
  logic        word_fold;
  logic [6:0]  word_label;
  logic [63:0] word_data;
  logic        read_valid;
  logic [63:0] read_data;
  logic [6:0]  read_label;
  logic        read_tag;
  logic        memory_read;
  logic [6:0]  memory_read_address;
  logic [63:0] memory_read_data;
  logic        memory_write;
  logic [6:0]  memory_write_address;
  logic [63:0] memory_write_data;

  // merge
  logic       merge_valid;
  logic [6:0] merge_first;
  logic [6:0] merge_second;
  logic       merge_busy;
  logic       open_valid;
  logic [6:0] open_label;
  logic       open_provisional;
  logic [6:0] lookup_first;
  logic [6:0] root_first;
  logic [6:0] lookup_second;
  logic [6:0] root_second;
  logic [6:0] provisional_first_index;
  logic       provisional_first;
  logic [6:0] provisional_second_index;
  logic       provisional_second;

  // boundary results
  logic       result_valid;
  logic [9:0] result_cell;
  logic [1:0] result_class;
  logic [6:0] result_label;
  logic [3:0] result_room;

  // table memories
  logic             noise_enable;
  logic             noise_write;
  logic [7:0]       noise_memory_address;
  logic [63:0]      noise_data;
  logic [3:0]       neighbor_enable;
  logic [3:0]       neighbor_write;
  logic [3:0][7:0]  neighbor_memory_address;
  logic [63:0]      neighbor_data;
  logic [3:0][63:0] neighbor_read_data;

  cfe_slice_ctrl u_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .take              (take),
    .lanes_clear       (lanes_clear),
    .lanes_started     (lanes_started),
    .lanes_finished    (lanes_finished),
    .seed_overflow     (seed_overflow),
    .edge_overflow     (edge_overflow),
    .framing           (framing),
    .grow_start        (grow_start),
    .banks_released    (banks_released),
    .frontier_overflow (frontier_overflow),
    .label_overflow    (label_overflow),
    .output_busy       (output_busy),
    .records_done      (records_done),
    .tables_busy       (tables_busy),
    .tables_free       (tables_free),
    .flags             (flags)
  );

  cfe_sig_lanes #(
    .LANES (LANES)
  ) u_lanes (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .take          (take),
    .clear         (lanes_clear),
    .cin_data      (cin_data),
    .cin_valid     (cin_valid),
    .cin_last      (cin_last),
    .cin_ready     (cin_ready),
    .started       (lanes_started),
    .finished      (lanes_finished),
    .edge_overflow (edge_overflow),
    .framing       (framing),
    .noise_read    (noise_read),
    .noise_address (noise_address),
    .noise_word    (noise_word),
    .bank_write    (lane_write),
    .bank_address  (lane_address),
    .bank_data     (lane_data),
    .seed_push     (seed_push),
    .seed_cell     (seed_push_cell),
    .edge_index    (edge_index),
    .edge_cell     (edge_cell),
    .edge_count    (edge_count)
  );

  cfe_seed_queue #(
    .LANES (LANES)
  ) u_seeds (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (lanes_clear),
    .push       (seed_push),
    .push_cell  (seed_push_cell),
    .read_index (seed_index),
    .read_cell  (seed_cell),
    .count      (seed_count),
    .overflow   (seed_overflow)
  );

  cfe_grower u_grower (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (grow_start),
    .banks_released    (banks_released),
    .frontier_overflow (frontier_overflow),
    .label_overflow    (label_overflow),
    .labels_used       (labels_used),
    .seed_index        (seed_index),
    .seed_cell         (seed_cell),
    .seed_count        (seed_count),
    .edge_index        (edge_index),
    .edge_cell         (edge_cell),
    .edge_count        (edge_count),
    .neighbor_read     (neighbor_read),
    .neighbor_cell     (neighbor_cell),
    .neighbor_word     (neighbor_word),
    .request_valid     (request_valid),
    .request_bank      (request_bank),
    .request_address   (request_address),
    .request_grant     (request_grant),
    .claim_write       (claim_write),
    .claim_address     (claim_address),
    .claim_data        (claim_data),
    .walk_valid        (walk_valid),
    .walk_write        (walk_write),
    .walk_bank         (walk_bank),
    .walk_address      (walk_address),
    .walk_data         (walk_data),
    .walk_grant        (walk_grant),
    .look_valid        (look_valid),
    .look_address      (look_address),
    .look_grant        (look_grant),
    .bank_word         (bank_word),
    .accum_valid       (cell_valid),
    .accum_init        (cell_init),
    .accum_label       (cell_label),
    .accum_cell        (cell_index),
    .accum_energy      (cell_energy),
    .merge_valid       (merge_valid),
    .merge_first       (merge_first),
    .merge_second      (merge_second),
    .merge_busy        (merge_busy),
    .open_valid        (open_valid),
    .open_label        (open_label),
    .open_provisional  (open_provisional),
    .result_valid      (result_valid),
    .result_cell       (result_cell),
    .result_class      (result_class),
    .result_label      (result_label),
    .result_room       (result_room)
  );

  cfe_label_xbar u_xbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_write      (lane_write),
    .lane_address    (lane_address),
    .lane_data       (lane_data),
    .claim_write     (claim_write),
    .claim_address   (claim_address),
    .claim_data      (claim_data),
    .request_valid   (request_valid),
    .request_bank    (request_bank),
    .request_address (request_address),
    .request_grant   (request_grant),
    .walk_valid      (walk_valid),
    .walk_write      (walk_write),
    .walk_bank       (walk_bank),
    .walk_address    (walk_address),
    .walk_data       (walk_data),
    .walk_grant      (walk_grant),
    .look_valid      (look_valid),
    .look_address    (look_address),
    .look_grant      (look_grant),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .bank_read_data  (bank_read_data),
    .bank_word       (bank_word)
  );

  cfe_merge u_merge (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .request_valid            (merge_valid),
    .request_first            (merge_first),
    .request_second           (merge_second),
    .open_valid               (open_valid),
    .open_label               (open_label),
    .open_provisional         (open_provisional),
    .lookup_first             (lookup_first),
    .root_first               (root_first),
    .lookup_second            (lookup_second),
    .root_second              (root_second),
    .provisional_first_index  (provisional_first_index),
    .provisional_first        (provisional_first),
    .provisional_second_index (provisional_second_index),
    .provisional_second       (provisional_second),
    .busy                     (merge_busy)
  );

  cfe_accum u_accum (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cell_valid           (cell_valid),
    .cell_init            (cell_init),
    .cell_label           (cell_label),
    .cell_index           (cell_index),
    .cell_energy          (cell_energy),
    .word_valid           (word_valid),
    .word_fold            (word_fold),
    .word_label           (word_label),
    .word_data            (word_data),
    .read_valid           (read_valid),
    .read_data            (read_data),
    .read_label           (read_label),
    .read_tag             (read_tag),
    .memory_read          (memory_read),
    .memory_read_address  (memory_read_address),
    .memory_read_data     (memory_read_data),
    .memory_write         (memory_write),
    .memory_write_address (memory_write_address),
    .memory_write_data    (memory_write_data)
  );

  cfe_output u_output (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .result_valid             (result_valid),
    .result_cell              (result_cell),
    .result_class             (result_class),
    .result_label             (result_label),
    .result_room              (result_room),
    .banks_released           (banks_released),
    .flags                    (flags),
    .labels_used              (labels_used),
    .lookup_first             (lookup_first),
    .root_first               (root_first),
    .provisional_first_index  (provisional_first_index),
    .provisional_first        (provisional_first),
    .lookup_second            (lookup_second),
    .root_second              (root_second),
    .provisional_second_index (provisional_second_index),
    .provisional_second       (provisional_second),
    .word_valid               (word_valid),
    .word_fold                (word_fold),
    .word_label               (word_label),
    .word_data                (word_data),
    .read_valid               (read_valid),
    .read_data                (read_data),
    .read_label               (read_label),
    .read_tag                 (read_tag),
    .bnd_data                 (bnd_data),
    .bnd_valid                (bnd_valid),
    .bnd_last                 (bnd_last),
    .bnd_ready                (bnd_ready),
    .rec_data                 (rec_data),
    .rec_valid                (rec_valid),
    .rec_last                 (rec_last),
    .rec_ready                (rec_ready),
    .records_done             (records_done),
    .busy                     (output_busy)
  );

  cfe_table_port u_tables (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .free                    (tables_free),
    .tbl_addr                (tbl_addr),
    .tbl_data                (tbl_data),
    .tbl_valid               (tbl_valid),
    .tbl_ready               (tbl_ready),
    .busy                    (tables_busy),
    .noise_read              (noise_read),
    .noise_address           (noise_address),
    .neighbor_read           (neighbor_read),
    .neighbor_cell           (neighbor_cell),
    .neighbor_word           (neighbor_word),
    .noise_enable            (noise_enable),
    .noise_write             (noise_write),
    .noise_memory_address    (noise_memory_address),
    .noise_data              (noise_data),
    .neighbor_enable         (neighbor_enable),
    .neighbor_write          (neighbor_write),
    .neighbor_memory_address (neighbor_memory_address),
    .neighbor_data           (neighbor_data),
    .neighbor_read_data      (neighbor_read_data)
  );

  // memories
  cfe_sram_256x64 u_noise (
    .clk        (clk),
    .enable     (noise_enable),
    .write      (noise_write),
    .address    (noise_memory_address),
    .write_data (noise_data),
    .read_data  (noise_word)
  );

  for (genvar m = 0; m < 4; m++) begin : g_neighbor
    cfe_sram_256x64 u_memory (
      .clk        (clk),
      .enable     (neighbor_enable[m]),
      .write      (neighbor_write[m]),
      .address    (neighbor_memory_address[m]),
      .write_data (neighbor_data),
      .read_data  (neighbor_read_data[m])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    cfe_sram_256x32 u_memory (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  cfe_rf_128x64 u_accum_memory (
    .clk           (clk),
    .read_enable   (memory_read),
    .read_address  (memory_read_address),
    .read_data     (memory_read_data),
    .write_enable  (memory_write),
    .write_address (memory_write_address),
    .write_data    (memory_write_data)
  );

endmodule
