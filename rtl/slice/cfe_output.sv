module cfe_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        result_valid,
  input  logic [9:0]  result_cell,
  input  logic [1:0]  result_class,
  input  logic [6:0]  result_label,
  output logic [3:0]  result_room,
  input  logic        banks_released,
  input  logic [4:0]  flags,
  input  logic [7:0]  labels_used,
  output logic [6:0]  lookup_first,
  input  logic [6:0]  root_first,
  output logic [6:0]  provisional_first_index,
  input  logic        provisional_first,
  output logic [6:0]  lookup_second,
  input  logic [6:0]  root_second,
  output logic [6:0]  provisional_second_index,
  input  logic        provisional_second,
  output logic        word_valid,
  output logic        word_fold,
  output logic [6:0]  word_label,
  output logic [63:0] word_data,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic [6:0]  read_label,
  input  logic        read_tag,
  output logic [31:0] bnd_data,
  output logic        bnd_valid,
  output logic        bnd_last,
  input  logic        bnd_ready,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  output logic        rec_last,
  input  logic        rec_ready,
  output logic        records_done,
  output logic        busy
);

  localparam logic [1:0] REC_IDLE = 2'd0;
  localparam logic [1:0] REC_FOLD = 2'd1;
  localparam logic [1:0] REC_RECORDS = 2'd2;
  localparam logic [1:0] REC_STATUS = 2'd3;

  // boundary labels, with the root of the label and whether that root is provisional

  logic        label_valid;
  logic [9:0]  label_cell;
  logic [1:0]  label_class;
  logic [6:0]  label_label;
  logic        root_valid;
  logic [9:0]  root_cell;
  logic [1:0]  root_class;
  logic [6:0]  root_label;
  logic        boundary_clk;

  logic [20:0] queue [8];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [20:0] queue_in;
  logic        released;
  logic        status_push;
  logic [7:0]  boundary_count;
  logic        boundary_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_valid <= 1'b0;
      root_valid <= 1'b0;
    end else begin
      label_valid <= result_valid;
      root_valid <= label_valid;
    end
  end

  // one gate for the boundary path
  // the label and root registers load whenever it opens, because each is read only in the cycle after
  // its valid input
  cfe_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (result_valid || label_valid || queue_push || queue_pop),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    label_cell <= result_cell;
    label_class <= result_class;
    label_label <= result_label;
  end

  assign lookup_first = label_label;

  always_ff @(posedge boundary_clk) begin
    root_cell <= label_cell;
    root_class <= label_class;
    root_label <= root_first;
  end

  assign provisional_first_index = root_label;

  assign status_push = released && !label_valid && !root_valid && queue_count != 4'd8;
  assign queue_push = root_valid || status_push;
  assign queue_in = status_push ? {1'b1, 7'b0, flags, boundary_count} : {1'b0, provisional_first, root_label, root_class, root_cell};
  assign queue_pop = queue_count != '0 && (!bnd_valid || bnd_ready);

  always_ff @(posedge boundary_clk) begin
    if (queue_push) begin
      queue[queue_tail] <= queue_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      released <= 1'b0;
      boundary_count <= '0;
      boundary_sent <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_count <= queue_count + {3'b0, queue_push} - {3'b0, queue_pop};
      if (banks_released) begin
        released <= 1'b1;
      end else if (status_push) begin
        released <= 1'b0;
      end
      if (status_push) begin
        boundary_count <= '0;
      end else if (root_valid) begin
        boundary_count <= boundary_count + 8'd1;
      end
      if (bnd_valid && bnd_ready && bnd_last) begin
        boundary_sent <= 1'b1;
      end else if (records_done) begin
        boundary_sent <= 1'b0;
      end
    end
  end

  // every port is driven by a register
  // last is reset with valid, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bnd_valid <= 1'b0;
      bnd_last <= 1'b0;
    end else if (queue_pop) begin
      bnd_valid <= 1'b1;
      bnd_last <= queue[queue_head][20];
    end else if (bnd_ready) begin
      bnd_valid <= 1'b0;
    end
  end

  always_ff @(posedge boundary_clk) begin
    if (queue_pop) begin
      bnd_data <= {12'b0, queue[queue_head][19:0]};
    end
  end

  // room left for walker results beyond those already in this pipeline
  assign result_room = 4'd8 - queue_count - {3'b0, label_valid} - {3'b0, root_valid};

  // folding and records

  logic [1:0]  record_phase;
  logic [7:0]  scan_label;
  logic        scan_valid;
  logic [6:0]  scan_self;
  logic [6:0]  scan_root;
  logic        scan_provisional;
  logic        scan_take;
  logic        scan_load;
  logic        scan_root_self;

  // roots of the fold reads in flight
  logic [6:0]  fold_root [8];
  logic [2:0]  fold_head;
  logic [2:0]  fold_tail;
  logic [3:0]  fold_count;
  logic        fold_read;
  logic        fold_add;

  // records in flight between the read and the port
  logic        record_read;
  logic [2:0]  record_owed;
  logic        record_in;
  logic        record_room;
  logic        record_ready;
  logic [63:0] record_word;
  logic        record_take;
  logic        record_leave;
  logic        output_status;
  logic        output_clk;
  logic [7:0]  record_count;
  logic        records_over;
  logic        rec_full;

  assign lookup_second = scan_label[6:0];
  assign provisional_second_index = scan_label[6:0];
  assign scan_root_self = scan_root == scan_self;

  // a label that is not its own root is read and added into its root
  assign fold_add = record_phase == REC_FOLD && read_valid;
  assign fold_read = record_phase == REC_FOLD && scan_valid && !scan_root_self && !fold_add;
  // records wait in the five divider stages until the boundary stream has ended
  assign record_read = record_phase == REC_RECORDS && scan_valid && scan_root_self && record_owed != 3'd5;

  always_comb begin
    if (record_phase == REC_FOLD) begin
      scan_take = scan_valid && (scan_root_self || fold_read);
    end else begin
      scan_take = scan_valid && (!scan_root_self || record_read);
    end
  end

  assign scan_load = (record_phase == REC_FOLD || record_phase == REC_RECORDS) && (!scan_valid || scan_take)
                     && scan_label != labels_used;

  // the provisional flag of a record rides in the lowest bit of its read request
  assign word_valid = fold_add || fold_read || record_read;
  assign word_fold = fold_add;
  assign word_label = fold_add ? fold_root[fold_head] : scan_self;
  assign word_data = fold_add ? read_data : {63'b0, scan_provisional};

  assign records_over = record_phase == REC_RECORDS && scan_label == labels_used && !scan_valid && record_owed == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_phase <= REC_IDLE;
      scan_label <= '0;
      scan_valid <= 1'b0;
      fold_head <= '0;
      fold_tail <= '0;
      fold_count <= '0;
      record_owed <= '0;
    end else begin
      if (scan_load) begin
        scan_label <= scan_label + 8'd1;
        scan_valid <= 1'b1;
      end else if (scan_take) begin
        scan_valid <= 1'b0;
      end
      if (fold_read) begin
        fold_tail <= fold_tail + 3'd1;
      end
      if (fold_add) begin
        fold_head <= fold_head + 3'd1;
      end
      fold_count <= fold_count + {3'b0, fold_read} - {3'b0, fold_add};
      record_owed <= record_owed + {2'b0, record_read} - {2'b0, record_leave};
      case (record_phase)
        REC_IDLE: begin
          if (banks_released) begin
            record_phase <= REC_FOLD;
            scan_label <= '0;
          end
        end
        REC_FOLD: begin
          if (scan_label == labels_used && !scan_valid && fold_count == '0) begin
            record_phase <= REC_RECORDS;
            scan_label <= '0;
          end
        end
        REC_RECORDS: begin
          if (records_over) begin
            record_phase <= REC_STATUS;
          end
        end
        default: begin
          if (rec_valid && rec_ready && rec_last) begin
            record_phase <= REC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_load) begin
      scan_self <= scan_label[6:0];
      scan_root <= root_second;
      scan_provisional <= provisional_second;
    end
    if (fold_read) begin
      fold_root[fold_tail] <= scan_root;
    end
  end

  // dividers for the column and the row
  assign record_in = record_phase == REC_RECORDS && read_valid;
  assign record_take = record_ready && boundary_sent && (!rec_valid || rec_ready);

  cfe_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (record_in),
    .in_word        (read_data),
    .in_label       (read_label),
    .in_provisional (read_tag),
    .in_room        (record_room),
    .out_valid      (record_ready),
    .out_record     (record_word),
    .out_take       (record_take)
  );

  // record register, then the status word
  assign output_status = record_phase == REC_STATUS && boundary_sent && !(rec_valid && rec_last) && (!rec_valid || rec_ready);
  assign record_leave = rec_valid && rec_ready && !rec_last;

  cfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (record_take || output_status),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_status) begin
      rec_data <= {43'b0, flags, labels_used, record_count};
    end else begin
      rec_data <= record_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_full <= 1'b0;
      rec_last <= 1'b0;
      record_count <= '0;
    end else begin
      if (record_take || output_status) begin
        rec_full <= 1'b1;
        rec_last <= output_status;
      end else if (rec_ready) begin
        rec_full <= 1'b0;
        rec_last <= 1'b0;
      end
      if (output_status) begin
        record_count <= '0;
      end else if (record_take) begin
        record_count <= record_count + 8'd1;
      end
    end
  end

  assign rec_valid = rec_full;
  assign records_done = rec_valid && rec_ready && rec_last;
  assign busy = record_phase != REC_IDLE || released || queue_count != '0 || bnd_valid || label_valid || root_valid;

`ifndef SYNTHESIS
  // checks start at the first reset, because the slice's reset comes from band registers that power up at any value
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && record_in) begin
      assert (record_room);
    end
  end
`endif

endmodule
