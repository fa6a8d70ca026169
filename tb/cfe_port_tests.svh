  // stand-alone slice, driven at its own ports

  localparam int PORT_SLICE = 5;
  localparam int PORT_EVENTS = 7;
  localparam int PORT_HOLD = 300;
  localparam int PORT_STALL = 120;
  localparam int PORT_LEFT = 4;

  // the stand-alone slice follows the core reset, registered on clk as the band does, and the
  // order run adds a reset of its own
  logic        port_core_rst_n = 1'b0;
  logic        port_run_rst_n = 1'b1;
  logic        port_rst_n;

  always @(posedge clk) begin
    port_core_rst_n <= rst_n;
  end

  assign port_rst_n = port_core_rst_n && port_run_rst_n;
  logic [63:0] port_cin_data = '0;
  logic        port_cin_valid = 1'b0;
  logic        port_cin_last = 1'b0;
  logic        port_cin_ready;
  logic [63:0] port_rec_data;
  logic        port_rec_valid;
  logic        port_rec_last;
  logic        port_rec_ready = 1'b0;
  logic [31:0] port_bnd_data;
  logic        port_bnd_valid;
  logic        port_bnd_last;
  logic        port_bnd_ready = 1'b0;
  logic [10:0] port_tbl_addr = '0;
  logic [63:0] port_tbl_data = '0;
  logic        port_tbl_valid = 1'b0;
  logic        port_tbl_ready;
  logic [3:0]  port_scan_out;

  cfe_slice u_port_slice (
    .clk       (clk),
    .rst_n     (port_rst_n),
    .cin_data  (port_cin_data),
    .cin_valid (port_cin_valid),
    .cin_last  (port_cin_last),
    .cin_ready (port_cin_ready),
    .rec_data  (port_rec_data),
    .rec_valid (port_rec_valid),
    .rec_last  (port_rec_last),
    .rec_ready (port_rec_ready),
    .bnd_data  (port_bnd_data),
    .bnd_valid (port_bnd_valid),
    .bnd_last  (port_bnd_last),
    .bnd_ready (port_bnd_ready),
    .tbl_addr  (port_tbl_addr),
    .tbl_data  (port_tbl_data),
    .tbl_valid (port_tbl_valid),
    .tbl_ready (port_tbl_ready),
    .scan_en   (1'b0),
    .scan_in   (4'b0),
    .scan_out  (port_scan_out)
  );

  int port_violations;
  int port_boundary_events;
  int port_record_events;

  cfe_slice_order_monitor u_port_monitor (
    .clk_strobe      (clk_strobe),
    .cycle           (cycle),
    .rst_n           (port_rst_n),
    .rec_data        (port_rec_data),
    .rec_valid       (port_rec_valid),
    .rec_last        (port_rec_last),
    .rec_ready       (port_rec_ready),
    .bnd_data        (port_bnd_data),
    .bnd_valid       (port_bnd_valid),
    .bnd_last        (port_bnd_last),
    .bnd_ready       (port_bnd_ready),
    .violations      (port_violations),
    .boundary_events (port_boundary_events),
    .record_events   (port_record_events)
  );

  // port drivers
  logic [79:0] port_tables [MAX_TABLE_LINES];
  logic [79:0] port_lines [MAX_TABLE_LINES];
  logic [63:0] port_noise [256];
  logic [63:0] port_words [PORT_EVENTS][256];
  int          port_table_len = 0;
  int          port_table_pos = 0;
  int          port_event_count = 0;
  int          port_cin_event = 0;
  int          port_cin_word = 0;
  int unsigned port_input_done = 0;
  int          port_labels [PORT_EVENTS];
  int          port_labels_seen [PORT_EVENTS];
  int          port_bnd_event = 0;
  int          port_bnd_words = 0;
  int          port_rec_event = 0;
  int          port_stall_left = 0;
  bit          port_stall_played = 1'b0;

  logic        s_port_cin_ready = 1'b0;
  logic        s_port_tbl_ready = 1'b0;
  logic        s_port_bnd_valid = 1'b0;
  logic        s_port_bnd_last = 1'b0;
  logic [31:0] s_port_bnd_data = '0;
  logic        s_port_rec_valid = 1'b0;
  logic        s_port_rec_last = 1'b0;

  initial begin
    forever begin
      @(posedge clk_strobe);
      s_port_cin_ready = port_cin_ready;
      s_port_tbl_ready = port_tbl_ready;
      s_port_bnd_valid = port_bnd_valid;
      s_port_bnd_last = port_bnd_last;
      s_port_bnd_data = port_bnd_data;
      s_port_rec_valid = port_rec_valid;
      s_port_rec_last = port_rec_last;
      @(posedge clk);
      #(clk_drive);
      if (port_rst_n) port_step();
    end
  end

  task automatic port_step();
    // tables, then events
    if (port_tbl_valid && s_port_tbl_ready) begin
      port_table_pos++;
      port_tbl_valid = 1'b0;
    end
    if (!port_tbl_valid && port_table_pos < port_table_len) begin
      port_tbl_addr = port_tables[port_table_pos][74:64];
      port_tbl_data = port_tables[port_table_pos][63:0];
      port_tbl_valid = 1'b1;
    end

    if (port_cin_valid && s_port_cin_ready) begin
      port_cin_valid = 1'b0;
      port_cin_word++;
      if (port_cin_word == 256) begin
        port_cin_word = 0;
        port_cin_event++;
        port_input_done = cycle;
      end
    end
    if (!port_cin_valid && port_table_pos == port_table_len && port_cin_event < port_event_count) begin
      port_cin_data = port_words[port_cin_event][port_cin_word];
      port_cin_last = port_cin_word == 255;
      port_cin_valid = 1'b1;
    end

    // sinks
    if (port_bnd_ready && s_port_bnd_valid) begin
      if (s_port_bnd_last) begin
        if (port_bnd_event < PORT_EVENTS) port_labels_seen[port_bnd_event] = int'(s_port_bnd_data[7:0]);
        port_bnd_event++;
        port_bnd_words = 0;
        port_stall_played = 1'b0;
      end else begin
        port_bnd_words++;
      end
    end
    if (port_rec_ready && s_port_rec_valid && s_port_rec_last) port_rec_event++;

    // The zero event keeps bnd_ready low from before its first word until PORT_HOLD cycles
    // after its last. Every later event drops it once, when PORT_LEFT words of its
    // boundary stream are left.
    if (port_bnd_event == 0) begin
      port_bnd_ready = port_cin_event > 0 && cycle - port_input_done >= PORT_HOLD;
    end else begin
      if (!port_stall_played && port_bnd_event < port_event_count
          && port_bnd_words == port_labels[port_bnd_event] + 1 - PORT_LEFT) begin
        port_stall_played = 1'b1;
        port_stall_left = PORT_STALL;
      end
      port_bnd_ready = port_stall_left == 0;
      if (port_stall_left > 0) port_stall_left--;
    end
    port_rec_ready = 1'b1;
  endtask

  // the lines of one slice from a case's tables, broadcast ones included, in their order
  task automatic port_read_tables(input string name, input int k);
    logic [31:0] case_meta [32];
    $readmemh({cases_dir, "/", name, "/meta.hex"}, case_meta);
    $readmemh({cases_dir, "/", name, "/tables.hex"}, port_lines);
    port_table_len = 0;
    for (int w = 0; w < 256; w++) port_noise[w] = '0;
    for (int i = 0; i < int'(case_meta[0]); i++) begin
      if (!slice_selected(line_select(port_lines[i]), k)) continue;
      port_tables[port_table_len] = port_lines[i];
      port_table_len++;
      if (port_lines[i][74:72] == 3'b000) port_noise[port_lines[i][71:64]] = port_lines[i][63:0];
    end
  endtask

  function automatic void port_put(input int e, input int row, input int col, input logic [15:0] energy);
    int index;
    index = 32 * row + col;
    port_words[e][index / 4][16 * (index % 4) +: 16] = energy;
  endfunction

  // boundary labels of an event whose edge cells all belong to seeded clusters: its
  // nonzero edge cells, less those with a reciprocal noise of zero
  function automatic int port_edge_cells(input int e);
    int count;
    count = 0;
    for (int index = 0; index < 1024; index++) begin
      logic [15:0] entry;
      entry = port_noise[index / 4][16 * (index % 4) +: 16];
      if (port_words[e][index / 4][16 * (index % 4) +: 16] != 0 && entry[15] && entry[14:0] != 0) count++;
    end
    return count;
  endfunction

  // Event 0 is all zeros. Events 1 to 6 hold lines of seeds along the edges and two lone
  // seeds inside.
  task automatic port_build_events();
    for (int e = 0; e < PORT_EVENTS; e++) begin
      for (int w = 0; w < 256; w++) port_words[e][w] = '0;
    end
    for (int row = 4; row < 16; row++) port_put(1, row, 0, 16'd3000);
    for (int row = 10; row < 30; row++) port_put(2, row, 31, 16'd3000);
    for (int col = 3; col < 11; col++) port_put(3, 0, col, 16'd3000);
    for (int col = 12; col < 28; col++) port_put(4, 0, col, 16'd3000);
    for (int row = 20; row < 26; row++) port_put(5, row, 0, 16'd3000);
    for (int row = 2; row < 8; row++) port_put(5, row, 31, 16'd3000);
    for (int col = 0; col < 6; col++) port_put(6, 0, col, 16'd3000);
    for (int row = 1; row < 6; row++) port_put(6, row, 0, 16'd3000);
    for (int e = 1; e < PORT_EVENTS; e++) begin
      port_put(e, 15, 15, 16'd1000);
      port_put(e, 20, 8, 16'd1200);
    end
    for (int e = 0; e < PORT_EVENTS; e++) port_labels[e] = port_edge_cells(e);
  endtask

  task automatic test_slice_order();
    int start;
    port_read_tables("workload", PORT_SLICE);
    port_build_events();
    for (int e = 0; e < PORT_EVENTS; e++) port_labels_seen[e] = -1;
    port_table_pos = 0;
    port_cin_event = 0;
    port_cin_word = 0;
    port_bnd_event = 0;
    port_bnd_words = 0;
    port_rec_event = 0;
    port_stall_left = 0;
    port_stall_played = 1'b0;
    port_event_count = PORT_EVENTS;

    port_run_rst_n = 1'b0;
    core_cycles(8);
    port_run_rst_n = 1'b1;
    start = cycle;
    while (port_bnd_event < PORT_EVENTS || port_rec_event < PORT_EVENTS) begin
      if (cycle - start > 20000) begin
        fatal($sformatf("cycle %0d: stand-alone slice: %0d of %0d table words, %0d events in, %0d boundary and %0d record streams out",
                        cycle, port_table_pos, port_table_len, port_cin_event, port_bnd_event, port_rec_event));
      end
      core_cycles(16);
    end
    core_cycles(100);
    $display("cycle %0d: stand-alone slice %0d: %0d table words, %0d events, boundary labels %0d %0d %0d %0d %0d %0d %0d",
             cycle, PORT_SLICE, port_table_len, PORT_EVENTS, port_labels_seen[0], port_labels_seen[1],
             port_labels_seen[2], port_labels_seen[3], port_labels_seen[4], port_labels_seen[5], port_labels_seen[6]);
    for (int e = 0; e < PORT_EVENTS; e++) begin
      check(port_labels_seen[e] == port_labels[e],
            $sformatf("stand-alone slice event %0d: %0d boundary labels, %0d edge cells set", e, port_labels_seen[e], port_labels[e]));
    end
    check(port_violations == 0, $sformatf("stand-alone slice: %0d faults at the ports", port_violations));
  endtask

  // output words of a case, judged apart from its expected stream
  bit          out_watch = 1'b0;
  logic [64:0] out_words [$];
  int unsigned out_word_cycles [$];

  // a word seen at the strobe is taken on the next clk edge, which the bench counts as cycle + 1
  always @(posedge clk_strobe) begin
    if (out_watch && out_valid && out_ready) begin
      out_words.push_back({out_last, out_data});
      out_word_cycles.push_back(cycle + 1);
    end
  end

  localparam logic [19:0] RANGE_TOP = 20'h7_FFFF;

  function automatic string cluster_text(input logic [64:0] word);
    return $sformatf("energy %0d, weight %0d, saturated %0d, slice %0d, label %0d", $signed(word[19:0]),
                     word[33:20], word[53], word[56:54], word[63:57]);
  endfunction

  // Both big clusters read the largest 20-bit energy with the saturated flag. In event 0 the
  // record of seven cells of 32767 in slice 2 is saturated. In event 1 five exact records of
  // 118301 and four lines of 1600 make one group of 597905 counts, which is clamped.
  task automatic test_energy_range();
    logic [13:0] weight [2];
    logic [2:0]  slice [2];
    int event_index;
    bit first;
    weight = '{14'd2047, 14'd9373};
    slice = '{3'd2, 3'd0};
    out_words.delete();
    out_word_cycles.delete();
    out_watch = 1'b1;
    run_case("energy_range");
    out_watch = 1'b0;
    event_index = 0;
    first = 1'b1;
    foreach (out_words[i]) begin
      logic [64:0] word;
      word = out_words[i];
      if (first && event_index < 2) begin
        check(!word[64] && word[19:0] == RANGE_TOP && word[53] && word[33:20] == weight[event_index]
              && word[56:54] == slice[event_index],
              $sformatf("energy_range event %0d: first cluster %s, expected energy %0d, weight %0d, saturated 1, slice %0d",
                        event_index, word[64] ? "missing" : cluster_text(word), RANGE_TOP,
                        weight[event_index], slice[event_index]));
      end
      first = word[64];
      if (word[64]) begin
        check(word[3:0] == 4'(event_index) && word[8:4] == 5'd16 && word[19:9] == 11'd21,
              $sformatf("energy_range event %0d: status word %016h, expected tag %0d, 16 clusters sent of 21",
                        event_index, word[63:0], event_index));
        event_index++;
      end
    end
    check(event_index == 2, $sformatf("energy_range: %0d status words, expected 2", event_index));
  endtask

  // Every record of case group_weight has weight 2047 with S set. Event 0 joins 136 of them
  // in one group, a weight sum of 278392, beyond the 262144 that 18 bits hold, and event 1
  // joins 110 (225170). Both clusters read weight 16383, and their positions are divided by
  // the exact sum.
  localparam logic [63:0] GROUP_FIRST = 64'h0030_5837_FFF7_FFFF;
  localparam logic [13:0] GROUP_WEIGHT = 14'd16383;

  function automatic string group_text(input logic [64:0] word);
    if (word[64]) return $sformatf("status %016h", word[63:0]);
    return $sformatf("%016h (weight %0d, saturated %0d, column %0d, row %0d, slice %0d, label %0d)", word[63:0],
                     word[33:20], word[53], word[43:34], word[52:44], word[56:54], word[63:57]);
  endfunction

  task automatic test_group_weight();
    int event_index;
    bit first;
    out_words.delete();
    out_word_cycles.delete();
    out_watch = 1'b1;
    run_case("group_weight");
    out_watch = 1'b0;
    event_index = 0;
    first = 1'b1;
    foreach (out_words[i]) begin
      logic [64:0] word;
      word = out_words[i];
      if (first && event_index == 0) begin
        check(word == {1'b0, GROUP_FIRST},
              $sformatf("cycle %0d: group_weight event 0: first word %s, expected %s", out_word_cycles[i],
                        group_text(word), group_text({1'b0, GROUP_FIRST})));
      end
      if (first && event_index == 1) begin
        check(!word[64] && word[33:20] == GROUP_WEIGHT && word[53],
              $sformatf("cycle %0d: group_weight event 1: first word %s, expected weight %0d, saturated 1",
                        out_word_cycles[i], group_text(word), GROUP_WEIGHT));
      end
      first = word[64];
      if (word[64]) begin
        check(word[63:0] == {44'b0, 11'd1, 5'd1, 4'(event_index)},
              $sformatf("cycle %0d: group_weight event %0d: status word %016h, expected tag %0d, 1 cluster sent of 1, no flag",
                        out_word_cycles[i], event_index, word[63:0], event_index));
        event_index++;
      end
    end
    check(event_index == 2, $sformatf("group_weight: %0d status words, expected 2", event_index));
  endtask

  // runs of this file that may stand in a list of cases
  task automatic port_test(input string name, output bit done);
    done = 1'b1;
    case (name)
      "slice_order": test_slice_order();
      "energy_range": test_energy_range();
      "group_weight": test_group_weight();
      default: done = 1'b0;
    endcase
  endtask
