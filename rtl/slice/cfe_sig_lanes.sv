module cfe_sig_lanes #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  take,
  input  logic                  clear,
  input  logic [63:0]           cin_data,
  input  logic                  cin_valid,
  input  logic                  cin_last,
  output logic                  cin_ready,
  output logic                  started,
  output logic                  finished,
  output logic                  edge_overflow,
  output logic                  framing,
  output logic                  noise_read,
  output logic [7:0]            noise_address,
  input  logic [63:0]           noise_word,
  output logic [3:0]            bank_write,
  output logic [3:0][7:0]       bank_address,
  output logic [3:0][31:0]      bank_data,
  output logic [LANES-1:0]      seed_push,
  output logic [LANES-1:0][9:0] seed_cell,
  input  logic [6:0]            edge_index,
  output logic [9:0]            edge_cell,
  output logic [7:0]            edge_count
);

  localparam int REST = 4 - LANES;

  // two words wait behind the registered ready
  logic [64:0] inbox [2];
  logic        inbox_head;
  logic        inbox_tail;
  logic [1:0]  inbox_count;
  logic        inbox_push;
  logic [63:0] inbox_data;
  logic        inbox_last;

  // input word, its noise word one cycle later
  logic        accept;
  logic [8:0]  words_taken;
  logic        word_valid;
  logic [63:0] word_energy;
  logic        pair_valid;
  logic [63:0] pair_energy;
  logic [63:0] pair_noise;
  logic        pair_last;
  logic        word_last;

  // cells left over from the previous word
  logic [2:0]  carry_count;
  logic [31:0] carry_cell [3];
  logic        pair_take;
  logic        flush;
  logic        tail;
  logic [2:0]  carry_after;
  logic        pair_next;

  // cells offered to the lanes this cycle
  logic [LANES-1:0]       offer_valid;
  logic [31:0]            offer_cell [LANES];
  logic [9:0]             next_cell;

  // lanes: partial products, then class
  logic [LANES-1:0]       lane_valid;
  logic [15:0]            lane_energy [LANES];
  logic [14:0]            lane_recip [LANES];
  logic                   lane_edge [LANES];
  logic [9:0]             lane_cell [LANES];
  logic [LANES-1:0]       product_valid;
  logic [20:0]            product_part [LANES][3];
  logic [15:0]            product_energy [LANES];
  logic                   product_edge [LANES];
  logic [9:0]             product_cell [LANES];
  logic [LANES-1:0]       class_valid;
  logic [1:0]             class_code [LANES];
  logic [15:0]            class_energy [LANES];
  logic                   class_edge [LANES];
  logic [9:0]             class_cell [LANES];
  logic                   lanes_clk;

  logic [LANES-1:0]       edge_push;
  logic [LANES-1:0][9:0]  edge_push_cell;

  // taking words

  // the pair register must be free when the noise word comes back, one cycle after the read
  always_comb begin
    logic pair_busy_next;
    logic [2:0] carry_next;
    pair_busy_next = word_valid || (pair_valid && !pair_take);
    carry_next = carry_after;
    accept = take && words_taken != 9'd256 && (!pair_busy_next || carry_next < 3'(LANES));
  end

  assign inbox_push = cin_valid && cin_ready;
  assign inbox_data = inbox[inbox_head][63:0];
  assign inbox_last = inbox[inbox_head][64];
  assign noise_read = accept && inbox_count != '0;
  assign noise_address = words_taken[7:0];
  assign started = words_taken != '0 || inbox_count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inbox_head <= 1'b0;
      inbox_tail <= 1'b0;
      inbox_count <= '0;
      cin_ready <= 1'b0;
    end else begin
      logic [1:0] count_next;
      count_next = inbox_count + {1'b0, inbox_push} - {1'b0, noise_read};
      if (inbox_push) begin
        inbox_tail <= !inbox_tail;
      end
      if (noise_read) begin
        inbox_head <= !inbox_head;
      end
      inbox_count <= count_next;
      cin_ready <= count_next != 2'd2;
    end
  end

  // one gate for the inbox, the word registers and the lanes
  // the word, product and class registers load whenever the gate opens, because each one is read
  // only in the cycle after its valid input
  cfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (inbox_push || noise_read || word_valid || lane_valid != '0 || product_valid != '0),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    if (inbox_push) begin
      inbox[inbox_tail] <= {cin_last, cin_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      words_taken <= '0;
      framing <= 1'b0;
    end else if (noise_read) begin
      words_taken <= words_taken + 9'd1;
      if (inbox_last != (words_taken == 9'd255)) begin
        framing <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      word_valid <= noise_read;
      if (word_valid) begin
        pair_valid <= 1'b1;
      end else if (pair_take) begin
        pair_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lanes_clk) begin
    word_energy <= inbox_data;
    word_last <= words_taken == 9'd255;
    if (word_valid) begin
      pair_energy <= word_energy;
      pair_noise <= noise_word;
      pair_last <= word_last;
    end
  end

  // cutting words into groups of LANES cells

  assign pair_take = pair_valid && carry_count < 3'(LANES);
  assign flush = !pair_valid && tail && carry_count != '0 && carry_count < 3'(LANES);

  always_comb begin
    if (carry_count >= 3'(LANES)) begin
      carry_after = carry_count - 3'(LANES);
    end else if (pair_valid) begin
      carry_after = carry_count + 3'(REST);
    end else if (flush) begin
      carry_after = '0;
    end else begin
      carry_after = carry_count;
    end
  end

  function automatic logic [31:0] pair_cell(input int m);
    return {pair_noise[16*m +: 16], pair_energy[16*m +: 16]};
  endfunction

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      offer_valid[j] = 1'b0;
      offer_cell[j] = '0;
      for (int c = 0; c < 4; c++) begin
        if (int'(carry_count) == c) begin
          if (c >= LANES) begin
            offer_valid[j] = 1'b1;
            offer_cell[j] = carry_cell[j % 3];
          end else if (j < c) begin
            offer_valid[j] = pair_valid || flush;
            offer_cell[j] = carry_cell[j % 3];
          end else begin
            offer_valid[j] = pair_valid;
            offer_cell[j] = pair_cell(j - c);
          end
        end
      end
    end
  end

  assign pair_next = pair_take && pair_last;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      carry_count <= '0;
      tail <= 1'b0;
      next_cell <= '0;
    end else begin
      carry_count <= carry_after;
      if (pair_next) begin
        tail <= 1'b1;
      end
      if (offer_valid != '0) begin
        next_cell <= next_cell + 10'($countones(offer_valid));
      end
    end
  end

  if (LANES < 4) begin : g_carry
    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        if (int'(carry_count) == c && c < LANES && pair_valid) begin
          for (int m = 0; m < 3; m++) begin
            if (m < c + REST) begin
              carry_cell[m] <= pair_cell(m + LANES - c);
            end
          end
        end
      end
    end
  end else begin : g_no_carry
    always_comb begin
      for (int m = 0; m < 3; m++) begin
        carry_cell[m] = '0;
      end
    end
  end

  // lanes

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_valid[j] = offer_valid[j];
      lane_energy[j] = offer_cell[j][15:0];
      lane_recip[j] = offer_cell[j][30:16];
      lane_edge[j] = offer_cell[j][31];
      lane_cell[j] = next_cell + 10'(j);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      product_valid <= '0;
      class_valid <= '0;
    end else begin
      product_valid <= lane_valid;
      class_valid <= product_valid;
    end
  end

  // |E| * recip in three parts of recip; a negative energy is inverted and the part added back
  always_ff @(posedge lanes_clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic        negative;
      logic [15:0] inverted;
      negative = lane_energy[j][15];
      inverted = lane_energy[j] ^ {16{negative}};
      for (int m = 0; m < 3; m++) begin
        product_part[j][m] <= inverted * lane_recip[j][5*m +: 5] + (negative ? {16'b0, lane_recip[j][5*m +: 5]} : 21'b0);
      end
      product_energy[j] <= lane_energy[j];
      product_edge[j] <= lane_edge[j];
      product_cell[j] <= lane_cell[j];
    end
  end

  always_ff @(posedge lanes_clk) begin
    for (int j = 0; j < LANES; j++) begin
      logic [30:0] product;
      product = {10'b0, product_part[j][0]} + {5'b0, product_part[j][1], 5'b0} + {product_part[j][2], 10'b0};
      // this is the late change of the specification (a seed also needs positive energy)
      if (product > 31'd16384 && !product_energy[j][15]) begin
        class_code[j] <= 2'd3;
      end else if (product > 31'd8192) begin
        class_code[j] <= 2'd2;
      end else if (product != '0) begin
        class_code[j] <= 2'd1;
      end else begin
        class_code[j] <= 2'd0;
      end
      class_energy[j] <= product_energy[j];
      class_edge[j] <= product_edge[j];
      class_cell[j] <= product_cell[j];
    end
  end

  // label words, seeds and edge cells

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = 1'b0;
      bank_address[b] = class_cell[0][9:2];
      bank_data[b] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (class_valid[j] && 2'(class_cell[j][6:5] + class_cell[j][1:0]) == 2'(b)) begin
          bank_write[b] = 1'b1;
          bank_address[b] = class_cell[j][9:2];
          bank_data[b] = {13'b0, class_edge[j], class_code[j], class_energy[j]};
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      seed_push[j] = class_valid[j] && class_code[j] == 2'd3;
      seed_cell[j] = class_cell[j];
      edge_push[j] = class_valid[j] && class_edge[j] && class_code[j] != 2'd0;
      edge_push_cell[j] = class_cell[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      finished <= 1'b0;
    end else if (class_valid[LANES-1] && class_cell[LANES-1] == 10'd1023) begin
      finished <= 1'b1;
    end else if (class_valid[0] && class_cell[0] == 10'd1023) begin
      finished <= 1'b1;
    end
  end

  cfe_append_list #(
    .LANES      (LANES),
    .DEPTH_LOG2 (7)
  ) u_edge_list (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clear      (clear),
    .push       (edge_push),
    .push_cell  (edge_push_cell),
    .read_index (edge_index),
    .read_cell  (edge_cell),
    .count      (edge_count),
    .overflow   (edge_overflow)
  );

endmodule
