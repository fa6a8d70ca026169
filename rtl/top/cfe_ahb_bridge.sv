module cfe_ahb_bridge #(
  parameter logic [3:0] LANES = 4'd2
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_idle,
  input  logic        tables_open,
  input  logic        core_reset,
  output logic        run,

  output logic [10:0] tbl_addr,
  output logic [63:0] tbl_data,
  output logic [7:0]  tbl_valid,
  input  logic [7:0]  tbl_ready
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_LOAD,
    BUS_REQUEST,
    BUS_WAIT,
    BUS_DONE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WRITE,
    CORE_ACK
  } core_t;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_CTRL = 3'd1;
  localparam logic [2:0] REG_STATUS = 3'd2;
  localparam logic [2:0] REG_TBL_ADDR = 3'd3;
  localparam logic [2:0] REG_TBL_LO = 3'd4;
  localparam logic [2:0] REG_TBL_HI = 3'd5;

  // hclk side

  bus_t        bus_state;
  bus_t        bus_next;
  logic        ready_q;
  logic        error_q;
  logic        request;
  logic        phase_valid;
  logic        phase_write;
  logic [2:0]  phase_register;
  logic [14:0] table_address;
  logic [31:0] table_low;
  logic [31:0] table_high;
  logic        waited_table;
  logic        hold_table;
  logic        hold_run;
  logic [14:0] hold_address;
  logic [63:0] hold_data;
  logic        hold_load;
  logic        ack_sync;
  logic        result_ok;
  logic        run_sync;
  logic        idle_sync;
  logic        reset_sync;
  logic        core_ack;
  logic        access;
  logic        access_ok;
  logic        waited;
  logic        bus_free;
  logic        answered;
  logic        answer_ok;
  logic        bus_free_next;

  // control crossings into hclk; the result bit is held while ack is high
  cfe_sync #(
    .WIDTH (4)
  ) u_bus_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in ({core_ack, run, core_idle, core_reset}),
    .sync_out ({ack_sync, run_sync, idle_sync, reset_sync})
  );

  // the answer of the clk side is taken into a state register first, and the transfer
  // ends one cycle later; HREADYOUT and HRESP are flops of their own, because the result
  // bit is a clk register and may only be sampled under the synchronized acknowledge
  assign answered = bus_state == BUS_WAIT && (ack_sync || reset_sync);
  assign answer_ok = answered && !reset_sync && result_ok;
  assign bus_free = ready_q;
  assign access = bus_free && ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign access_ok = ahb_hsize == 3'd2 && ahb_haddr[1:0] == 2'b00 && ahb_haddr < 12'h018;
  assign waited = ahb_hwrite && (ahb_haddr[4:2] == REG_CTRL || ahb_haddr[4:2] == REG_TBL_HI);

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = error_q;

  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      // the request rises with the held data; while the previous handshake is still
      // returning to zero the transfer waits for it
      BUS_LOAD, BUS_REQUEST: begin
        if (reset_sync) begin
          bus_next = BUS_ERROR_FIRST;
        end else if (!ack_sync) begin
          bus_next = BUS_WAIT;
        end else begin
          bus_next = BUS_REQUEST;
        end
      end
      // a core reset ends the transfer with ERROR, whatever the core did
      BUS_WAIT: begin
        if (answered) begin
          bus_next = answer_ok ? BUS_DONE : BUS_ERROR_FIRST;
        end
      end
      BUS_ERROR_FIRST: begin
        bus_next = BUS_ERROR_SECOND;
      end
      default: begin
        bus_next = BUS_IDLE;
        if (access) begin
          if (!access_ok) begin
            bus_next = BUS_ERROR_FIRST;
          end else if (waited) begin
            bus_next = BUS_LOAD;
          end
        end
      end
    endcase
  end

  assign bus_free_next = bus_next == BUS_IDLE || bus_next == BUS_DONE || bus_next == BUS_ERROR_SECOND;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state <= BUS_IDLE;
      ready_q <= 1'b1;
      error_q <= 1'b0;
      request <= 1'b0;
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_register <= 3'd0;
    end else begin
      bus_state <= bus_next;
      ready_q <= bus_free_next;
      error_q <= bus_next == BUS_ERROR_FIRST || bus_next == BUS_ERROR_SECOND;

      phase_valid <= 1'b0;
      if (access && access_ok && !waited) begin
        phase_valid <= 1'b1;
        phase_write <= ahb_hwrite;
        phase_register <= ahb_haddr[4:2];
      end

      if ((bus_state == BUS_LOAD || bus_state == BUS_REQUEST) && !reset_sync && !ack_sync) begin
        request <= 1'b1;
      end
      if (answered) begin
        request <= 1'b0;
      end
    end
  end

  // registers of the hclk domain
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      table_address <= 15'd0;
      table_low <= 32'd0;
      table_high <= 32'd0;
      waited_table <= 1'b0;
    end else begin
      if (phase_valid && phase_write && phase_register == REG_TBL_ADDR) begin
        table_address <= ahb_hwdata[14:0];
      end
      if (phase_valid && phase_write && phase_register == REG_TBL_LO) begin
        table_low <= ahb_hwdata;
      end
      if (bus_state == BUS_LOAD && waited_table) begin
        table_high <= ahb_hwdata;
      end
      if (access && access_ok && waited) begin
        waited_table <= ahb_haddr[4:2] == REG_TBL_HI;
      end
      if (answer_ok && waited_table) begin
        table_address[10:0] <= table_address[10:0] + 11'd1;
      end
    end
  end

  // the request data are held from one cycle before the request rises until
  // the next transfer; a bus reset leaves them alone so the core never sees
  // them change under a request it has taken
  assign hold_load = bus_state == BUS_LOAD;

  logic hold_clk;

  cfe_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_table <= waited_table;
    hold_run <= ahb_hwdata[0];
    hold_address <= table_address;
    hold_data <= {ahb_hwdata, table_low};
  end

  always_comb begin
    ahb_hrdata = 32'd0;
    if (phase_valid && !phase_write) begin
      case (phase_register)
        REG_ID: ahb_hrdata = {16'hCFE0, 4'd0, LANES, 8'd1};
        REG_CTRL: ahb_hrdata = {31'd0, run_sync};
        REG_STATUS: ahb_hrdata = {29'd0, reset_sync, run_sync, idle_sync};
        REG_TBL_ADDR: ahb_hrdata = {17'd0, table_address};
        REG_TBL_LO: ahb_hrdata = table_low;
        REG_TBL_HI: ahb_hrdata = table_high;
        default: ahb_hrdata = 32'd0;
      endcase
    end
  end

  // clk side

  core_t       core_state;
  logic        request_sync;
  logic        core_ok;
  logic        abandoned;
  logic        table_take;
  logic [7:0]  table_select;
  logic [7:0]  table_left;
  logic [10:0] table_address_q;
  logic [63:0] table_data_q;

  cfe_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign result_ok = core_ok;
  assign table_select = hold_address[14] ? 8'hFF : 8'd1 << hold_address[13:11];
  assign table_take = core_state == CORE_IDLE && request_sync && hold_table && !run && tables_open;

  // the slices take the word from a copy, since a bus reset may start a new transfer
  // before every slice has it
  assign tbl_valid = table_left;
  assign tbl_addr = table_address_q;
  assign tbl_data = table_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
      core_ok <= 1'b0;
      abandoned <= 1'b0;
      run <= 1'b0;
      table_left <= 8'd0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          if (request_sync) begin
            if (!hold_table) begin
              run <= hold_run;
              core_ok <= 1'b1;
              core_ack <= 1'b1;
              core_state <= CORE_ACK;
            end else if (table_take) begin
              table_left <= table_select;
              core_state <= CORE_WRITE;
            end else begin
              core_ok <= 1'b0;
              core_ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        CORE_WRITE: begin
          table_left <= table_left & ~tbl_ready;
          // a request withdrawn by a bus reset is finished but not answered
          if (!request_sync) begin
            abandoned <= 1'b1;
          end
          if ((table_left & ~tbl_ready) == 8'd0) begin
            if (abandoned || !request_sync) begin
              core_state <= CORE_IDLE;
            end else begin
              core_ok <= 1'b1;
              core_ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  logic table_clk;

  cfe_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_take),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_address_q <= hold_address[10:0];
    table_data_q <= hold_data;
  end

endmodule
