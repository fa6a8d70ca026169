module cfe_grower (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  output logic             banks_released,
  output logic             frontier_overflow,
  output logic             label_overflow,
  output logic [7:0]       labels_used,
  output logic [5:0]       seed_index,
  input  logic [9:0]       seed_cell,
  input  logic [6:0]       seed_count,
  output logic [6:0]       edge_index,
  input  logic [9:0]       edge_cell,
  input  logic [7:0]       edge_count,
  output logic             neighbor_read,
  output logic [9:0]       neighbor_cell,
  input  logic [63:0]      neighbor_word,
  output logic [5:0]       request_valid,
  output logic [5:0][1:0]  request_bank,
  output logic [5:0][7:0]  request_address,
  input  logic [5:0]       request_grant,
  output logic [3:0]       claim_write,
  output logic [3:0][7:0]  claim_address,
  output logic [3:0][31:0] claim_data,
  output logic             walk_valid,
  output logic             walk_write,
  output logic [1:0]       walk_bank,
  output logic [7:0]       walk_address,
  output logic [31:0]      walk_data,
  input  logic             walk_grant,
  output logic [3:0]       look_valid,
  output logic [3:0][7:0]  look_address,
  input  logic [3:0]       look_grant,
  input  logic [3:0][31:0] bank_word,
  output logic             accum_valid,
  output logic             accum_init,
  output logic [6:0]       accum_label,
  output logic [9:0]       accum_cell,
  output logic [15:0]      accum_energy,
  output logic             merge_valid,
  output logic [6:0]       merge_first,
  output logic [6:0]       merge_second,
  input  logic             merge_busy,
  output logic             open_valid,
  output logic [6:0]       open_label,
  output logic             open_provisional,
  output logic             result_valid,
  output logic [9:0]       result_cell,
  output logic [1:0]       result_class,
  output logic [6:0]       result_label,
  input  logic [3:0]       result_room
);

  localparam int SLOTS = 4;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_SEEDS = 2'd1;
  localparam logic [1:0] PHASE_GROWTH = 2'd2;
  localparam logic [1:0] PHASE_BOUNDARY = 2'd3;

  function automatic logic [1:0] bank_of(input logic [9:0] index);
    return index[6:5] + index[1:0];
  endfunction

  // counts above six read as six
  function automatic logic [5:0] entry_mask(input logic [2:0] count);
    return (count >= 3'd6) ? 6'b111111 : 6'((7'd1 << count) - 7'd1);
  endfunction

  // frontier queue, whose entries all belong to the growing cluster and share one label
  logic [9:0]  frontier_word [64];
  logic [6:0]  growth_label;
  logic [5:0]  frontier_oldest;
  logic [6:0]  frontier_count;
  logic        frontier_store;
  logic        frontier_pop;
  logic [9:0]  push_word;

  // pop slots
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_loaded;
  logic [SLOTS-1:0] slot_current;
  logic [SLOTS-1:0] slot_settled;
  logic [6:0]       slot_label [SLOTS];
  logic [9:0]       slot_cell [SLOTS][6];
  logic [5:0]       slot_valid [SLOTS];
  logic [5:0]       slot_pending [SLOTS];
  logic [5:0]       slot_decided [SLOTS];
  logic [5:0]       slot_done [SLOTS];
  logic [5:0]       slot_claim [SLOTS];
  logic [5:0]       slot_growth [SLOTS];
  logic [15:0]      slot_value [SLOTS][6];
  logic [SLOTS-1:0] slot_load;
  logic             entry_clk;
  logic [1:0]       alloc_slot;
  logic [1:0]       issue_slot;
  logic [1:0]       retire_slot;
  logic [2:0]       busy_count;
  logic             grower_idle;
  logic             grower_settled;

  // pop
  logic        pop_fire;
  logic        bypass_pop;
  logic        open_pop;
  logic [9:0]  pop_word;
  logic [6:0]  pop_label;
  logic        load_pending;
  logic [1:0]  load_slot;
  logic [9:0]  load_cell [6];
  logic [5:0]  load_mask;
  logic        pop_cell_load;
  logic [9:0]  pop_cell;

  // neighbor word of the latest growth cell claimed, read before its pop
  logic        ahead_read;
  logic [9:0]  ahead_cell;
  logic        ahead_pending;
  logic [9:0]  ahead_pending_cell;
  logic        ahead_valid;
  logic [9:0]  ahead_valid_cell;
  logic [9:0]  ahead_entry [6];
  logic [5:0]  ahead_mask;
  logic        ahead_hit_now;
  logic        ahead_hit_stored;

  // issue
  logic       issue_active;
  logic [5:0] issue_left;
  logic [3:0] start_valid;
  logic [2:0] start_entry [4];

  // label reads in flight, one pipeline a bank
  logic [3:0] read1_valid;
  logic [1:0] read1_slot [4];
  logic [2:0] read1_entry [4];
  logic [7:0] read1_address [4];
  logic [6:0] read1_label [4];
  logic [3:0] read2_valid;
  logic [1:0] read2_slot [4];
  logic [2:0] read2_entry [4];
  logic [7:0] read2_address [4];
  logic [6:0] read2_label [4];

  // last write of each bank, forwarded to a read that missed it
  logic [3:0] last_valid;
  logic [7:0] last_address [4];
  logic [6:0] last_label [4];

  // decisions
  logic [3:0]  decide_owned;
  logic [6:0]  decide_seen [4];
  logic [1:0]  decide_class [4];
  logic [3:0]  decide_claim;
  logic [3:0]  decide_merge;
  logic [15:0] decide_value [4];

  // retire
  logic [5:0]  retire_open;
  logic [5:0]  retire_first;
  logic [2:0]  retire_entry;
  logic        retire_ready;
  logic        retire_act;
  logic        retire_claim;
  logic        retire_free;
  logic        retire_push;
  logic        retire_push_ok;
  logic [9:0]  retire_cell;
  logic [15:0] retire_value;
  logic [6:0]  retire_label;
  logic        frontier_room;

  // walker over the seed queue and the edge list
  logic [1:0]  phase;
  logic [7:0]  walk_next;
  logic [7:0]  list_length;
  logic [9:0]  list_cell;
  logic        fetch_valid;
  logic [9:0]  fetch_cell;
  logic [7:0]  fetch_index;
  logic        wait_valid;
  logic [9:0]  wait_cell;
  logic [7:0]  wait_index;
  logic        data_valid;
  logic [9:0]  data_cell;
  logic [7:0]  data_index;
  logic [1:0]  data_bank;
  logic [7:0]  data_address;
  logic [31:0] data_word;
  logic        data_owned;
  logic [6:0]  data_label;
  logic        data_candidate;
  logic        data_replay;
  logic        fetch_go;
  logic        fetch_read;
  logic        walk_empty;
  logic [2:0]  walk_inflight;
  logic        labels_full;

  // boundary pass
  logic        hold_valid;
  logic [9:0]  hold_cell;
  logic [18:0] hold_word;
  logic        hold_owned;
  logic [6:0]  hold_label;
  logic [1:0]  hold_class;
  logic        hold_open;
  logic        hold_full;

  // candidates of the seed and growth passes, with a look at their neighbors
  localparam int CANDIDATES = 4;
  logic [CANDIDATES-1:0] cand_valid;
  logic [CANDIDATES-1:0] cand_generation;
  logic [9:0]            cand_cell [CANDIDATES];
  logic [18:0]           cand_word [CANDIDATES];
  logic [CANDIDATES-1:0] cand_owned;
  logic [CANDIDATES-1:0] cand_asked;
  logic [CANDIDATES-1:0] cand_loaded;
  logic [9:0]            cand_entry [CANDIDATES][6];
  logic [5:0]            cand_mask [CANDIDATES];
  logic [5:0]            cand_unread [CANDIDATES];
  logic [5:0]            cand_reading [CANDIDATES];
  logic [CANDIDATES-1:0] cand_loud;
  logic [CANDIDATES-1:0] cand_snoop;
  logic [1:0]            cand_head;
  logic [1:0]            cand_tail;
  logic [2:0]            cand_count;
  logic                  cand_push;
  logic                  cand_full;
  logic                  head_owned;
  logic                  head_quiet;
  logic                  head_loud;
  logic                  head_leave;
  logic                  head_open;
  logic                  head_full;
  logic                  ask_valid;
  logic [1:0]            ask_which;
  logic                  asked_valid;
  logic [1:0]            asked_which;
  logic                  asked_generation;
  logic [1:0]            look_which [4];
  logic [2:0]            look_entry [4];
  logic [3:0]            look1_valid;
  logic [1:0]            look1_which [4];
  logic [3:0]            look1_generation;
  logic [2:0]            look1_entry [4];
  logic [3:0]            look2_valid;
  logic [1:0]            look2_which [4];
  logic [3:0]            look2_generation;
  logic [2:0]            look2_entry [4];

  logic        open_fire;
  logic        open_write;
  logic [9:0]  open_cell;
  logic [18:0] open_word;

  // frontier queue

  // a store moves every entry one place on, which spares the entries a load enable, so the oldest
  // entry sits at the count less one
  logic frontier_clk;

  cfe_clock_gate u_frontier_gate (
    .clk         (clk),
    .enable      (frontier_store),
    .test_enable (scan_en),
    .gated_clk   (frontier_clk)
  );

  always_ff @(posedge frontier_clk) begin
    frontier_word[0] <= push_word;
    for (int e = 1; e < 64; e++) begin
      frontier_word[e] <= frontier_word[e-1];
    end
  end

  assign grower_idle = frontier_count == 0 && slot_busy == '0;
  assign frontier_room = ({1'b0, frontier_count} + {5'b0, busy_count}) < 8'd64;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      frontier_oldest <= '1;
      frontier_count <= '0;
    end else begin
      frontier_oldest <= frontier_oldest + {5'b0, frontier_store} - {5'b0, frontier_pop};
      frontier_count <= frontier_count + {6'b0, frontier_store} - {6'b0, frontier_pop};
    end
  end

  // pop into a free slot, taking the queue head first, else the entry just pushed
  // an opened cell takes its slot with the neighbor word read ahead

  assign frontier_pop = frontier_count != 0 && !slot_busy[alloc_slot];
  assign bypass_pop = frontier_count == 0 && retire_push_ok && !slot_busy[alloc_slot];
  assign pop_fire = frontier_pop || bypass_pop || open_pop;
  assign frontier_store = retire_push_ok && !bypass_pop;
  assign push_word = retire_cell;
  assign pop_label = open_pop ? labels_used[6:0] : growth_label;

  always_comb begin
    if (frontier_pop) begin
      pop_word = frontier_word[frontier_oldest];
    end else if (bypass_pop) begin
      pop_word = push_word;
    end else begin
      pop_word = open_cell;
    end
  end

  always_ff @(posedge clk) begin
    if (open_pop) begin
      growth_label <= labels_used[6:0];
    end
  end

  // the neighbor memory serves pops first, then words read ahead, then candidates
  assign neighbor_read = frontier_pop || bypass_pop || ahead_read || ask_valid;
  always_comb begin
    if (frontier_pop || bypass_pop) begin
      neighbor_cell = pop_word;
    end else if (ahead_read) begin
      neighbor_cell = ahead_cell;
    end else if (cand_push && ask_which == cand_tail) begin
      neighbor_cell = data_cell;
    end else begin
      neighbor_cell = cand_cell[ask_which];
    end
  end

  // a pop whose word was read ahead loads its slot at once
  assign pop_cell = pop_word;
  assign ahead_hit_now = ahead_pending && ahead_pending_cell == pop_cell;
  assign ahead_hit_stored = ahead_valid && ahead_valid_cell == pop_cell;
  assign pop_cell_load = (frontier_pop || bypass_pop) && (ahead_hit_now || ahead_hit_stored) && !load_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_slot <= '0;
    end else begin
      load_pending <= (frontier_pop || bypass_pop) && !pop_cell_load;
      load_slot <= alloc_slot;
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      if (load_pending || (pop_cell_load && ahead_hit_now)) begin
        load_cell[k] = neighbor_word[10*k +: 10];
      end else if (pop_cell_load) begin
        load_cell[k] = ahead_entry[k];
      end else begin
        load_cell[k] = cand_entry[cand_head][k];
      end
    end
    if (load_pending || (pop_cell_load && ahead_hit_now)) begin
      load_mask = entry_mask(neighbor_word[62:60]);
    end else if (pop_cell_load) begin
      load_mask = ahead_mask;
    end else begin
      load_mask = cand_mask[cand_head];
    end
  end

  // read ahead for the lowest bank that claims a growth cell
  always_comb begin
    ahead_read = 1'b0;
    ahead_cell = '0;
    for (int b = 3; b >= 0; b--) begin
      if (decide_claim[b] && decide_class[b][1]) begin
        ahead_read = 1'b1;
        ahead_cell = {read2_address[b], 2'(2'(b) - read2_address[b][4:3])};
      end
    end
    if (frontier_pop || bypass_pop) begin
      ahead_read = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      ahead_pending <= 1'b0;
      ahead_valid <= 1'b0;
    end else begin
      ahead_pending <= ahead_read;
      if (ahead_pending) begin
        ahead_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_read) begin
      ahead_pending_cell <= ahead_cell;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (ahead_pending) begin
      ahead_valid_cell <= ahead_pending_cell;
      for (int k = 0; k < 6; k++) begin
        ahead_entry[k] <= neighbor_word[10*k +: 10];
      end
      ahead_mask <= entry_mask(neighbor_word[62:60]);
    end
  end

  // slots

  always_comb begin
    busy_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      busy_count = busy_count + {2'b0, slot_busy[s] && slot_current[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      slot_busy <= '0;
      slot_loaded <= '0;
      slot_current <= '0;
      alloc_slot <= '0;
      retire_slot <= '0;
    end else begin
      if (pop_fire) begin
        alloc_slot <= alloc_slot + 2'd1;
      end
      if (retire_free) begin
        retire_slot <= retire_slot + 2'd1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (pop_fire && alloc_slot == 2'(s)) begin
          slot_busy[s] <= 1'b1;
          slot_loaded[s] <= open_pop || pop_cell_load;
          slot_current[s] <= 1'b1;
        end else if (retire_free && retire_slot == 2'(s)) begin
          slot_busy[s] <= 1'b0;
          slot_loaded[s] <= 1'b0;
        end else if (load_pending && load_slot == 2'(s)) begin
          slot_loaded[s] <= 1'b1;
        end
        // an opening starts a new cluster, so older slots no longer hold frontier room
        if (open_fire && !(pop_fire && alloc_slot == 2'(s))) begin
          slot_current[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_load[s] = (load_pending && load_slot == 2'(s)) || ((open_pop || pop_cell_load) && alloc_slot == 2'(s));
    end
  end

  always_ff @(posedge entry_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_load[s]) begin
        slot_cell[s] <= load_cell;
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (read2_valid[b]) begin
        slot_value[read2_slot[b]][read2_entry[b]] <= decide_value[b];
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (pop_fire && alloc_slot == 2'(s)) begin
        slot_label[s] <= pop_label;
      end
    end

    // decided, with no claim of a growth cell left to push
    assign slot_settled[s] = !slot_busy[s]
                             || (slot_loaded[s] && (slot_decided[s] & slot_valid[s]) == slot_valid[s]
                                 && (slot_claim[s] & slot_growth[s] & ~slot_done[s] & slot_valid[s]) == '0);
  end

  assign grower_settled = frontier_count == 0 && slot_settled == '1;

  // entry state
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [5:0] decided_next;
      logic [5:0] done_next;
      logic [5:0] claim_next;
      logic [5:0] growth_next;
      decided_next = slot_decided[s];
      done_next = slot_done[s];
      claim_next = slot_claim[s];
      growth_next = slot_growth[s];
      for (int b = 0; b < 4; b++) begin
        if (read2_valid[b] && read2_slot[b] == 2'(s)) begin
          decided_next[read2_entry[b]] = 1'b1;
          claim_next[read2_entry[b]] = decide_claim[b];
          growth_next[read2_entry[b]] = decide_class[b][1];
          done_next[read2_entry[b]] = !decide_claim[b] && !decide_merge[b];
        end
      end
      if (retire_act && retire_slot == 2'(s)) begin
        done_next = done_next | retire_first;
      end
      slot_claim[s] <= claim_next;
      slot_growth[s] <= growth_next;
      if (slot_load[s]) begin
        slot_valid[s] <= load_mask;
        slot_pending[s] <= load_mask;
        slot_decided[s] <= '0;
        slot_done[s] <= '0;
      end else begin
        if (issue_active && issue_slot == 2'(s)) begin
          slot_pending[s] <= slot_pending[s] & ~request_grant;
        end
        slot_decided[s] <= decided_next;
        slot_done[s] <= done_next;
      end
    end
  end

  // issue from the oldest slot with unread entries

  assign issue_active = slot_busy[issue_slot] && slot_loaded[issue_slot];
  assign issue_left = slot_pending[issue_slot] & ~request_grant;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      request_valid[k] = issue_active && slot_pending[issue_slot][k];
      request_bank[k] = bank_of(slot_cell[issue_slot][k]);
      request_address[k] = slot_cell[issue_slot][k][9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      issue_slot <= '0;
    end else if (issue_active && issue_left == '0) begin
      issue_slot <= issue_slot + 2'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      start_valid[b] = 1'b0;
      start_entry[b] = '0;
      for (int k = 0; k < 6; k++) begin
        if (request_grant[k] && request_bank[k] == 2'(b)) begin
          start_valid[b] = 1'b1;
          start_entry[b] = 3'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= '0;
      read2_valid <= '0;
    end else begin
      read1_valid <= start_valid;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      read1_slot[b] <= issue_slot;
      read1_entry[b] <= start_entry[b];
      read1_address[b] <= slot_cell[issue_slot][start_entry[b]][9:2];
      read1_label[b] <= slot_label[issue_slot];
      read2_slot[b] <= read1_slot[b];
      read2_entry[b] <= read1_entry[b];
      read2_address[b] <= read1_address[b];
      read2_label[b] <= read1_label[b];
    end
  end

  // decisions, two cycles after the read

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic hit;
      hit = last_valid[b] && last_address[b] == read2_address[b];
      decide_owned[b] = bank_word[b][19] || hit;
      decide_seen[b] = hit ? last_label[b] : bank_word[b][26:20];
      decide_class[b] = bank_word[b][17:16];
      decide_claim[b] = read2_valid[b] && !decide_owned[b] && decide_class[b] != 2'd0;
      decide_merge[b] = read2_valid[b] && decide_owned[b] && decide_seen[b] != read2_label[b] && decide_class[b][1];
      decide_value[b] = decide_claim[b] ? bank_word[b][15:0] : {9'b0, decide_seen[b]};
      claim_write[b] = decide_claim[b];
      claim_address[b] = read2_address[b];
      claim_data[b] = {5'b0, read2_label[b], 1'b1, bank_word[b][18:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        last_valid[b] <= claim_write[b] || (open_write && walk_bank == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (claim_write[b]) begin
        last_address[b] <= claim_address[b];
        last_label[b] <= read2_label[b];
      end else begin
        last_address[b] <= walk_address;
        last_label[b] <= labels_used[6:0];
      end
    end
  end

  // retire claims and merges of the oldest slot in entry order

  assign retire_ready = slot_busy[retire_slot] && slot_loaded[retire_slot];
  assign retire_open = slot_valid[retire_slot] & ~slot_done[retire_slot];
  assign retire_first = retire_open & (~retire_open + 6'd1);

  always_comb begin
    retire_entry = '0;
    for (int k = 5; k >= 0; k--) begin
      if (retire_open[k]) begin
        retire_entry = 3'(k);
      end
    end
  end

  // an opening takes the accumulator port for the cycle
  assign retire_act = retire_ready && retire_open != '0 && slot_decided[retire_slot][retire_entry] && !open_fire;
  assign retire_claim = slot_claim[retire_slot][retire_entry];
  assign retire_cell = slot_cell[retire_slot][retire_entry];
  assign retire_value = slot_value[retire_slot][retire_entry];
  assign retire_label = slot_label[retire_slot];
  assign retire_free = retire_ready && (retire_open == '0 || (retire_act && (retire_open & ~retire_first) == '0));
  assign retire_push = retire_act && retire_claim && slot_growth[retire_slot][retire_entry];
  assign retire_push_ok = retire_push && frontier_room;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      frontier_overflow <= 1'b0;
    end else if (retire_push && !frontier_room) begin
      frontier_overflow <= 1'b1;
    end
  end

  // walk the seeds, then the growth and boundary cells of the edge list

  assign list_length = (phase == PHASE_SEEDS) ? {1'b0, seed_count} : edge_count;
  assign list_cell = (phase == PHASE_SEEDS) ? seed_cell : edge_cell;
  assign seed_index = walk_next[5:0];
  assign edge_index = walk_next[6:0];
  assign labels_full = labels_used[7];

  // the word that came back, with the writes it missed
  assign data_bank = bank_of(data_cell);
  assign data_address = data_cell[9:2];
  assign data_word = bank_word[data_bank];

  always_comb begin
    logic hit_last;
    logic hit_now;
    hit_last = last_valid[data_bank] && last_address[data_bank] == data_address;
    hit_now = claim_write[data_bank] && claim_address[data_bank] == data_address;
    data_owned = data_word[19] || hit_last || hit_now;
    if (hit_now) begin
      data_label = claim_data[data_bank][26:20];
    end else if (hit_last) begin
      data_label = last_label[data_bank];
    end else begin
      data_label = data_word[26:20];
    end
  end

  // seeds open where nobody owns them, growth cells of the edge list likewise
  assign data_candidate = data_valid && phase != PHASE_BOUNDARY && !data_owned
                          && (phase == PHASE_SEEDS || data_word[17]);

  // a candidate that finds no room is read again later
  assign data_replay = data_candidate && cand_full && !head_leave;

  assign walk_inflight = 3'({2'b0, fetch_valid} + {2'b0, wait_valid} + {2'b0, data_valid} + {2'b0, hold_valid});
  assign fetch_read = fetch_valid && !open_write && !data_replay;
  assign fetch_go = phase != PHASE_IDLE && !open_write && !data_replay && walk_next < list_length
                    && (!fetch_valid || (fetch_read && walk_grant))
                    && (phase != PHASE_BOUNDARY || {1'b0, walk_inflight} < result_room)
                    && (phase == PHASE_BOUNDARY || cand_count + {2'b0, fetch_valid && !(fetch_read && walk_grant)}
                                                   + {2'b0, wait_valid} + {2'b0, data_valid} < 3'(CANDIDATES) + {2'b0, head_leave});
  assign walk_empty = !fetch_valid && !wait_valid && !data_valid && !hold_valid && cand_count == '0
                      && walk_next == list_length;

  assign walk_valid = open_write || fetch_read;
  assign walk_write = open_write;
  assign walk_bank = open_write ? bank_of(open_cell) : bank_of(fetch_cell);
  assign walk_address = open_write ? open_cell[9:2] : fetch_cell[9:2];
  assign walk_data = {5'b0, labels_used[6:0], 1'b1, open_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      walk_next <= '0;
      fetch_valid <= 1'b0;
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
      banks_released <= 1'b0;
    end else if (start) begin
      phase <= PHASE_SEEDS;
      walk_next <= '0;
      fetch_valid <= 1'b0;
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
      banks_released <= 1'b0;
    end else begin
      banks_released <= 1'b0;
      if (data_replay) begin
        walk_next <= data_index;
        fetch_valid <= 1'b0;
        wait_valid <= 1'b0;
        data_valid <= 1'b0;
      end else begin
        if (fetch_go) begin
          walk_next <= walk_next + 8'd1;
          fetch_valid <= 1'b1;
        end else if (fetch_read && walk_grant) begin
          fetch_valid <= 1'b0;
        end
        wait_valid <= fetch_read && walk_grant;
        data_valid <= wait_valid;
      end
      if (walk_empty && phase == PHASE_SEEDS && grower_idle) begin
        phase <= PHASE_GROWTH;
        walk_next <= '0;
      end
      if (walk_empty && phase == PHASE_GROWTH && grower_idle && !merge_busy) begin
        phase <= PHASE_BOUNDARY;
        walk_next <= '0;
      end
      if (walk_empty && phase == PHASE_BOUNDARY) begin
        phase <= PHASE_IDLE;
        banks_released <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      fetch_cell <= list_cell;
      fetch_index <= walk_next;
    end
    wait_cell <= fetch_cell;
    wait_index <= fetch_index;
    data_cell <= wait_cell;
    data_index <= wait_index;
  end

  // boundary pass, reporting owned entries and opening free boundary cells alone

  assign hold_class = hold_word[17:16];
  assign hold_open = hold_valid && !hold_owned && hold_class == 2'd1 && !labels_full;
  assign hold_full = hold_valid && !hold_owned && hold_class == 2'd1 && labels_full;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= data_valid && phase == PHASE_BOUNDARY;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      hold_cell <= data_cell;
      hold_word <= data_word[18:0];
      hold_owned <= data_owned;
      hold_label <= data_label;
    end
  end

  // candidate queue, oldest at the head

  assign cand_full = cand_count == 3'(CANDIDATES);
  assign cand_push = data_candidate && !data_replay;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_snoop[i] = claim_write[bank_of(cand_cell[i])] && claim_address[bank_of(cand_cell[i])] == cand_cell[i][9:2];
    end
  end

  assign head_owned = cand_owned[cand_head] || cand_snoop[cand_head];
  assign head_loud = cand_loud[cand_head];
  assign head_quiet = cand_loaded[cand_head] && cand_unread[cand_head] == '0 && cand_reading[cand_head] == '0
                      && !cand_loud[cand_head];

  // the head opens once the growth before it has settled, without a pop if no neighbor can join it
  assign head_leave = cand_valid[cand_head]
                      && (head_owned || (grower_settled && (labels_full || head_quiet || (head_loud && !slot_busy[alloc_slot]))));
  assign head_open = head_leave && !head_owned && !labels_full;
  assign head_full = head_leave && !head_owned && labels_full;
  assign open_pop = head_open && head_loud;

  // neighbor words for the candidates, oldest first, when no pop reads the memory
  always_comb begin
    ask_valid = 1'b0;
    ask_which = cand_tail;
    for (int n = CANDIDATES - 1; n >= 0; n--) begin
      logic [1:0] which;
      which = cand_head + 2'(n);
      if (cand_valid[which] && !cand_asked[which]) begin
        ask_valid = 1'b1;
        ask_which = which;
      end
    end
    if (!ask_valid && cand_push) begin
      ask_valid = 1'b1;
      ask_which = cand_tail;
    end
    if (frontier_pop || bypass_pop || ahead_read) begin
      ask_valid = 1'b0;
    end
  end

  // looks at neighbor classes, per bank the lowest unread entry of the oldest candidate that has one
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      look_valid[b] = 1'b0;
      look_which[b] = cand_head;
      look_entry[b] = '0;
      look_address[b] = cand_entry[cand_head][0][9:2];
      for (int n = CANDIDATES - 1; n >= 0; n--) begin
        logic [1:0] which;
        logic       found;
        logic [2:0] entry;
        which = cand_head + 2'(n);
        found = 1'b0;
        entry = '0;
        for (int k = 5; k >= 0; k--) begin
          if (cand_unread[which][k] && bank_of(cand_entry[which][k]) == 2'(b)) begin
            found = 1'b1;
            entry = 3'(k);
          end
        end
        if (cand_valid[which] && cand_loaded[which] && !cand_loud[which] && found) begin
          look_valid[b] = 1'b1;
          look_which[b] = which;
          look_entry[b] = entry;
          look_address[b] = cand_entry[which][entry][9:2];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      look1_valid <= '0;
      look2_valid <= '0;
      asked_valid <= 1'b0;
    end else begin
      look1_valid <= look_valid & look_grant;
      look2_valid <= look1_valid;
      asked_valid <= ask_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      look1_which[b] <= look_which[b];
      look1_generation[b] <= cand_generation[look_which[b]];
      look1_entry[b] <= look_entry[b];
      look2_which[b] <= look1_which[b];
      look2_generation[b] <= look1_generation[b];
      look2_entry[b] <= look1_entry[b];
    end
    asked_which <= ask_which;
    // a candidate pushed this cycle takes the new generation
    if (cand_push && ask_which == cand_tail) begin
      asked_generation <= !cand_generation[ask_which];
    end else begin
      asked_generation <= cand_generation[ask_which];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      cand_valid <= '0;
      cand_head <= '0;
      cand_tail <= '0;
      cand_count <= '0;
      cand_generation <= '0;
    end else begin
      if (head_leave) begin
        cand_head <= cand_head + 2'd1;
      end
      if (cand_push) begin
        cand_tail <= cand_tail + 2'd1;
        cand_generation[cand_tail] <= !cand_generation[cand_tail];
      end
      cand_count <= cand_count + {2'b0, cand_push} - {2'b0, head_leave};
      for (int i = 0; i < CANDIDATES; i++) begin
        if (cand_push && cand_tail == 2'(i)) begin
          cand_valid[i] <= 1'b1;
        end else if (head_leave && cand_head == 2'(i)) begin
          cand_valid[i] <= 1'b0;
        end
      end
    end
  end

  // slot cells and values, the word read ahead, and the candidate cells and their neighbor words
  // share one gate
  logic [CANDIDATES-1:0] cand_load;

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_load[i] = asked_valid && asked_which == 2'(i) && asked_generation == cand_generation[i];
    end
  end

  cfe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (slot_load != '0 || read2_valid != '0 || ahead_pending || cand_push || asked_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (cand_push) begin
      cand_cell[cand_tail] <= data_cell;
      cand_word[cand_tail] <= data_word[18:0];
    end
    for (int i = 0; i < CANDIDATES; i++) begin
      if (cand_load[i]) begin
        for (int k = 0; k < 6; k++) begin
          cand_entry[i][k] <= neighbor_word[10*k +: 10];
        end
        cand_mask[i] <= entry_mask(neighbor_word[62:60]);
      end
    end
  end

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_cand
    logic [7:0] self_entry;

    always_comb begin
      self_entry = '0;
      for (int k = 0; k < 6; k++) begin
        self_entry[k] = cand_entry[i][k] == cand_cell[i];
      end
    end

    always_ff @(posedge clk) begin
      logic [5:0] unread_next;
      logic [5:0] reading_next;
      logic       loud_next;
      unread_next = cand_unread[i];
      reading_next = cand_reading[i];
      loud_next = cand_loud[i];
      for (int b = 0; b < 4; b++) begin
        if (look_valid[b] && look_grant[b] && look_which[b] == 2'(i)) begin
          unread_next[look_entry[b]] = 1'b0;
          reading_next[look_entry[b]] = 1'b1;
        end
        // a free cell of any class, or an owned growth cell, would make this opening claim or merge
        // but an entry that names the candidate itself does neither
        if (look2_valid[b] && look2_which[b] == 2'(i) && look2_generation[b] == cand_generation[i]) begin
          reading_next[look2_entry[b]] = 1'b0;
          if ((bank_word[b][17] || (bank_word[b][16] && !bank_word[b][19])) && !self_entry[look2_entry[b]]) begin
            loud_next = 1'b1;
          end
        end
      end
      if (cand_load[i]) begin
        unread_next = entry_mask(neighbor_word[62:60]);
      end
      if (cand_push && cand_tail == 2'(i)) begin
        cand_owned[i] <= data_owned;
        cand_asked[i] <= ask_valid && ask_which == 2'(i);
        cand_loaded[i] <= 1'b0;
        cand_loud[i] <= 1'b0;
        cand_reading[i] <= '0;
        cand_unread[i] <= '0;
      end else begin
        if (cand_snoop[i]) begin
          cand_owned[i] <= 1'b1;
        end
        if (ask_valid && ask_which == 2'(i)) begin
          cand_asked[i] <= 1'b1;
        end
        if (cand_load[i]) begin
          cand_loaded[i] <= 1'b1;
        end
        cand_unread[i] <= unread_next;
        cand_reading[i] <= reading_next;
        cand_loud[i] <= loud_next;
      end
    end
  end

  // openings

  assign open_fire = head_open || hold_open;
  assign open_write = head_open;
  assign open_cell = cand_cell[cand_head];
  assign open_word = cand_word[cand_head];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      labels_used <= '0;
      label_overflow <= 1'b0;
    end else begin
      if (open_fire) begin
        labels_used <= labels_used + 8'd1;
      end
      if (head_full || hold_full) begin
        label_overflow <= 1'b1;
      end
    end
  end

  // outputs to the accumulator, the merge unit and the boundary stream

  assign accum_valid = open_fire || (retire_act && retire_claim);
  assign accum_init = open_fire;
  assign accum_label = open_fire ? labels_used[6:0] : retire_label;
  assign accum_cell = head_open ? open_cell : (hold_open ? hold_cell : retire_cell);
  assign accum_energy = head_open ? open_word[15:0] : (hold_open ? hold_word[15:0] : retire_value);

  assign merge_valid = retire_act && !retire_claim;
  assign merge_first = retire_label;
  assign merge_second = retire_value[6:0];

  assign open_valid = open_fire;
  assign open_label = labels_used[6:0];
  assign open_provisional = phase != PHASE_SEEDS;

  assign result_valid = hold_valid && (hold_owned || hold_open);
  assign result_cell = hold_cell;
  assign result_class = hold_class;
  assign result_label = hold_owned ? hold_label : labels_used[6:0];

  // checks of the scoreboard

  // cycles since the pop, and whether the pop had the banks to itself
  logic [2:0]       slot_age [SLOTS];
  logic [SLOTS-1:0] slot_solo;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (pop_fire && alloc_slot == 2'(s)) begin
        slot_age[s] <= 3'd1;
        slot_solo[s] <= slot_busy == '0;
      end else if (slot_age[s] != 3'd7) begin
        slot_age[s] <= slot_age[s] + 3'd1;
      end
    end
  end

  function automatic logic two_per_bank(input logic [1:0] s);
    logic [2:0] per_bank [4];
    for (int b = 0; b < 4; b++) begin
      per_bank[b] = '0;
    end
    for (int k = 0; k < 6; k++) begin
      if (slot_valid[s][k]) begin
        per_bank[bank_of(slot_cell[s][k])] = per_bank[bank_of(slot_cell[s][k])] + 3'd1;
      end
    end
    return per_bank[0] <= 3'd2 && per_bank[1] <= 3'd2 && per_bank[2] <= 3'd2 && per_bank[3] <= 3'd2;
  endfunction

`ifndef SYNTHESIS
  // checks start at the first reset, because the slice's reset comes from band registers that power up at any value
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // an uncontended pop has decided every entry, and so written its last claim, by the seventh cycle
  for (genvar s = 0; s < SLOTS; s++) begin : g_check_latency
    always_ff @(posedge clk) begin
      if (checking && rst_n && slot_busy[s] && slot_loaded[s] && slot_solo[s] && slot_age[s] == 3'd7 && two_per_bank(2'(s))) begin
        assert ((slot_decided[s] & slot_valid[s]) == slot_valid[s]);
      end
    end
  end

  // a decision never sees a word older than the claims of earlier pops
  function automatic logic [1:0] age_of(input logic [1:0] s);
    return s - retire_slot;
  endfunction

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (read2_valid[b]) begin
          for (int s = 0; s < SLOTS; s++) begin
            for (int k = 0; k < 6; k++) begin
              if (slot_busy[s] && slot_valid[s][k] && slot_cell[s][k][9:2] == read2_address[b] && bank_of(slot_cell[s][k]) == 2'(b)
                  && (age_of(2'(s)) < age_of(read2_slot[b]) || (2'(s) == read2_slot[b] && k < int'(read2_entry[b])))) begin
                assert (slot_decided[s][k]);
                if (slot_decided[s][k] && slot_claim[s][k]) begin
                  assert (decide_owned[b] && decide_seen[b] == slot_label[s]);
                end
              end
            end
          end
        end
      end
    end
  end

  // a pushed cell joins the cluster that grows
  always_ff @(posedge clk) begin
    if (checking && rst_n && retire_push_ok) begin
      assert (retire_label == growth_label);
    end
  end

  // slots are taken in ring order
  always_ff @(posedge clk) begin
    if (checking && rst_n && pop_fire) begin
      assert (!slot_busy[alloc_slot]);
    end
  end

  // an opening write and a claim never meet on a bank
  always_ff @(posedge clk) begin
    if (checking && rst_n && open_write) begin
      assert (walk_grant);
      assert (claim_write == '0);
    end
  end
`endif

endmodule
