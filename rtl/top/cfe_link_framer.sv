module cfe_link_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  input  logic [63:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_last,
  input  logic [3:0]  ing_event,
  output logic        ing_ready,

  input  logic        slices_ready,
  input  logic [2:0]  start_ok,
  output logic        first,

  output logic [64:0] band_data,
  output logic        band_valid,
  input  logic        band_ready,

  output logic        info_push,
  output logic [3:0]  info_tag,
  output logic        info_short,
  output logic        info_long,
  input  logic        info_pop,

  output logic        quiet,
  output logic        granting
);

  typedef enum logic [1:0] {
    FILL,
    PAD,
    DROP
  } mode_t;

  logic        ready_q;
  logic        ready_port_q;
  logic        shown_q;
  logic [63:0] port_data_q;
  logic        port_last_q;
  logic [3:0]  port_event_q;
  logic        port_valid_q;
  logic        at_boundary;
  logic [68:0] port_word;
  logic        port_valid;
  logic        port_pop;
  logic        take;
  logic        at_boundary_next;
  logic        start_possible;
  logic [1:0]  own_starts;
  logic        allow_next;
  logic        room_next;

  logic [68:0] queue_data [3];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;

  mode_t       mode;
  logic [7:0]  count;
  logic [3:0]  tag_q;
  logic [2:0]  credits;
  logic        pop_q;
  logic        closing;
  logic        send;
  logic        close;
  logic        close_long;

  // port registers load every cycle with no logic in front; a word counts as taken one
  // cycle later, from the ready that it saw
  always_ff @(posedge clk) begin
    port_data_q <= ing_data;
    port_last_q <= ing_last;
    port_event_q <= ing_event;
    port_valid_q <= ing_valid;
  end

  assign ing_ready = ready_port_q;
  assign take = port_valid_q && shown_q;
  assign first = take && at_boundary;
  assign at_boundary_next = take ? port_last_q : at_boundary;

  // three-entry queue behind the port registers
  assign port_valid = queue_count != 2'd0;
  assign port_word = queue_data[queue_head];
  assign queue_count_next = queue_count + {1'b0, take} - {1'b0, port_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (take) begin
        queue_tail <= queue_tail == 2'd2 ? 2'd0 : queue_tail + 2'd1;
      end
      if (port_pop) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count_next;
    end
  end

  // entries hold the complement, since the port registers give only their inverted outputs
  for (genvar i = 0; i < 3; i++) begin : entry
    logic        entry_clk;
    logic [68:0] data_n;

    cfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && queue_tail == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_n <= ~{port_event_q, port_last_q, port_data_q};
    end

    assign queue_data[i] = ~data_n;
  end

  // ready is decided two cycles ahead of the word's entry into the queue: the word on the
  // port in this cycle may still arrive, may be the last of its event, and may start one
  assign start_possible = ready_q || at_boundary_next;
  assign own_starts = {1'b0, first} + {1'b0, ready_q && at_boundary_next};
  assign allow_next = slices_ready && (!start_possible || start_ok[own_starts]);
  assign room_next = {1'b0, queue_count_next} + {2'd0, ready_q} <= 3'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_boundary <= 1'b1;
    end else begin
      at_boundary <= at_boundary_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ready_q <= 1'b0;
      ready_port_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      ready_q <= allow_next && room_next;
      ready_port_q <= allow_next && room_next;
      shown_q <= ready_q;
    end
  end

  // framing to 256 words
  assign closing = (count == 8'd255);

  always_comb begin
    band_valid = 1'b0;
    band_data = {closing, 64'd0};
    port_pop = 1'b0;
    case (mode)
      FILL: begin
        band_valid = port_valid && (!closing || credits != 3'd0);
        band_data = {closing, port_word[63:0]};
        port_pop = band_valid && band_ready;
      end
      PAD: begin
        band_valid = !closing || credits != 3'd0;
      end
      default: begin
        port_pop = port_valid;
      end
    endcase
  end

  assign send = band_valid && band_ready;
  assign close = send && closing;
  assign close_long = (mode == FILL) && !port_word[64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= FILL;
      count <= 8'd0;
    end else begin
      case (mode)
        FILL: begin
          if (send) begin
            count <= count + 8'd1;
            if (closing) begin
              mode <= port_word[64] ? FILL : DROP;
            end else if (port_word[64]) begin
              mode <= PAD;
            end
          end
        end
        PAD: begin
          if (send) begin
            count <= count + 8'd1;
            if (closing) begin
              mode <= FILL;
            end
          end
        end
        default: begin
          if (port_valid && port_word[64]) begin
            mode <= FILL;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (mode == FILL && send && count == 8'd0) begin
      tag_q <= port_word[68:65];
    end
  end

  // event close to the merge, with one credit for each entry of its queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_push <= 1'b0;
      info_short <= 1'b0;
      info_long <= 1'b0;
      info_tag <= 4'd0;
      credits <= 3'd4;
      pop_q <= 1'b0;
    end else begin
      info_push <= close;
      if (close) begin
        info_tag <= tag_q;
        info_short <= (mode == PAD);
        info_long <= close_long;
      end
      pop_q <= info_pop;
      credits <= credits - {2'd0, close} + {2'd0, pop_q};
    end
  end

  // checked from a legal count on, since a random start state may hold any count until the reset arrives
  assert property (@(posedge clk) disable iff (!rst_n) credits <= 3'd4 |=> credits <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) band_valid && !band_ready |=> band_valid);

  assign granting = ready_q || shown_q;
  assign quiet = at_boundary && !take && !port_valid && mode == FILL && count == 8'd0 && !info_push;

endmodule
