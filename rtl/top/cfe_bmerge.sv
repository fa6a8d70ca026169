module cfe_bmerge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   info_push,
  input  logic [31:0]  info_tag,
  input  logic [7:0]   info_short,
  input  logic [7:0]   info_long,
  output logic [7:0]   info_pop,
  output logic [7:0]   decided,

  input  logic [159:0] bnd_data,
  input  logic [7:0]   bnd_valid,
  input  logic [7:0]   bnd_last,
  output logic [7:0]   bnd_ready,

  input  logic [431:0] rec_data,
  input  logic [7:0]   rec_valid,
  input  logic [7:0]   rec_last,
  output logic [7:0]   rec_ready,

  output logic         out_valid,
  output logic         out_end,
  output logic [63:0]  out_data,
  input  logic         out_ready,

  output logic         quiet
);

  typedef enum logic [3:0] {
    TAGS,
    DROP_BOUNDARY,
    DROP_RECORDS,
    SHIFT,
    COLLECT,
    PICK,
    PROBE_SELECT,
    PROBE,
    CANDIDATE,
    CHECK,
    FINISH,
    ATTACH,
    ROTATE,
    WAIT,
    RECORDS,
    FLUSH
  } state_t;

  typedef enum logic [1:0] {
    UNION_IDLE,
    UNION_SELECT,
    UNION_READ,
    UNION_APPLY
  } union_t;

  typedef enum logic [2:0] {
    DRAIN_IDLE,
    DRAIN_SCAN,
    DRAIN_DIVIDE,
    DRAIN_EMIT,
    DRAIN_END
  } drain_t;

  // stored boundary label; the position is the side of the slice and the place along it
  // (see edge_position), since a stored label lies on the slice's rim in practice, and an
  // empty entry holds position 96, which no cell takes
  typedef struct packed {
    logic       grow;
    logic       provisional;
    logic [6:0] position;
    logic [6:0] label;
  } stored_t;

  // record on its way through the lookup
  typedef struct packed {
    logic [2:0]  slice;
    logic [17:0] energy;
    logic [10:0] weight;
    logic        saturated;
    logic [7:0]  col;
    logic [7:0]  row;
    logic [6:0]  label;
    logic        provisional;
    logic        found;
    logic [4:0]  index;
    logic [7:0]  group;
    logic [20:0] col_moment;
    logic [19:0] row_moment;
  } record_t;

  state_t state;
  union_t union_state;
  drain_t drain_state;

  // event queues, one entry per framed and unfinished event of each link

  logic [5:0] queue [8][4];
  logic [1:0] queue_read [8];
  logic [1:0] queue_write [8];
  logic [2:0] queue_count [8];
  logic [3:0] head_tag [8];
  logic [7:0] head_short;
  logic [7:0] head_long;
  logic [7:0] queue_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        queue_read[k] <= 2'd0;
        queue_write[k] <= 2'd0;
        queue_count[k] <= 3'd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (info_push[k]) begin
          queue_write[k] <= queue_write[k] + 2'd1;
        end
        if (info_pop[k]) begin
          queue_read[k] <= queue_read[k] + 2'd1;
        end
        queue_count[k] <= queue_count[k] + {2'd0, info_push[k]} - {2'd0, info_pop[k]};
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : queue_link
    for (genvar e = 0; e < 4; e++) begin : entry
      logic       entry_clk;
      logic [5:0] data;

      cfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst_n && info_push[k] && queue_write[k] == 2'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= {info_long[k], info_short[k], info_tag[4*k +: 4]};
      end

      assign queue[k][e] = data;
    end
  end

  // the ingress holds a credit for every entry
  for (genvar k = 0; k < 8; k++) begin : queue_check
    assert property (@(posedge clk) disable iff (!rst_n) queue_count[k] <= 3'd4 |=> queue_count[k] <= 3'd4);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      head_tag[k] = queue[k][queue_read[k]][3:0];
      head_short[k] = queue[k][queue_read[k]][4];
      head_long[k] = queue[k][queue_read[k]][5];
      queue_ready[k] = queue_count[k] != 3'd0;
    end
  end

  // tag a is older than tag b when (b - a) mod 16 is 1 to 7
  logic [7:0] stale;
  logic       tags_equal;

  always_comb begin
    stale = 8'd0;
    tags_equal = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (head_tag[k] != head_tag[0]) begin
        tags_equal = 1'b0;
      end
      for (int j = 0; j < 8; j++) begin
        logic [3:0] distance;
        distance = head_tag[j] - head_tag[k];
        if (distance != 4'd0 && !distance[3]) begin
          stale[k] = 1'b1;
        end
      end
    end
  end

  // selected input streams; a stream closes once its last word is taken, so
  // that no word of the slice's next event slips into the skid buffer

  logic [2:0]  boundary_select;
  logic        boundary_open;
  logic        boundary_in_ready;
  logic [20:0] boundary_word;
  logic        boundary_valid;
  logic        boundary_take;
  logic [2:0]  boundary_next_select;
  logic        boundary_reopen;

  logic [2:0]  record_select;
  logic        record_open;
  logic        record_in_ready;
  logic [54:0] record_word;
  logic        record_valid;
  logic        record_take;
  logic        record_reopen;
  logic [2:0]  record_next_select;

  logic [19:0] boundary_in_data;
  logic        boundary_in_last;
  logic [53:0] record_in_data;
  logic        record_in_last;

  always_comb begin
    boundary_in_data = bnd_data[20*boundary_select +: 20];
    boundary_in_last = bnd_last[boundary_select];
    record_in_data = rec_data[54*record_select +: 54];
    record_in_last = rec_last[record_select];
    for (int k = 0; k < 8; k++) begin
      bnd_ready[k] = boundary_open && boundary_in_ready && boundary_select == 3'(k);
      rec_ready[k] = record_open && record_in_ready && record_select == 3'(k);
    end
  end

  // the same-node stall reaches boundary_take too late for a clock gate enable
  cfe_skid_buffer #(
    .WIDTH (21),
    .GATED (1'b0)
  ) u_boundary_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({boundary_in_last, boundary_in_data}),
    .in_valid  (boundary_open && bnd_valid[boundary_select]),
    .in_ready  (boundary_in_ready),
    .out_data  (boundary_word),
    .out_valid (boundary_valid),
    .out_ready (boundary_take)
  );

  cfe_skid_buffer #(
    .WIDTH (55)
  ) u_record_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({record_in_last, record_in_data}),
    .in_valid  (record_open && rec_valid[record_select]),
    .in_ready  (record_in_ready),
    .out_data  (record_word),
    .out_valid (record_valid),
    .out_ready (record_take)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      boundary_open <= 1'b0;
      boundary_select <= 3'd0;
      record_open <= 1'b0;
      record_select <= 3'd0;
    end else begin
      if (boundary_reopen) begin
        boundary_open <= 1'b1;
        boundary_select <= boundary_next_select;
      end else if (boundary_open && boundary_in_ready && bnd_valid[boundary_select] && boundary_in_last) begin
        boundary_open <= 1'b0;
      end
      if (record_reopen) begin
        record_open <= 1'b1;
        record_select <= record_next_select;
      end else if (record_open && record_in_ready && rec_valid[record_select] && record_in_last) begin
        record_open <= 1'b0;
      end
    end
  end

  // stored labels: a chain of eight blocks of 32, block b holding slice
  // (current - b), so the neighbor slices of block 0 sit at fixed blocks

  stored_t    chain [8][32];
  logic [2:0] current;
  logic       chain_shift;
  logic       chain_rotate;
  logic       chain_commit;
  logic       collecting;
  logic       x_ready;
  logic       x_last;
  logic [5:0] stored_count;
  stored_t    commit_label;

  // blocks alternate in polarity, so that every flop of a block is fed straight from the
  // inverted output of the flop before it; odd blocks hold the complement of their labels
  stored_t    head_raw [32];
  stored_t    block_raw [1:7][32];
  logic       block_clk;

  cfe_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (chain_shift || chain_rotate),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // the head and group entries are written for every word offered in collection, a superset
  // of the commits, since the same-node compare comes too late for a clock gate enable; the
  // offered entry is the next free one, so a word that is not committed leaves it empty
  logic       commit_offer;
  logic       entry_offer;
  logic [7:0] offer_slice;
  logic [31:0] offer_entry;

  assign commit_offer = collecting && x_ready;
  assign entry_offer = commit_offer && !x_last && !stored_count[5];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      offer_slice[k] = entry_offer && current == 3'(k);
    end
    for (int i = 0; i < 32; i++) begin
      offer_entry[i] = stored_count[4:0] == 5'(i);
    end
  end

  always_ff @(posedge block_clk) begin
    for (int i = 0; i < 32; i++) begin
      block_raw[1][i] <= ~head_raw[i];
    end
    for (int b = 2; b < 8; b++) begin
      for (int i = 0; i < 32; i++) begin
        block_raw[b][i] <= ~block_raw[b-1][i];
      end
    end
  end

  // block 0 has a gate for each entry; a shift for a new slice empties it
  for (genvar i = 0; i < 32; i++) begin : head
    logic    entry_clk;
    stored_t entry_raw;

    cfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (chain_shift || chain_rotate || (entry_offer && offer_entry[i])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (chain_rotate) begin
        entry_raw <= ~block_raw[7][i];
      end else begin
        entry_raw <= commit_label;
      end
    end

    assign head_raw[i] = entry_raw;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      chain[0][i] = head_raw[i];
    end
    for (int b = 1; b < 8; b++) begin
      for (int i = 0; i < 32; i++) begin
        chain[b][i] = b % 2 == 1 ? ~block_raw[b][i] : block_raw[b][i];
      end
    end
  end

  // label compare on block 0: same node, record lookup and node members

  logic [6:0]  compare_label;
  logic [31:0] label_match;
  logic [31:0] filled;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      filled[i] = chain[0][i].position != 7'd96;
    end
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      label_match[i] = filled[i] && chain[0][i].label == compare_label;
    end
  end

  // rim positions: column 0 is side 0 and column 31 side 1, both by row; row 0 is side 2 and
  // row 31 side 3, by column, for columns 1 to 30; an inner cell, which only a wrong edge flag
  // brings in, takes the spare code 64 and never meets a neighbor compare
  function automatic logic [6:0] edge_position(input logic [4:0] row, input logic [4:0] col);
    logic [6:0] result;
    if (col == 5'd0) begin
      result = {2'd0, row};
    end else if (col == 5'd31) begin
      result = {2'd1, row};
    end else if (row == 5'd0) begin
      result = {2'd2, col};
    end else if (row == 5'd31) begin
      result = {2'd3, col};
    end else begin
      result = 7'd64;
    end
    return result;
  endfunction

  // row and column of a stored position; an inner cell comes back as row 1, column 1
  function automatic logic [9:0] edge_cell(input logic [6:0] position);
    logic [9:0] result;
    case (position[6:5])
      2'd0: result = {position[4:0], 5'd0};
      2'd1: result = {position[4:0], 5'd31};
      2'd2: result = position[4:0] == 5'd0 ? {5'd1, 5'd1} : {5'd0, position[4:0]};
      default: result = {5'd31, position[4:0]};
    endcase
    return result;
  endfunction

  // neighbors across slice edges, against the probe cell of block 0

  logic [4:0]  probe_row;
  logic [4:0]  probe_col;
  logic [4:0]  probe_row_q;
  logic [4:0]  probe_col_q;
  logic [31:0] west_up;
  logic [31:0] west_mid;
  logic [31:0] west_down;
  logic [31:0] east_up;
  logic [31:0] east_mid;
  logic [31:0] east_down;
  logic [31:0] vertical_low;
  logic [31:0] vertical_high;
  logic [31:0] northwest;
  logic [31:0] southeast;

  always_comb begin
    logic       north;
    logic       has_west;
    logic       has_east;
    logic       odd;
    logic [4:0] row_before;
    logic [4:0] row_after;
    logic [4:0] col_low;
    logic [4:0] col_high;
    logic       low_ok;
    logic       high_ok;
    logic [4:0] facing_row;
    logic [6:0] low_position;
    logic [6:0] high_position;

    north = current[2];
    has_west = current[1:0] != 2'd0;
    has_east = current[1:0] != 2'd3;
    odd = probe_row[0];
    row_before = probe_row - 5'd1;
    row_after = probe_row + 5'd1;
    // rows of slice row 1 face row 31 above, rows of slice row 0 face row 0 below
    col_low = north ? probe_col - 5'd1 : probe_col;
    col_high = north ? probe_col : probe_col + 5'd1;
    low_ok = north ? probe_col != 5'd0 : 1'b1;
    high_ok = north ? 1'b1 : probe_col != 5'd31;
    facing_row = north ? 5'd31 : 5'd0;
    low_position = edge_position(facing_row, col_low);
    high_position = edge_position(facing_row, col_high);

    for (int i = 0; i < 32; i++) begin
      logic west_edge;
      logic east_edge;
      logic vertical_edge;

      // column 31 of the west slice, column 0 of the east slice
      west_edge = has_west && probe_col == 5'd0 && chain[1][i].position[6:5] == 2'd1;
      west_up[i] = west_edge && !odd && probe_row != 5'd0 && chain[1][i].position[4:0] == row_before;
      west_mid[i] = west_edge && chain[1][i].position[4:0] == probe_row;
      west_down[i] = west_edge && !odd && chain[1][i].position[4:0] == row_after;

      east_edge = has_east && probe_col == 5'd31 && chain[7][i].position[6:5] == 2'd0;
      east_up[i] = east_edge && odd && chain[7][i].position[4:0] == row_before;
      east_mid[i] = east_edge && chain[7][i].position[4:0] == probe_row;
      east_down[i] = east_edge && odd && probe_row != 5'd31 && chain[7][i].position[4:0] == row_after;

      vertical_edge = probe_row == (north ? 5'd0 : 5'd31);
      vertical_low[i] = vertical_edge && low_ok && chain[4][i].position == low_position;
      vertical_high[i] = vertical_edge && high_ok && chain[4][i].position == high_position;

      // corners: row 31, column 31 and row 0, column 0
      northwest[i] = north && has_west && probe_row == 5'd0 && probe_col == 5'd0
                     && chain[5][i].position == 7'd63;
      southeast[i] = !north && has_east && probe_row == 5'd31 && probe_col == 5'd31
                     && chain[3][i].position == 7'd0;
    end
  end

  // lowest set bit: isolate it with v & -v, then encode the one-hot word by OR trees,
  // which is far shallower than a chain of priority muxes
  function automatic logic [4:0] first_set(input logic [31:0] vector);
    logic [31:0] lowest;
    logic [4:0]  result;
    lowest = vector & (~vector + 32'd1);
    result = 5'd0;
    for (int i = 0; i < 32; i++) begin
      result = result | ({5{lowest[i]}} & 5'(i));
    end
    return result;
  endfunction

  function automatic logic [3:0] first_slot(input logic [15:0] vector);
    logic [15:0] lowest;
    logic [3:0]  result;
    lowest = vector & (~vector + 16'd1);
    result = 4'd0;
    for (int i = 0; i < 16; i++) begin
      result = result | ({4{lowest[i]}} & 4'(i));
    end
    return result;
  endfunction

  function automatic logic [2:0] first_slice(input logic [7:0] vector);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] grown(input logic [31:0] vector, input logic [2:0] b);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = vector[i] && chain[b][i].grow;
    end
    return result;
  endfunction

  // growth labels among the neighbors, for joins and attachment
  logic [31:0] west_up_grown;
  logic [31:0] west_mid_grown;
  logic [31:0] west_down_grown;
  logic [31:0] east_up_grown;
  logic [31:0] east_mid_grown;
  logic [31:0] east_down_grown;
  logic [31:0] low_grown;
  logic [31:0] high_grown;
  logic [31:0] northwest_grown;
  logic [31:0] southeast_grown;

  always_comb begin
    west_up_grown = grown(west_up, 3'd1);
    west_mid_grown = grown(west_mid, 3'd1);
    west_down_grown = grown(west_down, 3'd1);
    east_up_grown = grown(east_up, 3'd7);
    east_mid_grown = grown(east_mid, 3'd7);
    east_down_grown = grown(east_down, 3'd7);
    low_grown = grown(vertical_low, 3'd4);
    high_grown = grown(vertical_high, 3'd4);
    northwest_grown = grown(northwest, 3'd5);
    southeast_grown = grown(southeast, 3'd3);
  end

  // positions are unique within a slice, so every compare vector has one bit set at most
  // and its entry is a plain OR of the indexes
  function automatic logic [4:0] only_set(input logic [31:0] vector);
    logic [4:0] result;
    result = 5'd0;
    for (int i = 0; i < 32; i++) begin
      result = result | ({5{vector[i]}} & 5'(i));
    end
    return result;
  endfunction

  // group ids at fixed places (slice, entry); a union renames every member of
  // one group to the id of the other

  logic [7:0]   group_id [256];
  logic [255:0] step_seeded;
  logic [255:0] multi_node;
  logic [255:0] group_valid;
  logic [255:0] group_hit;
  logic         group_clear;
  logic         relabel;
  logic [7:0]   from_bus;
  logic [7:0]   to_bus;
  logic         seeded_bus;
  logic         multi_bus;
  logic [7:0]   commit_index;
  logic [7:0]   commit_group;
  logic         same_stall;
  logic         same_pending;
  logic [4:0]   same_entry;
  logic         commit_seeded;
  logic [7:0]   read_index;
  logic [7:0]   read_group;
  logic         read_seeded;
  logic [15:0]  lookup_seeded;
  logic [15:0]  lookup_multi;
  logic [15:0]  seeded_part;
  logic [15:0]  multi_part;

  // one gate for each entry, opened by an offer or a rename; ids and flags are held inverted,
  // since a flop gives only its inverted output
  logic [7:0]   group_id_n [256];
  logic [255:0] group_load;

  always_comb begin
    for (int g = 0; g < 256; g++) begin
      group_id[g] = ~group_id_n[g];
    end
  end

  always_comb begin
    for (int g = 0; g < 256; g++) begin
      group_hit[g] = group_valid[g] && group_id[g] == from_bus;
      group_load[g] = (offer_slice[g / 32] && offer_entry[g % 32]) || (relabel && group_hit[g]);
    end
  end

  for (genvar g = 0; g < 256; g++) begin : group_entry
    logic       entry_clk;
    logic [7:0] id_n;
    logic       seeded_n;
    logic       multi_n;

    cfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[g]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      id_n <= ~to_bus;
      seeded_n <= !seeded_bus;
      multi_n <= !multi_bus;
    end

    assign group_id_n[g] = id_n;
    assign step_seeded[g] = !seeded_n;
    assign multi_node[g] = !multi_n;
  end

  // a slice's entries are committed in order, so an entry is valid while it lies below the
  // number of entries that its slice has committed in the event
  logic [5:0] slice_count [8];

  always_ff @(posedge clk) begin
    if (!rst_n || group_clear) begin
      for (int k = 0; k < 8; k++) begin
        slice_count[k] <= 6'd0;
      end
    end else if (chain_commit) begin
      slice_count[current] <= slice_count[current] + 6'd1;
    end
  end

  always_comb begin
    for (int g = 0; g < 256; g++) begin
      group_valid[g] = slice_count[g / 32] > 6'(g % 32);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) chain_commit |-> slice_count[current] == stored_count);

  assign read_group = group_id[read_index];
  assign read_seeded = step_seeded[read_index];
  // the group flags of a record are reduced over the table in two steps, sixteen
  // partial terms in the lookup stage and their OR in the slot stage
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      lookup_seeded[p] = |(group_hit[16*p +: 16] & step_seeded[16*p +: 16]);
      lookup_multi[p] = |(group_hit[16*p +: 16] & multi_node[16*p +: 16]);
    end
  end

  // control registers

  logic [7:0]  drop_mask;
  logic [2:0]  drop_slice;
  logic        mismatch_pending;
  logic [3:0]  event_tag;
  logic        event_short;
  logic        event_long;
  logic        event_mismatch;
  logic [7:0]  event_flags;
  logic        event_boundary_overflow;
  logic        event_group_overflow;

  // union of the word being stored with its partners: west up, middle and down in block 1,
  // low and high in block 4 and north-west in block 5
  logic [5:0]      partners;
  logic [5:0][4:0] partner_entries;
  logic [2:0]      partner_source;
  logic [7:0]  own_group;
  logic        own_seeded;
  logic [7:0]  partner_group;
  logic        partner_seeded;

  // attachment of one provisional node
  logic [31:0] done_mask;
  logic [31:0] pending_mask;
  logic [4:0]  node_entry;
  logic [3:0]  rotations;
  logic [5:0]  candidate_present;
  logic [2:0]  candidate_block [6];
  logic [4:0]  candidate_entry [6];
  logic        best_valid;
  logic [12:0] best_index;
  logic [7:0]  best_group;
  logic [7:0]  target_group;
  logic        target_seeded;
  logic [12:0] target_index;
  logic [7:0]  node_group;

  // record lookup pipeline and group slots; stages 3 and 5 hold the complement, so that
  // every stage loads straight from the inverted output of the stage before it
  record_t     lookup [2:5];
  record_t     lookup_raw [2:5];
  logic [5:2]  lookup_valid;
  logic        advance;
  logic        out_free;
  logic [15:0] slot_valid;
  logic [7:0]  slot_group [16];
  logic        slot_seeded [16];
  logic [9:0]  slot_key [16];
  // sum word: energy 25:0, weight 44:26, column moment 73:45, row moment 101:74, saturated 102
  logic [102:0] slot_sum [16];
  logic [102:0] slot_sum_next;
  logic [102:0] slot_sum_write;
  logic [4:0]  slot_count;
  logic [3:0]  slot_index [4:5];
  logic        slot_fresh;
  logic        slot_add;
  logic [10:0] found;

  // drain of the group slots
  logic [4:0]  drain_slot;
  logic        drain_start;
  logic [3:0]  drain_tag;
  logic        drain_short;
  logic        drain_long;
  logic        drain_mismatch;
  logic [7:0]  drain_flags;
  logic        drain_boundary_overflow;
  logic        drain_group_overflow;
  logic        divide_start;
  logic [9:0]  col_quotient;
  logic [8:0]  row_quotient;
  logic [102:0] sum_read;
  logic [3:0]  sum_index;

  // main sequence

  logic [19:0] x_word;
  logic [4:0]  pick_entry;
  logic [9:0]  pick_cell;
  logic [31:0] eligible;
  logic [31:0] node_members;
  logic [2:0]  partner_code;
  logic [4:0]  partner_entry;
  logic [6:0]  partner_bit;
  logic [6:0]  partner_next;
  logic [2:0]  partner_first;
  logic [2:0]  candidate_direction;
  logic [5:0]      found_partners;
  logic [5:0][4:0] found_entries;

  assign x_last = boundary_word[20];
  assign x_word = boundary_word[19:0];
  assign x_ready = boundary_valid && union_state == UNION_IDLE;

  always_comb begin
    commit_label.grow = x_word[11];
    commit_label.provisional = x_word[19];
    commit_label.position = chain_commit ? edge_position(x_word[9:5], x_word[4:0]) : 7'd96;
    commit_label.label = x_word[18:12];
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      eligible[i] = filled[i] && chain[0][i].provisional && !chain[0][i].grow && !done_mask[i];
    end
  end

  // one encoder serves the pick of a node and the next probe cell among its members
  assign pick_entry = first_set(state == PICK ? eligible : pending_mask);
  assign pick_cell = edge_cell(chain[0][pick_entry].position);
  assign node_members = label_match;

  always_comb begin
    case (state)
      PICK: compare_label = chain[0][pick_entry].label;
      RECORDS, FLUSH: compare_label = record_word[52:46];
      default: compare_label = x_word[18:12];
    endcase
  end

  // the probe select is a flop of its own, equal to state == COLLECT, to keep the state
  // decode out of the neighbor compares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collecting <= 1'b0;
    end else if (state == SHIFT) begin
      collecting <= 1'b1;
    end else if (state == COLLECT && union_state == UNION_IDLE && x_ready && x_last) begin
      collecting <= 1'b0;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) collecting == (state == COLLECT) |=> collecting == (state == COLLECT));

  always_comb begin
    if (collecting) begin
      probe_row = x_word[9:5];
      probe_col = x_word[4:0];
    end else begin
      probe_row = probe_row_q;
      probe_col = probe_col_q;
    end
  end

  // join partners of a new growth label: growth labels west, north and north-west
  always_comb begin
    found_partners[0] = x_word[11] && west_up_grown != 32'd0;
    found_partners[1] = x_word[11] && west_mid_grown != 32'd0;
    found_partners[2] = x_word[11] && west_down_grown != 32'd0;
    found_partners[3] = x_word[11] && current[2] && low_grown != 32'd0;
    found_partners[4] = x_word[11] && current[2] && high_grown != 32'd0;
    found_partners[5] = x_word[11] && northwest_grown != 32'd0;
    found_entries[0] = only_set(west_up_grown);
    found_entries[1] = only_set(west_mid_grown);
    found_entries[2] = only_set(west_down_grown);
    found_entries[3] = only_set(low_grown);
    found_entries[4] = only_set(high_grown);
    found_entries[5] = only_set(northwest_grown);
  end

  // the partner is chosen a cycle ahead of its read, from the registered partners, block 1
  // first, then block 4, then block 5, and by entry within a block; partner_bit holds its
  // place in that order, 32 times the block's rank plus the entry
  always_comb begin
    logic [6:0] best;
    logic [6:0] key;
    partner_first = 3'd0;
    best = 7'h7F;
    for (int p = 0; p < 6; p++) begin
      key = {p < 3 ? 2'd0 : p < 5 ? 2'd1 : 2'd2, partner_entries[p]};
      if (partners[p] && key < best) begin
        partner_first = 3'(p);
        best = key;
      end
    end
    partner_next = best;
  end

  always_comb begin
    partner_entry = partner_bit[4:0];
    case (partner_bit[6:5])
      2'd0: partner_code = 3'd1;
      2'd1: partner_code = 3'd4;
      default: partner_code = 3'd5;
    endcase
  end

  always_comb begin
    candidate_direction = 3'd0;
    for (int d = 5; d >= 0; d--) begin
      if (candidate_present[d]) begin
        candidate_direction = 3'(d);
      end
    end
  end

  // reads of the group ids
  always_comb begin
    case (state)
      COLLECT: begin
        if (union_state == UNION_IDLE) begin
          read_index = {current, same_entry};
        end else begin
          read_index = {current - partner_code, partner_entry};
        end
      end
      CANDIDATE: read_index = {current - candidate_block[candidate_direction], candidate_entry[candidate_direction]};
      FINISH: read_index = {current, node_entry};
      default: read_index = {lookup[2].slice, lookup[2].index};
    endcase
  end

  // sector index of the candidate in a direction (0 to 5 in index order)
  function automatic logic [12:0] neighbor_index(input logic [2:0] slice, input logic [4:0] row,
                                                 input logic [4:0] col, input logic [2:0] direction);
    logic [6:0] sector_row;
    logic [7:0] sector_col;
    logic       odd;
    sector_row = {1'b0, slice[2], row};
    sector_col = {1'b0, slice[1:0], col};
    odd = row[0];
    case (direction)
      3'd0: begin
        sector_row = sector_row - 7'd1;
        sector_col = odd ? sector_col : sector_col - 8'd1;
      end
      3'd1: begin
        sector_row = sector_row - 7'd1;
        sector_col = odd ? sector_col + 8'd1 : sector_col;
      end
      3'd2: sector_col = sector_col - 8'd1;
      3'd3: sector_col = sector_col + 8'd1;
      3'd4: begin
        sector_row = sector_row + 7'd1;
        sector_col = odd ? sector_col : sector_col - 8'd1;
      end
      default: begin
        sector_row = sector_row + 7'd1;
        sector_col = odd ? sector_col + 8'd1 : sector_col;
      end
    endcase
    return {sector_row[5:0], sector_col[6:0]};
  endfunction

  // candidates of the probe for attachment: growth labels of other slices,
  // one cell at most in each direction
  logic [5:0] probe_present;
  logic [2:0] probe_block [6];
  logic [4:0] probe_entry [6];

  assert property (@(posedge clk) disable iff (!rst_n) chain_commit && x_word[11] |->
                   $onehot0(west_up) && $onehot0(west_mid) && $onehot0(west_down) && $onehot0(northwest)
                   && (!current[2] || ($onehot0(vertical_low) && $onehot0(vertical_high))));
  assert property (@(posedge clk) disable iff (!rst_n) state == PROBE |->
                   $onehot0(west_up) && $onehot0(west_mid) && $onehot0(west_down)
                   && $onehot0(east_up) && $onehot0(east_mid) && $onehot0(east_down)
                   && $onehot0(vertical_low) && $onehot0(vertical_high)
                   && $onehot0(northwest) && $onehot0(southeast));

  // every direction's entry is encoded before the choice between its sources, so that the
  // encoders run beside the presence terms instead of after them
  always_comb begin
    logic low_first;
    logic high_first;
    logic low_last;
    logic high_last;

    low_first = current[2] && low_grown != 32'd0;
    high_first = current[2] && high_grown != 32'd0;
    low_last = !current[2] && low_grown != 32'd0;
    high_last = !current[2] && high_grown != 32'd0;

    probe_present[0] = low_first || northwest_grown != 32'd0 || west_up_grown != 32'd0;
    probe_block[0] = low_first ? 3'd4 : northwest_grown != 32'd0 ? 3'd5 : 3'd1;
    probe_entry[0] = low_first ? only_set(low_grown)
                   : northwest_grown != 32'd0 ? only_set(northwest_grown) : only_set(west_up_grown);

    probe_present[1] = high_first || east_up_grown != 32'd0;
    probe_block[1] = high_first ? 3'd4 : 3'd7;
    probe_entry[1] = high_first ? only_set(high_grown) : only_set(east_up_grown);

    probe_present[2] = west_mid_grown != 32'd0;
    probe_block[2] = 3'd1;
    probe_entry[2] = only_set(west_mid_grown);

    probe_present[3] = east_mid_grown != 32'd0;
    probe_block[3] = 3'd7;
    probe_entry[3] = only_set(east_mid_grown);

    probe_present[4] = low_last || west_down_grown != 32'd0;
    probe_block[4] = low_last ? 3'd4 : 3'd1;
    probe_entry[4] = low_last ? only_set(low_grown) : only_set(west_down_grown);

    probe_present[5] = high_last || southeast_grown != 32'd0 || east_down_grown != 32'd0;
    probe_block[5] = high_last ? 3'd4 : southeast_grown != 32'd0 ? 3'd3 : 3'd7;
    probe_entry[5] = high_last ? only_set(high_grown)
                   : southeast_grown != 32'd0 ? only_set(southeast_grown) : only_set(east_down_grown);
  end

  // relabel buses
  always_comb begin
    relabel = 1'b0;
    from_bus = own_group;
    to_bus = partner_group;
    seeded_bus = own_seeded || partner_seeded;
    multi_bus = 1'b1;
    commit_index = {current, stored_count[4:0]};
    // a further label of a stored node takes the node's group at once
    commit_group = same_pending ? read_group : commit_index;
    commit_seeded = same_pending ? read_seeded : !x_word[19];
    if (commit_offer) begin
      to_bus = commit_group;
      seeded_bus = commit_seeded;
      multi_bus = 1'b0;
    end else if (state == COLLECT && union_state == UNION_APPLY) begin
      relabel = partner_group != own_group;
      // the group without a seed takes the other's id, so the seeded
      // flags of the other group stay right
      if (own_seeded && !partner_seeded) begin
        from_bus = partner_group;
        to_bus = own_group;
      end
    end else if (state == ATTACH) begin
      relabel = node_group != best_group;
      from_bus = node_group;
      to_bus = best_group;
      // the node never took part in a union, so its seeded flags are clear already
      seeded_bus = 1'b0;
    end else if (state == RECORDS || state == FLUSH) begin
      from_bus = lookup[3].group;
    end
  end

  assign group_clear = state == TAGS && queue_ready == 8'hFF && stale == 8'd0;

  // the heads that the tag check pairs or drops, for the ingress's closing rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided <= 8'd0;
    end else if (state == TAGS && queue_ready == 8'hFF) begin
      decided <= stale != 8'd0 ? stale : 8'hFF;
    end else begin
      decided <= 8'd0;
    end
  end

  // collection: one label a cycle, two more for each partner
  // a label of a node already stored waits one cycle for the node's entry
  assign same_stall = x_ready && !x_last && !stored_count[5] && label_match != 32'd0 && !same_pending;
  assign chain_commit = state == COLLECT && x_ready && !x_last && !stored_count[5] && !same_stall;
  assign chain_shift = state == SHIFT;
  assign chain_rotate = state == ROTATE || (state == RECORDS && record_valid && record_word[54] && advance && current != 3'd7);

  assert property (@(posedge clk) disable iff (!rst_n) chain_commit |-> entry_offer);
  assert property (@(posedge clk) disable iff (!rst_n) state == ATTACH && relabel |-> (group_hit & step_seeded) == 256'd0);

  always_comb begin
    boundary_take = 1'b0;
    record_take = 1'b0;
    case (state)
      DROP_BOUNDARY: boundary_take = 1'b1;
      DROP_RECORDS: record_take = 1'b1;
      COLLECT: boundary_take = x_ready && !same_stall;
      RECORDS: record_take = advance;
      default: begin
      end
    endcase
  end

  always_comb begin
    info_pop = 8'd0;
    if (state == DROP_RECORDS && record_valid && record_word[54]) begin
      info_pop[drop_slice] = 1'b1;
    end
    if (state == RECORDS && record_valid && record_word[54] && advance) begin
      info_pop[current] = 1'b1;
    end
  end

  always_comb begin
    boundary_reopen = 1'b0;
    boundary_next_select = 3'd0;
    record_reopen = 1'b0;
    record_next_select = 3'd0;
    case (state)
      TAGS: begin
        boundary_next_select = first_slice(stale);
        boundary_reopen = queue_ready == 8'hFF && stale != 8'd0;
      end
      DROP_BOUNDARY: begin
        record_next_select = drop_slice;
        record_reopen = boundary_valid && boundary_word[20];
      end
      DROP_RECORDS: begin
        boundary_next_select = first_slice(drop_mask & ~(8'd1 << drop_slice));
        boundary_reopen = record_valid && record_word[54] && (drop_mask & ~(8'd1 << drop_slice)) != 8'd0;
      end
      SHIFT: begin
        boundary_next_select = current + 3'd1;
        boundary_reopen = 1'b1;
      end
      WAIT: begin
        record_next_select = current;
        record_reopen = drain_state == DRAIN_IDLE;
      end
      RECORDS: begin
        record_next_select = current + 3'd1;
        record_reopen = record_valid && record_word[54] && advance && current != 3'd7;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= TAGS;
      union_state <= UNION_IDLE;
      current <= 3'd7;
      stored_count <= 6'd0;
      drop_mask <= 8'd0;
      drop_slice <= 3'd0;
      mismatch_pending <= 1'b0;
      event_tag <= 4'd0;
      event_short <= 1'b0;
      event_long <= 1'b0;
      event_mismatch <= 1'b0;
      event_flags <= 8'd0;
      event_boundary_overflow <= 1'b0;
      done_mask <= 32'd0;
      pending_mask <= 32'd0;
      rotations <= 4'd0;
      best_valid <= 1'b0;
      partners <= 6'd0;
      same_pending <= 1'b0;
    end else begin
      if (chain_shift || chain_rotate) begin
        current <= current + 3'd1;
      end

      case (state)
        TAGS: begin
          if (queue_ready == 8'hFF) begin
            if (stale != 8'd0) begin
              drop_mask <= stale;
              drop_slice <= first_slice(stale);
              mismatch_pending <= 1'b1;
              state <= DROP_BOUNDARY;
            end else begin
              event_tag <= head_tag[0];
              event_short <= head_short != 8'd0;
              event_long <= head_long != 8'd0;
              // tags that differ with none older cannot be ordered: the event
              // is still processed and flagged
              event_mismatch <= mismatch_pending || !tags_equal;
              mismatch_pending <= 1'b0;
              event_flags <= 8'd0;
              event_boundary_overflow <= 1'b0;
              state <= SHIFT;
            end
          end
        end

        DROP_BOUNDARY: begin
          if (boundary_valid && boundary_word[20]) begin
            state <= DROP_RECORDS;
          end
        end

        DROP_RECORDS: begin
          if (record_valid && record_word[54]) begin
            drop_mask <= drop_mask & ~(8'd1 << drop_slice);
            if ((drop_mask & ~(8'd1 << drop_slice)) != 8'd0) begin
              drop_slice <= boundary_next_select;
              state <= DROP_BOUNDARY;
            end else begin
              state <= TAGS;
            end
          end
        end

        SHIFT: begin
          stored_count <= 6'd0;
          state <= COLLECT;
        end

        COLLECT: begin
          case (union_state)
            UNION_IDLE: begin
              if (x_ready) begin
                if (x_last) begin
                  if (x_word[12:8] != 5'd0) begin
                    event_flags[current] <= 1'b1;
                  end
                  if (current == 3'd7) begin
                    done_mask <= 32'd0;
                    rotations <= 4'd0;
                    state <= PICK;
                  end else begin
                    state <= SHIFT;
                  end
                end else if (stored_count[5]) begin
                  event_boundary_overflow <= 1'b1;
                end else if (same_stall) begin
                  same_pending <= 1'b1;
                  same_entry <= first_set(label_match);
                end else begin
                  same_pending <= 1'b0;
                  stored_count <= stored_count + 6'd1;
                  own_group <= commit_group;
                  own_seeded <= commit_seeded;
                  partners <= found_partners;
                  partner_entries <= found_entries;
                  if (found_partners != 6'd0) begin
                    union_state <= UNION_SELECT;
                  end
                end
              end
            end
            UNION_SELECT: begin
              partner_bit <= partner_next;
              partner_source <= partner_first;
              union_state <= UNION_READ;
            end
            UNION_READ: begin
              partner_group <= read_group;
              partner_seeded <= read_seeded;
              partners[partner_source] <= 1'b0;
              union_state <= UNION_APPLY;
            end
            default: begin
              own_group <= to_bus;
              own_seeded <= own_seeded || partner_seeded;
              partner_bit <= partner_next;
              partner_source <= partner_first;
              union_state <= partners != 6'd0 ? UNION_READ : UNION_IDLE;
            end
          endcase
        end

        PICK: begin
          if (eligible == 32'd0) begin
            state <= ROTATE;
          end else begin
            done_mask <= done_mask | node_members;
            // a node with any growth label joins instead of attaching
            if (grown(node_members, 3'd0) == 32'd0) begin
              {probe_row_q, probe_col_q} <= pick_cell;
              pending_mask <= node_members & ~(32'd1 << pick_entry);
              node_entry <= pick_entry;
              best_valid <= 1'b0;
              state <= PROBE;
            end
          end
        end

        PROBE_SELECT: begin
          {probe_row_q, probe_col_q} <= pick_cell;
          pending_mask[pick_entry] <= 1'b0;
          state <= PROBE;
        end

        PROBE: begin
          candidate_present <= probe_present;
          candidate_block <= probe_block;
          candidate_entry <= probe_entry;
          state <= CANDIDATE;
        end

        CANDIDATE: begin
          if (candidate_present == 6'd0) begin
            if (pending_mask != 32'd0) begin
              state <= PROBE_SELECT;
            end else begin
              state <= best_valid ? FINISH : PICK;
            end
          end else begin
            target_group <= read_group;
            target_seeded <= read_seeded;
            target_index <= neighbor_index(current, probe_row, probe_col, candidate_direction);
            candidate_present[candidate_direction] <= 1'b0;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (target_seeded) begin
            if (!best_valid || target_index < best_index) begin
              best_valid <= 1'b1;
              best_index <= target_index;
              best_group <= target_group;
            end
            // later directions of this cell lie at higher sector indexes
            state <= pending_mask != 32'd0 ? PROBE_SELECT : FINISH;
          end else begin
            state <= CANDIDATE;
          end
        end

        FINISH: begin
          node_group <= read_group;
          state <= best_valid ? ATTACH : PICK;
        end

        ATTACH: begin
          state <= PICK;
        end

        ROTATE: begin
          done_mask <= 32'd0;
          rotations <= rotations + 4'd1;
          // nine rotations in all bring slice 0 to block 0, each slice seen once
          if (rotations == 4'd7) begin
            state <= ROTATE;
          end else if (rotations == 4'd8) begin
            state <= WAIT;
          end else begin
            state <= PICK;
          end
        end

        WAIT: begin
          if (drain_state == DRAIN_IDLE) begin
            state <= RECORDS;
          end
        end

        RECORDS: begin
          if (record_valid && record_word[54] && advance) begin
            if (record_word[20:16] != 5'd0) begin
              event_flags[current] <= 1'b1;
            end
            if (current == 3'd7) begin
              state <= FLUSH;
            end
          end
        end

        default: begin
          if (!lookup_valid[2] && !lookup_valid[3] && !lookup_valid[4] && !lookup_valid[5]) begin
            state <= TAGS;
          end
        end
      endcase
    end
  end

  assign drain_start = state == FLUSH && !lookup_valid[2] && !lookup_valid[3]
                       && !lookup_valid[4] && !lookup_valid[5];

  // record lookup: label in block 0, group id, group flags, group slot

  assign out_free = !out_valid || out_ready;
  assign advance = out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid[2] <= 1'b0;
      lookup_valid[3] <= 1'b0;
      lookup_valid[4] <= 1'b0;
      lookup_valid[5] <= 1'b0;
    end else if (advance) begin
      lookup_valid[2] <= state == RECORDS && record_valid && !record_word[54];
      lookup_valid[3] <= lookup_valid[2];
      lookup_valid[4] <= lookup_valid[3];
      lookup_valid[5] <= lookup_valid[4];
    end
  end

  logic lookup_clk;

  cfe_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_raw[2].slice <= current;
    lookup_raw[2].energy <= record_word[17:0];
    lookup_raw[2].weight <= record_word[28:18];
    lookup_raw[2].saturated <= record_word[29];
    lookup_raw[2].col <= record_word[37:30];
    lookup_raw[2].row <= record_word[45:38];
    lookup_raw[2].label <= record_word[52:46];
    lookup_raw[2].provisional <= record_word[53];
    lookup_raw[2].found <= label_match != 32'd0;
    lookup_raw[2].index <= first_set(label_match);
    lookup_raw[2].group <= 8'd0;
    lookup_raw[2].col_moment <= 21'd0;
    lookup_raw[2].row_moment <= 20'd0;

    lookup_raw[3] <= ~lookup[2];
    lookup_raw[3].group <= ~read_group;

    lookup_raw[4] <= lookup[3];
    seeded_part <= lookup_seeded;
    multi_part <= lookup_multi;

    lookup_raw[5] <= ~lookup[4];
    lookup_raw[5].col_moment <= ~(lookup[4].weight * {lookup[4].slice[1:0], lookup[4].col});
    lookup_raw[5].row_moment <= ~(lookup[4].weight * {lookup[4].slice[2], lookup[4].row});
  end

  always_comb begin
    for (int s = 2; s < 6; s++) begin
      lookup[s] = s % 2 == 1 ? ~lookup_raw[s] : lookup_raw[s];
    end
  end

  // slots: a record of a group of more than one node takes its group's slot
  logic [15:0] slot_match;
  logic        needs_slot;
  logic        slot_hit;
  logic        slot_new;
  logic        to_output;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_match[s] = slot_valid[s] && slot_group[s] == lookup[4].group;
    end
  end

  assign needs_slot = lookup_valid[4] && lookup[4].found && multi_part != 16'd0;
  assign slot_hit = slot_match != 16'd0;
  assign slot_new = needs_slot && !slot_hit && !slot_count[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 16'd0;
      slot_count <= 5'd0;
      event_group_overflow <= 1'b0;
      slot_add <= 1'b0;
      slot_fresh <= 1'b0;
    end else if (state == WAIT && drain_state == DRAIN_IDLE) begin
      slot_valid <= 16'd0;
      slot_count <= 5'd0;
      event_group_overflow <= 1'b0;
    end else if (advance) begin
      slot_add <= needs_slot && (slot_hit || !slot_count[4]);
      slot_fresh <= slot_new;
      if (slot_new) begin
        slot_valid[slot_count[3:0]] <= 1'b1;
        slot_count <= slot_count + 5'd1;
      end
      // further groups pass as if they had joined nothing
      if (needs_slot && !slot_hit && slot_count[4]) begin
        event_group_overflow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_index[5] <= slot_hit ? first_slot(slot_match) : slot_count[3:0];
    end
  end

  logic        slot_key_load;
  logic        slot_sum_load;

  assign slot_key_load = advance && slot_new;
  assign slot_sum_load = advance && lookup_valid[5] && slot_add;

  // the new sum is masked by slot_add, which is set whenever a sum gate opens, so that a gate
  // and not the adder's last full adder drives the sixteen slots
  assign slot_sum_write = slot_sum_next & {103{slot_add}};

  // one key gate and one sum gate for each slot
  for (genvar s = 0; s < 16; s++) begin : slot
    logic        key_clk;
    logic        sum_clk;
    logic [7:0]  group;
    logic        seeded;
    logic [9:0]  key;
    logic [102:0] sum;

    cfe_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (slot_key_load && slot_count[3:0] == 4'(s)),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    cfe_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (slot_sum_load && slot_index[5] == 4'(s)),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge key_clk) begin
      group <= lookup[4].group;
      seeded <= seeded_part != 16'd0;
      key <= {lookup[4].slice, lookup[4].label};
    end

    always_ff @(posedge sum_clk) begin
      sum <= slot_sum_write;
    end

    assign slot_group[s] = group;
    assign slot_seeded[s] = seeded;
    assign slot_key[s] = key;
    assign slot_sum[s] = sum;
  end

  assign sum_index = drain_state == DRAIN_IDLE ? slot_index[5] : drain_slot[3:0];
  assign sum_read = slot_sum[sum_index];

  always_comb begin
    logic [102:0] base;
    base = slot_fresh ? 103'd0 : sum_read;
    // eight bits above each part keep the sums exact for the 256 nodes that the stored labels allow
    slot_sum_next[25:0] = base[25:0] + {{8{lookup[5].energy[17]}}, lookup[5].energy};
    slot_sum_next[44:26] = base[44:26] + {8'd0, lookup[5].weight};
    slot_sum_next[73:45] = base[73:45] + {8'd0, lookup[5].col_moment};
    slot_sum_next[101:74] = base[101:74] + {8'd0, lookup[5].row_moment};
    slot_sum_next[102] = base[102] || lookup[5].saturated;
  end

  assign to_output = lookup_valid[5] && !slot_add && !lookup[5].provisional;

  // drain: one divided cluster for each seeded slot, then the event end

  // one divider, the column first and then the row
  logic        drain_row;
  logic        divide_busy;
  logic        row_start;
  logic [9:0]  quotient;

  assign row_start = drain_state == DRAIN_DIVIDE && !divide_busy && !drain_row;

  cfe_mean_divider #(
    .DIVISOR_WIDTH  (19),
    .QUOTIENT_WIDTH (10)
  ) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (divide_start || row_start),
    .numerator (row_start ? {1'b0, sum_read[101:74]} : sum_read[73:45]),
    .divisor   (sum_read[44:26]),
    .quotient  (quotient),
    .busy      (divide_busy)
  );

  assign divide_start = drain_state == DRAIN_SCAN && drain_slot != slot_count && slot_seeded[drain_slot[3:0]];
  assign row_quotient = quotient[8:0];

  always_ff @(posedge clk) begin
    if (divide_start) begin
      drain_row <= 1'b0;
    end else if (row_start) begin
      drain_row <= 1'b1;
      col_quotient <= quotient;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      drain_slot <= 5'd0;
    end else begin
      case (drain_state)
        DRAIN_IDLE: begin
          drain_slot <= 5'd0;
          if (drain_start) begin
            drain_state <= DRAIN_SCAN;
          end
        end
        DRAIN_SCAN: begin
          if (drain_slot == slot_count) begin
            drain_state <= DRAIN_END;
          end else if (slot_seeded[drain_slot[3:0]]) begin
            drain_state <= DRAIN_DIVIDE;
          end else begin
            drain_slot <= drain_slot + 5'd1;
          end
        end
        DRAIN_DIVIDE: begin
          if (!divide_busy && drain_row) begin
            drain_state <= DRAIN_EMIT;
          end
        end
        DRAIN_EMIT: begin
          if (out_free) begin
            drain_slot <= drain_slot + 5'd1;
            drain_state <= DRAIN_SCAN;
          end
        end
        default: begin
          if (out_free) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_tag <= event_tag;
      drain_short <= event_short;
      drain_long <= event_long;
      drain_mismatch <= event_mismatch;
      drain_flags <= event_flags;
      drain_boundary_overflow <= event_boundary_overflow;
      drain_group_overflow <= event_group_overflow;
    end
  end

  // output register

  logic [13:0] drain_weight;
  logic        drain_high;
  logic [19:0] drain_energy;
  logic [63:0] drain_cluster;
  logic [63:0] own_cluster;
  logic        emit_own;
  logic        emit_drain;
  logic        emit_end;

  assign drain_weight = sum_read[44:40] != 5'd0 ? 14'h3FFF : sum_read[39:26];

  // a group with a saturated part has no known energy and reads as the largest; an exact sum beyond
  // the 20-bit field is clamped and marked saturated
  assign drain_high = sum_read[25:19] != 7'h00 && sum_read[25:19] != 7'h7F;
  assign drain_energy = sum_read[102] ? 20'h7FFFF : !drain_high ? sum_read[19:0] : sum_read[25] ? 20'h80000 : 20'h7FFFF;
  assign drain_cluster = {slot_key[drain_slot[3:0]][6:0], slot_key[drain_slot[3:0]][9:7], sum_read[102] || drain_high,
                          row_quotient, col_quotient, drain_weight, drain_energy};
  assign own_cluster = {lookup[5].label, lookup[5].slice, lookup[5].saturated,
                        lookup[5].slice[2], lookup[5].row, lookup[5].slice[1:0], lookup[5].col,
                        3'd0, lookup[5].weight,
                        lookup[5].saturated ? 20'h7FFFF : {{2{lookup[5].energy[17]}}, lookup[5].energy}};

  assign emit_own = advance && to_output;
  assign emit_drain = drain_state == DRAIN_EMIT && out_free;
  assign emit_end = drain_state == DRAIN_END && out_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      found <= 11'd0;
    end else begin
      if (out_ready) begin
        out_valid <= 1'b0;
      end
      if (emit_own || emit_drain || emit_end) begin
        out_valid <= 1'b1;
        out_end <= emit_end;
      end
      if (emit_end) begin
        found <= 11'd0;
      end else if (emit_own || emit_drain) begin
        found <= found + 11'd1;
      end
    end
  end

  logic out_clk;

  cfe_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (emit_own || emit_drain || emit_end),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (emit_end) begin
      out_data <= {36'd0, drain_group_overflow, drain_boundary_overflow, drain_mismatch,
                   drain_long, drain_short, drain_flags, found, drain_tag};
    end else if (emit_drain) begin
      out_data <= drain_cluster;
    end else begin
      out_data <= own_cluster;
    end
  end

  assign quiet = state == TAGS && drain_state == DRAIN_IDLE && !out_valid
                 && queue_count[0] == 3'd0 && queue_count[1] == 3'd0
                 && queue_count[2] == 3'd0 && queue_count[3] == 3'd0
                 && queue_count[4] == 3'd0 && queue_count[5] == 3'd0
                 && queue_count[6] == 3'd0 && queue_count[7] == 3'd0;

endmodule
