module cfe_link_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic [63:0] ing_data,
  input  logic        ing_valid,
  input  logic        ing_last,
  input  logic [3:0]  ing_event,
  output logic        ing_ready,

  input  logic        slices_ready,
  input  logic        start_ok_first,
  input  logic        start_ok_other,
  output logic        first,

  output logic [64:0] band_data,
  output logic        band_valid,
  input  logic        band_ready,

  output logic        info_push,
  output logic [3:0]  info_tag,
  output logic        info_short,
  output logic        info_long,
  input  logic        info_pop,

  output logic        quiet
);

  typedef enum logic [1:0] {
    FILL,
    PAD,
    DROP
  } mode_t;

  logic        ready_q;
  logic        ready_port_q;
  logic        at_boundary;
  logic        port_in_ready;
  logic [68:0] port_word;
  logic        port_valid;
  logic        port_pop;
  logic        take;
  logic        at_boundary_next;
  logic        allow_next;
  logic        spare_next;

  mode_t       mode;
  logic [7:0]  count;
  logic [3:0]  tag_q;
  logic [2:0]  credits;
  logic        pop_q;
  logic        closing;
  logic        send;
  logic        close;
  logic        close_long;

  // port registers
  cfe_skid_buffer #(
    .WIDTH (69)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({ing_event, ing_last, ing_data}),
    .in_valid  (ing_valid && ready_q),
    .in_ready  (port_in_ready),
    .out_data  (port_word),
    .out_valid (port_valid),
    .out_ready (port_pop)
  );

  // the port has a flop of its own: its budget leaves no room for logic or load
  assign ing_ready = ready_port_q;
  assign take = ing_valid && ready_q;
  assign first = take && at_boundary;
  assign at_boundary_next = take ? ing_last : at_boundary;
  assign spare_next = port_valid && !port_pop && (!port_in_ready || take);

  // a link at an event boundary takes a word only when it may start an event;
  // the own start of this cycle is already counted in start_ok_first
  assign allow_next = slices_ready && (!at_boundary_next || (first ? start_ok_first : start_ok_other));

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
    end else begin
      ready_q <= allow_next && !spare_next;
      ready_port_q <= allow_next && !spare_next;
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

  assert property (@(posedge clk) disable iff (!rst_n) credits <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) band_valid && !band_ready |=> band_valid);

  assign quiet = at_boundary && !port_valid && mode == FILL && count == 8'd0 && !info_push;

endmodule
