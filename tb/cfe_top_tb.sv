`timescale 1ns/1ps

module cfe_top_tb;

  localparam int LINKS = 8;
  localparam int MAX_LINK_WORDS = 65536;
  localparam int MAX_EVENTS = 256;
  localparam int MAX_OUT_WORDS = 8192;
  localparam int MAX_TABLE_LINES = 8192;
  localparam int AHB_SLOTS = 1024;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_TBL_ADDR = 12'h00C;
  localparam logic [11:0] ADDR_TBL_LO   = 12'h010;
  localparam logic [11:0] ADDR_TBL_HI   = 12'h014;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABANDONED = 2;
  localparam int RESP_NONE = 3;

  localparam int RX_CHECK = 0;
  localparam int RX_RESYNC = 1;
  localparam int RX_IGNORE = 2;

  // clocks and strobes
  real clk_period = 1.0;
  // slightly off 2 ns, so that the hclk edges drift across the clk cycle
  real hclk_period = 2.002;
  real clk_drive = 0.1;
  real hclk_drive = 0.2;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic clk_strobe = 1'b0;
  logic hclk_strobe = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // design ports
  logic [511:0] ing_data = '0;
  logic [7:0]   ing_valid = '0;
  logic [7:0]   ing_last = '0;
  logic [31:0]  ing_event = '0;
  logic [7:0]   ing_ready;
  logic [63:0]  out_data;
  logic         out_valid;
  logic         out_last;
  logic         out_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  // the bus HREADY comes from the design only while its data phase is on the bus
  logic ahb_data_phase_sel = 1'b0;
  assign ahb_hready = ahb_data_phase_sel ? ahb_hreadyout : 1'b1;

  cfe_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ing_data      (ing_data),
    .ing_valid     (ing_valid),
    .ing_last      (ing_last),
    .ing_event     (ing_event),
    .ing_ready     (ing_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_ready     (out_ready),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int          lanes = 0;
  logic        judge_core = 1'b0;
  logic        judge_bus = 1'b0;
  int unsigned cycle = 0;
  int unsigned hcycle = 0;
  int          protocol_violations;

  cfe_top_monitor u_monitor (
    .clk_strobe    (clk_strobe),
    .hclk_strobe   (hclk_strobe),
    .judge_core    (judge_core),
    .judge_bus     (judge_bus),
    .cycle         (cycle),
    .hcycle        (hcycle),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_ready     (out_ready),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_htrans    (ahb_htrans),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .violations    (protocol_violations)
  );

  int table_violations;
  int table_words_written;

  cfe_table_monitor u_table_monitor (
    .clk_strobe    (clk_strobe),
    .hclk_strobe   (hclk_strobe),
    .judge_core    (judge_core),
    .cycle         (cycle),
    .hcycle        (hcycle),
    .rst_n         (rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_last      (ing_last),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hresp     (ahb_hresp),
    .violations    (table_violations),
    .words_written (table_words_written)
  );

  // failures
  int errors = 0;
  string test_name = "workload";
  string cases_dir = "tests/cases";

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("BENCH FAIL %s", what);
    end
    if (errors == 12) begin
      finish_bench();
    end
  endtask

  task automatic fatal(input string what);
    errors++;
    $display("BENCH FAIL %s", what);
    finish_bench();
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic finish_bench();
    errors += protocol_violations + table_violations;
    if (errors == 0) begin
      $display("run %s passed at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  // clock generation

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) begin
      clk_period = value;
    end
    if ($value$plusargs("hclk_ns=%f", value)) begin
      hclk_period = value;
    end
    clk_drive = clk_period * 0.1;
    hclk_drive = hclk_period * 0.1;
    fork
      forever begin
        clk = 1'b1;
        #(clk_period / 2.0);
        clk = 1'b0;
        #(clk_period / 2.0 - clk_period * 0.05);
        clk_strobe = 1'b1;
        #(clk_period * 0.05);
        clk_strobe = 1'b0;
      end
      begin
        // hclk starts off the clk grid
        #(clk_period * 0.37);
        forever begin
          hclk = 1'b1;
          #(hclk_period / 2.0);
          hclk = 1'b0;
          #(hclk_period / 2.0 - hclk_period * 0.05);
          hclk_strobe = 1'b1;
          #(hclk_period * 0.05);
          hclk_strobe = 1'b0;
        end
      end
    join
  end

  // link drivers and output sink, clk domain

  logic [71:0] link_mem [LINKS][MAX_LINK_WORDS];
  int link_len [LINKS];
  int link_pos [LINKS];
  int link_stop [LINKS];
  int link_skip_from [LINKS];
  int link_skip_to [LINKS];
  int link_events [LINKS];
  int link_event_start [LINKS][MAX_EVENTS];
  int link_gap_pct = 0;
  int link_words_taken = 0;

  int out_ready_pct = 100;
  bit out_hold = 1'b0;
  int out_stop_at = -1;

  logic [64:0] exp_mem [MAX_OUT_WORDS];
  int exp_len = 0;
  int exp_pos = 0;
  int exp_events = 0;
  int exp_event_start [MAX_EVENTS + 1];
  logic [3:0] exp_event_tag [MAX_EVENTS];

  int rx_mode = RX_IGNORE;
  int rx_words = 0;
  int rx_status_words = 0;
  int rx_unexpected = 0;
  int unsigned status_cycle [MAX_EVENTS];
  logic [64:0] rx_buffer [$];
  int resync_event = 0;
  bit resync_content = 1'b0;
  int resync_skip_limit = 0;
  int resync_skipped = 0;

  bit core_reset_req = 1'b1;
  event core_tick;

  logic [7:0]  s_ing_ready = '0;
  logic        s_out_valid = 1'b0;
  logic [63:0] s_out_data = '0;
  logic        s_out_last = 1'b0;

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      link_len[k] = 0;
      link_pos[k] = 0;
      link_stop[k] = 0;
      link_skip_from[k] = -1;
      link_skip_to[k] = -1;
      link_events[k] = 0;
    end
    forever begin
      @(posedge clk_strobe);
      s_ing_ready = ing_ready;
      s_out_valid = out_valid;
      s_out_data = out_data;
      s_out_last = out_last;
      @(posedge clk);
      cycle++;
      #(clk_drive);
      rst_n = !core_reset_req;
      link_step();
      output_step();
      -> core_tick;
    end
  end

  task automatic link_step();
    for (int k = 0; k < LINKS; k++) begin
      if (ing_valid[k] && s_ing_ready[k]) begin
        link_pos[k]++;
        link_words_taken++;
        if (link_pos[k] == link_skip_from[k]) begin
          link_pos[k] = link_skip_to[k];
        end
        ing_valid[k] = 1'b0;
      end
      if (!ing_valid[k]) begin
        if (link_pos[k] < link_len[k] && link_pos[k] < link_stop[k]
            && (link_gap_pct == 0 || $urandom_range(99) >= link_gap_pct)) begin
          ing_data[64*k +: 64] = link_mem[k][link_pos[k]][63:0];
          ing_event[4*k +: 4] = link_mem[k][link_pos[k]][67:64];
          ing_last[k] = link_mem[k][link_pos[k]][68];
          ing_valid[k] = 1'b1;
        end else begin
          ing_data[64*k +: 64] = {$urandom, $urandom};
          ing_event[4*k +: 4] = 4'($urandom);
          ing_last[k] = 1'($urandom);
        end
      end
    end
  endtask

  task automatic output_step();
    if (out_ready && s_out_valid) begin
      receive_word({s_out_last, s_out_data});
    end
    out_ready = !out_hold && (out_stop_at < 0 || exp_pos < out_stop_at)
                && (out_ready_pct >= 100 || $urandom_range(99) < out_ready_pct);
  endtask

  function automatic string word_text(logic [64:0] word);
    return $sformatf("%s %016h", word[64] ? "status" : "record", word[63:0]);
  endfunction

  task automatic receive_word(input logic [64:0] word);
    rx_words++;
    if (word[64]) begin
      if (rx_status_words < MAX_EVENTS) begin
        status_cycle[rx_status_words] = cycle;
      end
      rx_status_words++;
    end
    case (rx_mode)
      RX_CHECK: begin
        if (exp_pos >= exp_len) begin
          rx_unexpected++;
          fail($sformatf("cycle %0d: unexpected output word %s after all %0d expected words",
                         cycle, word_text(word), exp_len));
        end else begin
          if (word !== exp_mem[exp_pos]) begin
            fail($sformatf("cycle %0d: output word %0d: expected %s, got %s",
                           cycle, exp_pos, word_text(exp_mem[exp_pos]), word_text(word)));
          end
          exp_pos++;
        end
      end
      RX_RESYNC: begin
        rx_buffer.push_back(word);
        if (rx_buffer.size() > 17) begin
          fail($sformatf("cycle %0d: more than 16 records before a status word while realigning", cycle));
          rx_buffer.delete();
        end
        if (word[64]) begin
          resync_status(word);
        end
      end
      default: ;
    endcase
  endtask

  // After a core reset the first status word must belong to the expected event. Its records
  // are compared when every link sent that event whole, and its tag-mismatch and short
  // flags are left out because they depend on where the reset hit.
  task automatic resync_status(input logic [64:0] word);
    int first;
    int count;
    if (word[3:0] != exp_event_tag[resync_event]) begin
      resync_skipped++;
      if (resync_skipped > resync_skip_limit) begin
        fail($sformatf("cycle %0d: after reset, status word with tag %0d where event %0d (tag %0d) was expected",
                       cycle, word[3:0], resync_event, exp_event_tag[resync_event]));
      end
      rx_buffer.delete();
      return;
    end
    first = exp_event_start[resync_event];
    count = exp_event_start[resync_event + 1] - first;
    if (resync_content) begin
      if (rx_buffer.size() != count) begin
        fail($sformatf("cycle %0d: event %0d after reset has %0d words, expected %0d",
                       cycle, resync_event, rx_buffer.size(), count));
      end else begin
        for (int i = 0; i < count - 1; i++) begin
          if (rx_buffer[i] !== exp_mem[first + i]) begin
            fail($sformatf("cycle %0d: event %0d after reset, word %0d: expected %s, got %s",
                           cycle, resync_event, i, word_text(exp_mem[first + i]), word_text(rx_buffer[i])));
          end
        end
        if ((word & ~65'h0_5000_0000) !== (exp_mem[first + count - 1] & ~65'h0_5000_0000)) begin
          fail($sformatf("cycle %0d: event %0d after reset, status: expected %s, got %s",
                         cycle, resync_event, word_text(exp_mem[first + count - 1]), word_text(word)));
        end
      end
    end
    $display("cycle %0d: output realigned on event %0d (tag %0d) after %0d skipped events",
             cycle, resync_event, word[3:0], resync_skipped);
    rx_buffer.delete();
    exp_pos = exp_event_start[resync_event + 1];
    rx_mode = RX_CHECK;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  // AHB-Lite master, hclk domain

  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t ahb_address;
  ahb_request_t ahb_data;
  bit ahb_address_valid = 1'b0;
  bit ahb_data_valid = 1'b0;
  bit ahb_done [AHB_SLOTS];
  int ahb_resp [AHB_SLOTS];
  logic [31:0] ahb_rdata_of [AHB_SLOTS];
  int ahb_next_id = 0;
  int ahb_wait_cycles = 0;
  bit bus_reset_req = 1'b1;
  int bus_release_hcycle = 0;
  event bus_tick;

  logic        s_hready = 1'b1;
  logic        s_hresp = 1'b0;
  logic [31:0] s_hrdata = '0;

  initial begin
    for (int i = 0; i < AHB_SLOTS; i++) begin
      ahb_done[i] = 1'b1;
      ahb_resp[i] = RESP_NONE;
      ahb_rdata_of[i] = '0;
    end
    ahb_address = '0;
    ahb_data = '0;
    forever begin
      @(posedge hclk_strobe);
      s_hready = ahb_hready;
      s_hresp = ahb_hresp;
      s_hrdata = ahb_hrdata;
      @(posedge hclk);
      hcycle++;
      #(hclk_drive);
      ahb_step();
      -> bus_tick;
    end
  end

  function automatic void ahb_complete(input ahb_request_t request, input int resp, input logic [31:0] rdata);
    ahb_done[request.id % AHB_SLOTS] = 1'b1;
    ahb_resp[request.id % AHB_SLOTS] = resp;
    ahb_rdata_of[request.id % AHB_SLOTS] = rdata;
  endfunction

  function automatic void ahb_drive_address();
    if (ahb_queue.size() != 0) begin
      ahb_address = ahb_queue.pop_front();
      ahb_address_valid = 1'b1;
      ahb_hsel = ahb_address.sel;
      ahb_htrans = ahb_address.trans;
      ahb_hwrite = ahb_address.write;
      ahb_hsize = ahb_address.size;
      ahb_haddr = ahb_address.addr;
    end else begin
      ahb_address_valid = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'($urandom);
      ahb_haddr = 12'($urandom);
    end
  endfunction

  task automatic ahb_step();
    if (bus_reset_req) begin
      if (ahb_address_valid) ahb_complete(ahb_address, RESP_ABANDONED, '0);
      if (ahb_data_valid) ahb_complete(ahb_data, RESP_ABANDONED, '0);
      ahb_address_valid = 1'b0;
      ahb_data_valid = 1'b0;
      ahb_data_phase_sel = 1'b0;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      hresetn = 1'b0;
      ahb_wait_cycles = 0;
      return;
    end
    if (!hresetn) begin
      // released on this edge, with the first transfer already on the bus
      hresetn = 1'b1;
      bus_release_hcycle = hcycle;
      ahb_drive_address();
      return;
    end
    if (!s_hready) begin
      ahb_wait_cycles++;
      if (ahb_wait_cycles == 4000) begin
        fatal($sformatf("hclk cycle %0d: AHB transfer to %03h still waiting after %0d cycles",
                        hcycle, ahb_data.addr, ahb_wait_cycles));
      end
      return;
    end
    ahb_wait_cycles = 0;
    if (ahb_data_valid) begin
      ahb_complete(ahb_data, s_hresp ? RESP_ERROR : RESP_OKAY, s_hrdata);
    end
    ahb_data_valid = 1'b0;
    ahb_data_phase_sel = 1'b0;
    if (ahb_address_valid) begin
      if (ahb_address.sel) begin
        ahb_data_phase_sel = 1'b1;
      end
      if (ahb_address.sel && ahb_address.trans[1]) begin
        ahb_data = ahb_address;
        ahb_data_valid = 1'b1;
      end else begin
        ahb_complete(ahb_address, RESP_NONE, '0);
      end
    end
    ahb_hwdata = ahb_data_valid && ahb_data.write ? ahb_data.wdata : $urandom;
    ahb_drive_address();
  endtask

  task automatic bus_cycles(input int count);
    repeat (count) @(bus_tick);
  endtask

  function automatic int ahb_send(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                                   input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                                   input logic sel = 1'b1);
    ahb_request_t request;
    request.sel = sel;
    request.trans = trans;
    request.write = write;
    request.size = size;
    request.addr = addr;
    request.wdata = wdata;
    request.id = ahb_next_id;
    ahb_done[ahb_next_id % AHB_SLOTS] = 1'b0;
    ahb_queue.push_back(request);
    ahb_next_id++;
    return request.id;
  endfunction

  task automatic ahb_wait(input int id, output int resp, output logic [31:0] rdata);
    while (!ahb_done[id % AHB_SLOTS]) @(bus_tick);
    resp = ahb_resp[id % AHB_SLOTS];
    rdata = ahb_rdata_of[id % AHB_SLOTS];
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] unused;
    ahb_wait(ahb_send(1'b1, addr, wdata), resp, unused);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output int resp);
    ahb_wait(ahb_send(1'b0, addr, '0), resp, rdata);
  endtask

  function automatic string resp_text(input int resp);
    case (resp)
      RESP_OKAY: return "OKAY";
      RESP_ERROR: return "ERROR";
      RESP_ABANDONED: return "abandoned";
      default: return "none";
    endcase
  endfunction

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] wdata, input int expected, input string what);
    int resp;
    ahb_write(addr, wdata, resp);
    if (resp != expected) begin
      fail($sformatf("hclk cycle %0d: %s: write of %08h to %03h ended %s, expected %s",
                     hcycle, what, wdata, addr, resp_text(resp), resp_text(expected)));
    end
  endtask

  task automatic read_okay(input logic [11:0] addr, output logic [31:0] rdata, input string what);
    int resp;
    ahb_read(addr, rdata, resp);
    if (resp != RESP_OKAY) begin
      fail($sformatf("hclk cycle %0d: %s: read of %03h ended %s", hcycle, what, addr, resp_text(resp)));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_okay(addr, value, what);
    if (value !== expected) begin
      fail($sformatf("hclk cycle %0d: %s: read of %03h gave %08h, expected %08h", hcycle, what, addr, value, expected));
    end
  endtask

  // STATUS bits: 0 idle, 1 run, 2 core_reset
  task automatic wait_status(input int index, input logic value, input int limit, input string what);
    logic [31:0] status;
    int start;
    start = hcycle;
    forever begin
      read_okay(ADDR_STATUS, status, what);
      if (status[index] === value) break;
      if (hcycle - start > limit) begin
        fatal($sformatf("hclk cycle %0d: %s: STATUS %08h, bit %0d not %0b after %0d hclk cycles",
                        hcycle, what, status, index, value, limit));
      end
      bus_cycles(4);
    end
  endtask

  task automatic set_run(input logic value);
    write_expect(ADDR_CTRL, {31'b0, value}, RESP_OKAY, value ? "set run" : "clear run");
  endtask

  // resets

  task automatic core_reset(input int length);
    core_reset_req = 1'b1;
    core_cycles(length);
    core_reset_req = 1'b0;
    @(core_tick);
  endtask

  task automatic bus_reset(input int length);
    bus_reset_req = 1'b1;
    bus_cycles(length);
    bus_reset_req = 1'b0;
    @(bus_tick);
  endtask

  // both resets from power-up, then the core must come up idle with run clear
  task automatic power_up();
    logic [31:0] id;
    core_reset_req = 1'b1;
    bus_reset_req = 1'b1;
    core_cycles(40);
    bus_reset_req = 1'b0;
    @(bus_tick);
    judge_bus = 1'b1;
    core_reset_req = 1'b0;
    @(core_tick);
    judge_core = 1'b1;
    wait_core_ready("power-up");
    read_okay(ADDR_ID, id, "ID after power-up");
    check(id[31:16] == 16'hCFE0 && id[7:0] == 8'h01 && id[11:8] >= 2 && id[11:8] <= 4 && id[15:12] == 0,
          $sformatf("ID reads %08h", id));
    lanes = id[11:8];
  endtask

  task automatic wait_core_ready(input string what);
    wait_status(2, 1'b0, 400, {what, ": core_reset clear"});
    wait_status(0, 1'b1, 4000, {what, ": idle"});
  endtask

  // tables

  logic [79:0] table_mem [MAX_TABLE_LINES];
  logic [63:0] shadow_neighbor [LINKS][1024];
  bit          shadow_neighbor_known [LINKS][1024];
  logic [63:0] shadow_noise [LINKS][256];
  bit          shadow_noise_known [LINKS][256];

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      for (int i = 0; i < 1024; i++) shadow_neighbor_known[k][i] = 1'b0;
      for (int i = 0; i < 256; i++) shadow_noise_known[k][i] = 1'b0;
    end
  end

  function automatic bit slice_selected(input logic [3:0] select, input int k);
    return select[3] || select[2:0] == k;
  endfunction

  function automatic bit shadow_holds(input logic [3:0] select, input logic [10:0] addr, input logic [63:0] data);
    for (int k = 0; k < LINKS; k++) begin
      if (!slice_selected(select, k)) continue;
      if (addr[10]) begin
        if (!shadow_neighbor_known[k][addr[9:0]] || shadow_neighbor[k][addr[9:0]] !== data) return 1'b0;
      end else if (addr[9:8] == 2'b00) begin
        if (!shadow_noise_known[k][addr[7:0]] || shadow_noise[k][addr[7:0]] !== data) return 1'b0;
      end else begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void shadow_store(input logic [3:0] select, input logic [10:0] addr, input logic [63:0] data);
    for (int k = 0; k < LINKS; k++) begin
      if (!slice_selected(select, k)) continue;
      if (addr[10]) begin
        shadow_neighbor[k][addr[9:0]] = data;
        shadow_neighbor_known[k][addr[9:0]] = 1'b1;
      end else if (addr[9:8] == 2'b00) begin
        shadow_noise[k][addr[7:0]] = data;
        shadow_noise_known[k][addr[7:0]] = 1'b1;
      end
    end
  endfunction

  function automatic logic [3:0] line_select(input logic [79:0] line);
    return line[79:76];
  endfunction

  // Words that the tables already hold are skipped, and the address and low half are
  // written only when the counting address or the previous low half differ.
  task automatic load_tables(input int lines, input string what);
    logic [14:0] addr_reg;
    logic [31:0] low_reg;
    bit addr_known;
    bit low_known;
    int pending [$];
    int written;
    int resp;
    logic [31:0] unused;
    addr_known = 1'b0;
    low_known = 1'b0;
    written = 0;
    for (int i = 0; i < lines; i++) begin
      logic [3:0] select;
      logic [10:0] addr;
      logic [63:0] data;
      select = line_select(table_mem[i]);
      addr = table_mem[i][74:64];
      data = table_mem[i][63:0];
      if (shadow_holds(select, addr, data)) continue;
      if (!addr_known || addr_reg != {select, addr}) begin
        pending.push_back(ahb_send(1'b1, ADDR_TBL_ADDR, {17'b0, select, addr}));
      end
      if (!low_known || low_reg != data[31:0]) begin
        pending.push_back(ahb_send(1'b1, ADDR_TBL_LO, data[31:0]));
      end
      pending.push_back(ahb_send(1'b1, ADDR_TBL_HI, data[63:32]));
      shadow_store(select, addr, data);
      addr_reg = {select, addr + 11'd1};
      low_reg = data[31:0];
      addr_known = 1'b1;
      low_known = 1'b1;
      written++;
      while (pending.size() > 6) begin
        ahb_wait(pending.pop_front(), resp, unused);
        if (resp != RESP_OKAY) fatal($sformatf("hclk cycle %0d: %s: table write ended %s", hcycle, what, resp_text(resp)));
      end
    end
    while (pending.size() != 0) begin
      ahb_wait(pending.pop_front(), resp, unused);
      if (resp != RESP_OKAY) fatal($sformatf("hclk cycle %0d: %s: table write ended %s", hcycle, what, resp_text(resp)));
    end
    $display("cycle %0d: %s: %0d of %0d table words written", cycle, what, written, lines);
  endtask

  // one table word through the registers, the counting address read back
  task automatic table_write(input logic [3:0] select, input logic [10:0] addr, input logic [63:0] data,
                             input int expected, input string what);
    logic [31:0] value;
    int resp;
    write_expect(ADDR_TBL_ADDR, {17'b0, select, addr}, RESP_OKAY, {what, ": TBL_ADDR"});
    write_expect(ADDR_TBL_LO, data[31:0], RESP_OKAY, {what, ": TBL_DATA_LO"});
    ahb_write(ADDR_TBL_HI, data[63:32], resp);
    if (resp != expected) begin
      fail($sformatf("hclk cycle %0d: %s: table write ended %s, expected %s", hcycle, what, resp_text(resp), resp_text(expected)));
    end
    if (resp == RESP_OKAY) shadow_store(select, addr, data);
    read_okay(ADDR_TBL_ADDR, value, {what, ": TBL_ADDR read"});
    if (value !== {17'b0, select, resp == RESP_OKAY ? addr + 11'd1 : addr}) begin
      fail($sformatf("hclk cycle %0d: %s: TBL_ADDR reads %08h after a table write that ended %s",
                     hcycle, what, value, resp_text(resp)));
    end
  endtask

  // a word that the shadow holds, written again
  task automatic table_rewrite(input int index, input int expected, input string what);
    logic [3:0] select;
    logic [10:0] addr;
    select = line_select(table_mem[index]);
    addr = table_mem[index][74:64];
    table_write(select, addr, table_mem[index][63:0], expected, what);
  endtask

  // test cases

  logic [31:0] meta [32];
  logic [71:0] word_buffer [MAX_LINK_WORDS];
  logic [67:0] out_buffer [MAX_OUT_WORDS];
  string case_name = "";

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_case(input string name);
    string folder;
    folder = {cases_dir, "/", name};
    case_name = name;
    if (!file_exists({folder, "/meta.hex"})) begin
      fatal($sformatf("case %s: %s/meta.hex is missing", name, folder));
    end
    for (int i = 0; i < 32; i++) meta[i] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    check(meta[0] <= MAX_TABLE_LINES && meta[9] <= MAX_OUT_WORDS && meta[11] <= MAX_TABLE_LINES
          && meta[20] <= MAX_OUT_WORDS, $sformatf("case %s does not fit the bench's memories", name));
    for (int k = 0; k < LINKS; k++) begin
      check(meta[1 + k] <= MAX_LINK_WORDS && meta[12 + k] <= MAX_LINK_WORDS,
            $sformatf("case %s: link %0d does not fit the bench's memories", name, k));
    end
    $readmemh({folder, "/tables.hex"}, table_mem);
  endtask

  // phase 0 is the case itself, phase 1 its optional second part
  task automatic load_streams(input int phase);
    string folder;
    string suffix;
    int base;
    folder = {cases_dir, "/", case_name};
    suffix = phase == 0 ? "" : "_b";
    base = phase == 0 ? 0 : 11;
    for (int k = 0; k < LINKS; k++) begin
      int count;
      count = meta[base + 1 + k];
      if (count != 0) $readmemh($sformatf("%s/link%0d%s.hex", folder, k, suffix), word_buffer);
      for (int i = 0; i < count; i++) link_mem[k][i] = word_buffer[i];
      link_len[k] = count;
    end
    exp_len = meta[base + 9];
    if (exp_len != 0) $readmemh({folder, "/out", suffix, ".hex"}, out_buffer);
    for (int i = 0; i < exp_len; i++) exp_mem[i] = out_buffer[i][64:0];
    index_streams();
    check(exp_events == meta[base + 10], $sformatf("case %s: out%s.hex has %0d status words, meta says %0d",
                                                   case_name, suffix, exp_events, meta[base + 10]));
  endtask

  task automatic index_streams();
    for (int k = 0; k < LINKS; k++) begin
      link_events[k] = 0;
      for (int i = 0; i < link_len[k]; i++) begin
        if (i == 0 || link_mem[k][i - 1][68]) begin
          if (link_events[k] < MAX_EVENTS) link_event_start[k][link_events[k]] = i;
          link_events[k]++;
        end
      end
      if (link_events[k] < MAX_EVENTS) link_event_start[k][link_events[k]] = link_len[k];
    end
    exp_events = 0;
    exp_event_start[0] = 0;
    for (int i = 0; i < exp_len; i++) begin
      if (exp_mem[i][64] && exp_events < MAX_EVENTS) begin
        exp_event_tag[exp_events] = exp_mem[i][3:0];
        exp_events++;
        exp_event_start[exp_events] = i + 1;
      end
    end
  endtask

  task automatic start_streams(input int stop_event = MAX_EVENTS);
    for (int k = 0; k < LINKS; k++) begin
      link_pos[k] = 0;
      link_skip_from[k] = -1;
      link_skip_to[k] = -1;
      link_stop[k] = stop_event >= link_events[k] ? link_len[k] : link_event_start[k][stop_event];
    end
    exp_pos = 0;
    rx_mode = RX_CHECK;
  endtask

  function automatic int event_start(input int k, input int e);
    return e >= link_events[k] ? link_len[k] : link_event_start[k][e];
  endfunction

  task automatic release_links(input int stop_event = MAX_EVENTS);
    for (int k = 0; k < LINKS; k++) begin
      link_stop[k] = event_start(k, stop_event);
    end
  endtask

  // limit counts cycles in which neither a link word nor an output word moved
  task automatic wait_output(input int words, input int limit, input string what);
    int start;
    int moved;
    start = cycle;
    moved = rx_words + link_words_taken;
    while (exp_pos < words && rx_mode != RX_IGNORE) begin
      if (rx_words + link_words_taken != moved || out_hold || !out_ready) begin
        moved = rx_words + link_words_taken;
        start = cycle;
      end
      if (cycle - start > limit) begin
        fatal($sformatf("cycle %0d: %s: %0d of %0d output words, nothing moved for %0d cycles (links at %0d %0d %0d %0d %0d %0d %0d %0d)",
                        cycle, what, exp_pos, words, limit, link_pos[0], link_pos[1], link_pos[2], link_pos[3],
                        link_pos[4], link_pos[5], link_pos[6], link_pos[7]));
      end
      core_cycles(16);
    end
  endtask

  task automatic wait_links(input int limit, input string what);
    int start;
    bit busy;
    start = cycle;
    forever begin
      busy = 1'b0;
      for (int k = 0; k < LINKS; k++) begin
        if (link_pos[k] < link_stop[k] && link_pos[k] < link_len[k]) busy = 1'b1;
      end
      if (!busy) break;
      if (cycle - start > limit) begin
        fatal($sformatf("cycle %0d: %s: links still sending after %0d cycles", cycle, what, limit));
      end
      core_cycles(16);
    end
  endtask

  // all expected output, then a quiet stretch with nothing more
  task automatic finish_stream(input string what, input bit expect_idle = 1'b1);
    int extra;
    wait_output(exp_len, 20000, what);
    extra = rx_words;
    core_cycles(1500);
    check(rx_words == extra, $sformatf("cycle %0d: %s: %0d words after the last expected one", cycle, what, rx_words - extra));
    if (expect_idle) begin
      wait_status(0, 1'b1, 2000, {what, ": idle at the end"});
    end
    $display("cycle %0d: %s: %0d output words compared", cycle, what, exp_len);
  endtask

  // a case from its tables to its last output word
  task automatic run_case(input string name, input bit expect_idle = 1'b1);
    read_case(name);
    load_tables(meta[0], name);
    load_streams(0);
    start_streams();
    set_run(1'b1);
    finish_stream(name, expect_idle);
    if (meta[11] != 0) begin
      set_run(1'b0);
      wait_status(0, 1'b1, 2000, {name, ": idle before phase B"});
      $readmemh({cases_dir, "/", name, "/tables_b.hex"}, table_mem);
      load_tables(meta[11], {name, " phase B"});
      load_streams(1);
      start_streams();
      set_run(1'b1);
      finish_stream({name, " phase B"}, expect_idle);
    end
    set_run(1'b0);
  endtask

  // the next case starts from a core reset, so that unfinished events of this one are gone
  task automatic next_case();
    rx_mode = RX_IGNORE;
    core_reset(40);
    wait_core_ready("between cases");
  endtask

  //
  // Zero-energy events leave every cell empty whatever the tables hold, so their output is
  // one status word per processed event and needs no model.
  //

  task automatic clear_streams();
    for (int k = 0; k < LINKS; k++) link_len[k] = 0;
    exp_len = 0;
  endtask

  task automatic append_event(input int k, input logic [3:0] tag, input int length, input int last_at);
    for (int i = 0; i < length; i++) begin
      link_mem[k][link_len[k]] = {3'b0, i == last_at, tag, 64'h0};
      link_len[k]++;
    end
  endtask

  task automatic expect_status(input logic [3:0] tag, input bit short_event, input bit long_event, input bit mismatch);
    exp_mem[exp_len] = {1'b1, 33'b0, mismatch, long_event, short_event, 24'b0, tag};
    exp_len++;
  endtask

  // tests

  initial begin
    int timeout_us;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 400;
    fork
      begin
        #(timeout_us * 1000.0);
        fatal($sformatf("watchdog: run %s did not finish in %0d us", test_name, timeout_us));
      end
    join_none
    $display("run %s", test_name);
    power_up();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "reset_core": test_reset_core();
      "reset_bus": test_reset_bus();
      "reset_both": test_reset_both();
      "directed": test_directed();
      "table_race": test_table_race();
      "closing": test_closing();
      default: test_cases(test_name);
    endcase
    finish_bench();
  end

  `include "cfe_closing_tests.svh"

  // a comma-separated list of case names
  task automatic test_cases(input string names);
    int first;
    bit done;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (first != 0) next_case();
        $display("cycle %0d: case %s", cycle, names.substr(first, i - 1));
        port_test(names.substr(first, i - 1), done);
        if (!done) run_case(names.substr(first, i - 1), names.substr(first, i - 1) != "framing");
        first = i + 1;
      end
    end
  endtask

  task automatic test_workload();
    int from;
    int count;
    real mean;
    read_case("workload");
    load_tables(meta[0], "workload");
    load_streams(0);
    start_streams();
    set_run(1'b1);
    finish_stream("workload");
    set_run(1'b0);
    count = rx_status_words;
    check(count >= 8, "workload: too few events to measure");
    from = count / 4 > 8 ? 8 : count / 4;
    mean = real'(status_cycle[count - 1] - status_cycle[from]) / real'(count - 1 - from);
    $display("workload: status words %0d to %0d at cycles %0d to %0d", from, count - 1, status_cycle[from], status_cycle[count - 1]);
    $display("FIGURE event_cycles %0.1f", mean);
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic test_backpressure();
    read_case("workload");
    load_tables(meta[0], "workload");
    load_streams(0);
    start_streams(24);
    exp_len = exp_event_start[24];
    link_gap_pct = 30;
    set_run(1'b1);
    // long stretches with the output held, random ready between them
    for (int stretch = 0; stretch < 4; stretch++) begin
      int taken;
      out_hold = 1'b1;
      core_cycles(2000 + $urandom_range(1000));
      taken = link_words_taken;
      core_cycles(500);
      check(link_words_taken == taken, $sformatf("cycle %0d: links still taken %0d words late in an output stall",
                                                 cycle, link_words_taken - taken));
      out_hold = 1'b0;
      out_ready_pct = 20 + $urandom_range(60);
      core_cycles(600 + $urandom_range(600));
      out_ready_pct = 100;
    end
    finish_stream("backpressure");
    out_hold = 1'b0;
    out_ready_pct = 100;
    link_gap_pct = 0;
    set_run(1'b0);

    // The output stops after the first record of every event that is followed by an empty
    // one, so that the empty event's status word waits at the sorter while the sorter still
    // sends the event before it.
    next_case();
    read_case("empty");
    load_tables(meta[0], "empty");
    load_streams(0);
    start_streams();
    set_run(1'b1);
    for (int e = 0; e + 2 <= exp_events; e++) begin
      int start;
      if (exp_event_start[e + 1] - exp_event_start[e] < 2) continue;
      if (exp_event_start[e + 2] - exp_event_start[e + 1] != 1) continue;
      out_stop_at = exp_event_start[e] + 1;
      start = cycle;
      while (exp_pos < out_stop_at) begin
        if (cycle - start > 20000) fatal($sformatf("cycle %0d: event %0d did not reach the output", cycle, e));
        core_cycles(4);
      end
      core_cycles(1200);
      out_stop_at = -1;
    end
    finish_stream("empty events behind held ones");
    set_run(1'b0);
  endtask

  task automatic test_tables();
    int j;
    int limit;
    int start;
    int resp;
    logic [31:0] value;
    bit seen_okay;
    read_case("workload");
    load_tables(meta[0], "workload");
    load_streams(0);

    // run set while idle
    set_run(1'b1);
    wait_status(1, 1'b1, 100, "run visible in STATUS");
    read_expect(ADDR_CTRL, 32'h1, "CTRL after set");
    table_write(4'd0, 11'h005, 64'hFFFF_FFFF_FFFF_FFFF, RESP_ERROR, "table write with run set and idle");

    // writes while events flow: all-ones noise words would make every positive cell a seed
    start_streams(10);
    core_cycles(1200);
    for (int i = 0; i < 8; i++) begin
      table_write(4'd8, 11'(i), 64'hFFFF_FFFF_FFFF_FFFF, RESP_ERROR, "table write while events run");
    end
    wait_links(20000, "events 0 to 9");

    // run cleared while links are skewed by one event
    j = 10;
    for (int k = 0; k < 4; k++) link_stop[k] = event_start(k, j) + 24;
    start = cycle;
    forever begin
      bit ready;
      ready = 1'b1;
      for (int k = 0; k < 4; k++) if (link_pos[k] <= event_start(k, j)) ready = 1'b0;
      for (int k = 4; k < LINKS; k++) if (link_pos[k] != event_start(k, j)) ready = 1'b0;
      if (ready) break;
      if (cycle - start > 6000) fatal("links 0 to 3 did not start event 10");
      core_cycles(4);
    end
    set_run(1'b0);
    table_write(4'd8, 11'h003, 64'hFFFF_FFFF_FFFF_FFFF, RESP_ERROR, "table write after run cleared, events open");
    release_links();
    wait_status(0, 1'b1, 6000, "idle after run cleared with skewed links");
    for (int k = 0; k < LINKS; k++) begin
      check(link_pos[k] == event_start(k, j + 1),
            $sformatf("link %0d stopped at word %0d, expected %0d (end of event %0d)", k, link_pos[k], event_start(k, j + 1), j));
    end
    core_cycles(2000);
    for (int k = 0; k < LINKS; k++) begin
      check(link_pos[k] == event_start(k, j + 1), $sformatf("link %0d went on to word %0d with run clear", k, link_pos[k]));
    end
    wait_output(exp_event_start[j + 1], 4000, "events 0 to 10");
    check(exp_pos == exp_event_start[j + 1], $sformatf("output went past event %0d with run clear", j));
    table_rewrite(0, RESP_OKAY, "table write once idle");
    table_rewrite(meta[0] - 1, RESP_OKAY, "table write once idle");

    // run cleared during a long event: ERROR until the core is idle, then OKAY
    set_run(1'b1);
    j = 13;
    for (int k = 0; k < LINKS; k++) link_stop[k] = k == 2 ? event_start(k, j) + 100 : event_start(k, j + 1);
    start = cycle;
    while (link_pos[2] != event_start(2, j) + 100) begin
      if (cycle - start > 8000) fatal("link 2 did not reach the middle of event 13");
      core_cycles(4);
    end
    set_run(1'b0);
    for (int i = 0; i < 6; i++) begin
      table_rewrite(i, RESP_ERROR, "table write during a held event");
      core_cycles(200);
    end
    link_stop[2] = link_len[2];
    seen_okay = 1'b0;
    start = cycle;
    while (!seen_okay) begin
      logic [3:0] select;
      select = line_select(table_mem[7]);
      write_expect(ADDR_TBL_ADDR, {17'b0, select, table_mem[7][74:64]}, RESP_OKAY, "TBL_ADDR");
      write_expect(ADDR_TBL_LO, table_mem[7][31:0], RESP_OKAY, "TBL_DATA_LO");
      ahb_write(ADDR_TBL_HI, table_mem[7][63:32], resp);
      if (resp == RESP_OKAY) begin
        seen_okay = 1'b1;
        read_okay(ADDR_STATUS, value, "STATUS after the first OKAY");
        check(value[0] == 1'b1, $sformatf("table write ended OKAY while STATUS reads %08h", value));
      end else begin
        check(resp == RESP_ERROR, $sformatf("table write ended %s", resp_text(resp)));
      end
      if (cycle - start > 6000) fatal("table writes still refused 6000 cycles after the held event was released");
    end
    for (int k = 0; k < LINKS; k++) begin
      check(link_pos[k] == event_start(k, j + 1), $sformatf("link %0d at word %0d after the held event, expected %0d", k, link_pos[k], event_start(k, j + 1)));
    end

    // the rest of the workload on the same tables
    release_links();
    set_run(1'b1);
    finish_stream("workload after table checks");
    set_run(1'b0);

    // reload with phase B
    next_case();
    run_case("reload");
    check(meta[11] != 0, "reload case has no phase B");

    // an owed event against the run clear and a table write, every second offset, so that
    // the first two rounds end with ERROR and play both recoveries
    next_case();
    table_race(0, 22, 2);
  endtask

  // The first event processed after a core reset is the newest one that any link starts.
  // Links in the middle of an older event send its rest, framed short, and it is dropped.
  task automatic core_reset_in_traffic(input int length, input string what);
    int newest;
    bit whole;
    int resp;
    logic [31:0] value;
    int id_status;
    int id_ctrl;
    int start;
    core_reset_req = 1'b1;
    @(core_tick);
    start = cycle;
    newest = 0;
    for (int k = 0; k < LINKS; k++) begin
      int e;
      e = 0;
      while (e + 1 < link_events[k] && link_event_start[k][e + 1] <= link_pos[k]) e++;
      if (link_pos[k] >= link_len[k]) e = link_events[k];
      if (e > newest) newest = e;
    end
    whole = 1'b1;
    for (int k = 0; k < LINKS; k++) begin
      if (link_pos[k] > event_start(k, newest) && link_pos[k] < event_start(k, newest + 1)) whole = 1'b0;
    end
    $display("cycle %0d: %s: rst_n for %0d cycles, links at %0d %0d %0d %0d %0d %0d %0d %0d, next event %0d sent %0s",
             cycle, what, length, link_pos[0], link_pos[1], link_pos[2], link_pos[3], link_pos[4], link_pos[5],
             link_pos[6], link_pos[7], newest, whole ? "whole" : "in part");
    rx_buffer.delete();
    resync_event = newest;
    resync_content = whole;
    resync_skip_limit = 0;
    resync_skipped = 0;
    rx_mode = RX_RESYNC;
    check(newest + 1 < exp_events, {what, ": reset too late in the case"});
    if (length >= 100) begin
      // what the bridge does while the core is held
      wait_status(2, 1'b1, 30, {what, ": core_reset during rst_n"});
      wait_status(1, 1'b0, 30, {what, ": run clear during rst_n"});
      write_expect(ADDR_CTRL, 32'h1, RESP_ERROR, {what, ": CTRL write during rst_n"});
      table_rewrite(0, RESP_ERROR, {what, ": table write during rst_n"});
      read_okay(ADDR_ID, value, {what, ": ID during rst_n"});
      read_expect(ADDR_CTRL, 32'h0, {what, ": CTRL after refused write"});
      check(cycle - start < length, $sformatf("%s: accesses during rst_n took %0d cycles", what, cycle - start));
    end
    while (cycle - start < length - 1) @(core_tick);
    core_reset_req = 1'b0;
    @(core_tick);
    // first hclk cycle after the release: the transfer must end, either way
    id_status = ahb_send(1'b0, ADDR_STATUS, '0);
    id_ctrl = ahb_send(1'b1, ADDR_CTRL, 32'h1);
    ahb_wait(id_status, resp, value);
    check(resp == RESP_OKAY, $sformatf("%s: STATUS read right after rst_n ended %s", what, resp_text(resp)));
    ahb_wait(id_ctrl, resp, value);
    check(resp == RESP_OKAY || resp == RESP_ERROR, $sformatf("%s: CTRL write right after rst_n ended %s", what, resp_text(resp)));
    wait_status(2, 1'b0, 300, {what, ": core_reset falls"});
    if (resp == RESP_ERROR) begin
      read_expect(ADDR_CTRL, 32'h0, {what, ": CTRL after refused write"});
      set_run(1'b1);
    end
    wait_status(1, 1'b1, 100, {what, ": run set after reset"});
  endtask

  task automatic test_reset_core();
    read_case("workload");
    load_tables(meta[0], "workload");
    load_streams(0);
    start_streams();
    set_run(1'b1);
    wait_output(exp_event_start[6], 20000, "before first reset");
    core_cycles(137);
    core_reset_in_traffic(200, "long core reset");
    wait_output(exp_event_start[16], 20000, "before second reset");
    core_cycles(311);
    core_reset_in_traffic(32, "shortest core reset");
    wait_output(exp_event_start[24], 20000, "before third reset");
    core_cycles(57);
    core_reset_in_traffic(33, "core reset");
    finish_stream("workload with core resets");
    set_run(1'b0);
    wait_status(0, 1'b1, 2000, "idle");
    sweep_core_reset();
    reset_window();
  endtask

  // rst_n acts within 8 clk cycles of either edge, and STATUS.core_reset follows through the
  // two-stage hclk synchronizer: a read whose address phase comes on the third hclk edge after
  // those 8 cycles must see it, at every phase of hclk against clk
  task automatic reset_window();
    int id;
    int resp;
    logic [31:0] value;
    for (int round = 0; round < 6; round++) begin
      core_cycles(round);
      core_reset_req = 1'b1;
      core_cycles(9);
      bus_cycles(1);
      id = ahb_send(1'b0, ADDR_STATUS, '0);
      ahb_wait(id, resp, value);
      check(resp == RESP_OKAY && value[2],
            $sformatf("round %0d: STATUS %08h, %s, 8 clk cycles after rst_n fell", round, value, resp_text(resp)));
      core_cycles(32);
      core_reset_req = 1'b0;
      core_cycles(9);
      bus_cycles(1);
      id = ahb_send(1'b0, ADDR_STATUS, '0);
      ahb_wait(id, resp, value);
      check(resp == RESP_OKAY && !value[2],
            $sformatf("round %0d: STATUS %08h, %s, 8 clk cycles after rst_n rose", round, value, resp_text(resp)));
      wait_core_ready($sformatf("reset window round %0d", round));
    end
    $display("cycle %0d: rst_n window checked at both edges", cycle);
  endtask

  // hclk cycles from the address phase of a CTRL write (kind 0) or table write (kind 1) to its end
  task automatic transfer_length(input int kind, output int length);
    int id;
    int resp;
    int start;
    string kind_name;
    logic [31:0] value;
    if (kind == 1) begin
      logic [3:0] select;
      select = line_select(table_mem[0]);
      write_expect(ADDR_TBL_ADDR, {17'b0, select, table_mem[0][74:64]}, RESP_OKAY, "TBL_ADDR");
      write_expect(ADDR_TBL_LO, table_mem[0][31:0], RESP_OKAY, "TBL_DATA_LO");
      id = ahb_send(1'b1, ADDR_TBL_HI, table_mem[0][63:32]);
    end else begin
      id = ahb_send(1'b1, ADDR_CTRL, 32'h0);
    end
    @(bus_tick);
    start = hcycle;
    ahb_wait(id, resp, value);
    kind_name = kind == 1 ? "table" : "CTRL";
    check(resp == RESP_OKAY, $sformatf("timed %s write ended %s", kind_name, resp_text(resp)));
    length = hcycle - start;
    $display("cycle %0d: %s write takes %0d hclk cycles", cycle, kind_name, length);
  endtask

  // rst_n starting at every clk cycle of a CTRL write and of a table write
  task automatic sweep_core_reset();
    int id;
    int resp;
    logic [31:0] value;
    for (int kind = 0; kind < 2; kind++) begin
      int length;
      transfer_length(kind, length);
      for (int offset = 0; offset < 2 * length + 4; offset++) begin
        if (kind == 1) begin
          logic [3:0] select;
          select = line_select(table_mem[offset]);
          write_expect(ADDR_TBL_ADDR, {17'b0, select, table_mem[offset][74:64]}, RESP_OKAY, "sweep TBL_ADDR");
          write_expect(ADDR_TBL_LO, table_mem[offset][31:0], RESP_OKAY, "sweep TBL_DATA_LO");
          id = ahb_send(1'b1, ADDR_TBL_HI, table_mem[offset][63:32]);
        end else begin
          id = ahb_send(1'b1, ADDR_CTRL, 32'h1);
        end
        @(bus_tick);
        core_cycles(offset);
        core_reset_req = 1'b1;
        core_cycles(32);
        core_reset_req = 1'b0;
        ahb_wait(id, resp, value);
        check(resp == RESP_OKAY || resp == RESP_ERROR,
              $sformatf("sweep %0d offset %0d: transfer ended %s", kind, offset, resp_text(resp)));
        wait_core_ready($sformatf("sweep %0d offset %0d", kind, offset));
        read_expect(ADDR_CTRL, 32'h0, $sformatf("sweep %0d offset %0d: run clear after rst_n", kind, offset));
        if (kind == 1) begin
          read_okay(ADDR_TBL_ADDR, value, "sweep TBL_ADDR");
          check(value[10:0] == 11'(table_mem[offset][74:64] + (resp == RESP_OKAY ? 1 : 0)),
                $sformatf("sweep offset %0d: TBL_ADDR %08h after a table write that ended %s", offset, value, resp_text(resp)));
          table_rewrite(offset, RESP_OKAY, "table write after the sweep's reset");
        end else begin
          set_run(1'b1);
          wait_status(1, 1'b1, 100, "run after the sweep's reset");
          set_run(1'b0);
          wait_status(1, 1'b0, 100, "run clear again");
        end
      end
    end
    $display("cycle %0d: rst_n swept over CTRL and table writes", cycle);

    // the tables still hold the case: a few events after all of it
    rx_mode = RX_IGNORE;
    start_streams(6);
    exp_len = exp_event_start[6];
    set_run(1'b1);
    finish_stream("events after the sweep");
    set_run(1'b0);
  endtask

  task automatic test_reset_bus();
    int id;
    int resp;
    logic [31:0] value;
    read_case("workload");
    load_tables(meta[0], "workload");
    load_streams(0);
    start_streams();
    set_run(1'b1);

    // hresetn alone, twice, while events flow: the output stays exact
    for (int round = 0; round < 2; round++) begin
      wait_output(exp_event_start[4 + 10 * round], 20000, "before bus reset");
      write_expect(ADDR_TBL_ADDR, 32'h0000_0123, RESP_OKAY, "TBL_ADDR before bus reset");
      write_expect(ADDR_TBL_LO, 32'hDEAD_BEEF, RESP_OKAY, "TBL_DATA_LO before bus reset");
      bus_reset_req = 1'b1;
      bus_cycles(round == 0 ? 4 : 25);
      // first transfer on the first cycle after the release
      id = ahb_send(1'b0, ADDR_STATUS, '0);
      bus_reset_req = 1'b0;
      ahb_wait(id, resp, value);
      check(resp == RESP_OKAY, $sformatf("first transfer after hresetn: STATUS read ended %s", resp_text(resp)));
      // STATUS may read 0 for four hclk cycles after the release and no longer: a read
      // whose address phase comes on the fifth edge sees run and core_reset as they are
      while (hcycle < bus_release_hcycle + 3) @(bus_tick);
      id = ahb_send(1'b0, ADDR_STATUS, '0);
      ahb_wait(id, resp, value);
      check(resp == RESP_OKAY && value[2:1] == 2'b01,
            $sformatf("STATUS read four hclk cycles after hresetn: %08h, %s", value, resp_text(resp)));
      // the synchronised copies restart with hresetn
      wait_status(1, 1'b1, 20, "run seen again after hresetn");
      wait_status(2, 1'b0, 20, "core_reset clear after hresetn");
      read_expect(ADDR_TBL_ADDR, 32'h0, "TBL_ADDR after hresetn");
      read_expect(ADDR_TBL_LO, 32'h0, "TBL_DATA_LO after hresetn");
      read_expect(ADDR_CTRL, 32'h1, "run kept through hresetn");
    end
    finish_stream("workload with bus resets");
    set_run(1'b0);

    // hresetn at every hclk cycle of a CTRL write and of a table write
    for (int kind = 0; kind < 2; kind++) begin
      int length;
      transfer_length(kind, length);
      for (int offset = 0; offset < length + 2; offset++) begin
        logic [31:0] run_before;
        read_okay(ADDR_CTRL, run_before, "CTRL before sweep");
        if (kind == 1) begin
          logic [3:0] select;
          select = line_select(table_mem[offset]);
          write_expect(ADDR_TBL_ADDR, {17'b0, select, table_mem[offset][74:64]}, RESP_OKAY, "sweep TBL_ADDR");
          write_expect(ADDR_TBL_LO, table_mem[offset][31:0], RESP_OKAY, "sweep TBL_DATA_LO");
          id = ahb_send(1'b1, ADDR_TBL_HI, table_mem[offset][63:32]);
        end else begin
          id = ahb_send(1'b1, ADDR_CTRL, {31'b0, ~run_before[0]});
        end
        @(bus_tick);
        bus_cycles(offset);
        bus_reset_req = 1'b1;
        bus_cycles(4);
        id = ahb_send(1'b1, ADDR_TBL_ADDR, 32'h0000_0400 | offset);
        bus_reset_req = 1'b0;
        ahb_wait(id, resp, value);
        check(resp == RESP_OKAY, $sformatf("bus sweep %0d offset %0d: first write after hresetn ended %s", kind, offset, resp_text(resp)));
        read_expect(ADDR_TBL_ADDR, 32'h0000_0400 | offset, "TBL_ADDR written right after hresetn");
        if (kind == 1) begin
          wait_status(0, 1'b1, 200, "idle after bus sweep");
          table_rewrite(offset, RESP_OKAY, "table write after the sweep's hresetn");
        end else begin
          // the write may or may not have landed; the next one must
          set_run(~run_before[0]);
          wait_status(1, ~run_before[0], 100, "run after the sweep's hresetn");
          set_run(1'b0);
          wait_status(1, 1'b0, 100, "run clear again");
        end
      end
    end
    $display("cycle %0d: hresetn swept over CTRL and table writes", cycle);
  endtask

  // random traffic and bus accesses, then both resets at their shortest
  task automatic test_reset_both();
    int stream_start [LINKS];
    int resp;
    int id;
    logic [31:0] value;
    read_case("workload");
    load_tables(meta[0], "workload");
    load_streams(0);

    // both resets in each order, with an access on the first cycle after
    for (int order = 0; order < 3; order++) begin
      fork
        begin
          if (order == 1) bus_cycles(3);
          core_reset_req = 1'b1;
          core_cycles(32);
          core_reset_req = 1'b0;
        end
        begin
          if (order == 2) core_cycles(20);
          bus_reset_req = 1'b1;
          bus_cycles(4);
          id = ahb_send(1'b0, ADDR_ID, '0);
          bus_reset_req = 1'b0;
          ahb_wait(id, resp, value);
          check(resp == RESP_OKAY && value[31:16] == 16'hCFE0,
                $sformatf("both resets, order %0d: first read of ID gave %08h, %s", order, value, resp_text(resp)));
        end
      join
      id = ahb_send(1'b1, ADDR_CTRL, 32'h1);
      ahb_wait(id, resp, value);
      check(resp == RESP_OKAY || resp == RESP_ERROR, "CTRL write right after both resets");
      wait_core_ready($sformatf("both resets, order %0d", order));
      set_run(1'b0);
    end

    // random traffic ahead of the case: events of random length, tags older than its first
    for (int k = 0; k < LINKS; k++) begin
      int total;
      total = 0;
      for (int e = 0; e < 5; e++) begin
        int length;
        int last_at;
        logic [3:0] tag;
        tag = exp_event_tag_of_stream(k) - 4'd7 + 4'(e);
        case ($urandom_range(3))
          0: begin length = 256; last_at = 100 + $urandom_range(100); end
          1: begin length = 300; last_at = 256 + $urandom_range(40); end
          default: begin length = 256; last_at = 255; end
        endcase
        for (int i = 0; i < length; i++) begin
          logic [63:0] data;
          data = $urandom_range(9) == 0 ? {$urandom, $urandom} : 64'h0;
          word_buffer[total] = {3'b0, i == last_at || (e == 4 && i == length - 1), tag, data};
          total++;
        end
      end
      stream_start[k] = total;
      for (int i = 0; i < link_len[k]; i++) word_buffer[total + i] = link_mem[k][i];
      for (int i = 0; i < total + link_len[k]; i++) link_mem[k][i] = word_buffer[i];
      link_len[k] += total;
    end
    index_streams_with_offset(stream_start);
    for (int k = 0; k < LINKS; k++) begin
      link_pos[k] = 0;
      link_stop[k] = link_len[k];
    end
    rx_mode = RX_IGNORE;
    link_gap_pct = 20;
    out_ready_pct = 60;
    set_run(1'b1);
    for (int i = 0; i < 40; i++) begin
      int pick;
      pick = $urandom_range(5);
      case (pick)
        0: id = ahb_send(1'b0, 12'(4 * $urandom_range(5)), '0);
        1: id = ahb_send(1'b1, ADDR_TBL_ADDR, $urandom);
        2: id = ahb_send(1'b1, ADDR_TBL_LO, $urandom);
        3: id = ahb_send(1'b1, ADDR_CTRL, 32'h1);
        4: begin
          logic [11:0] addr;
          addr = 12'($urandom);
          id = ahb_send(addr[11:2] == 10'd5 ? 1'b0 : 1'($urandom), addr, $urandom, 3'($urandom));
        end
        default: id = ahb_send(1'b0, ADDR_STATUS, '0, 3'd2, 2'($urandom), 1'($urandom));
      endcase
      bus_cycles($urandom_range(30));
    end
    core_cycles($urandom_range(400));

    // both at their shortest, mid-traffic; each link sends the rest of its event, a word
    // already on the link included, and then the case
    core_reset_req = 1'b1;
    @(core_tick);
    for (int k = 0; k < LINKS; k++) begin
      if (link_pos[k] < stream_start[k]) begin
        // The case waits for the end of the reset, since a word taken before the reset
        // reaches the port may be lost with the event that it would start.
        link_stop[k] = stream_start[k];
        if (!ing_valid[k] && (link_pos[k] == 0 || link_mem[k][link_pos[k] - 1][68])) begin
          link_pos[k] = stream_start[k];
        end else begin
          int close;
          close = link_pos[k];
          while (close < stream_start[k] - 1 && !link_mem[k][close][68]) close++;
          link_skip_from[k] = close + 1;
          link_skip_to[k] = stream_start[k];
        end
      end
    end
    $display("cycle %0d: both resets after random traffic, links at %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
             link_pos[0], link_pos[1], link_pos[2], link_pos[3], link_pos[4], link_pos[5], link_pos[6], link_pos[7]);
    fork
      begin
        core_cycles(31);
        core_reset_req = 1'b0;
      end
      begin
        bus_cycles(5);
        bus_reset_req = 1'b1;
        bus_cycles(4);
        bus_reset_req = 1'b0;
      end
    join
    link_gap_pct = 0;
    out_ready_pct = 100;
    resync_event = 0;
    resync_content = 1'b1;
    resync_skip_limit = 3;
    resync_skipped = 0;
    rx_buffer.delete();
    rx_mode = RX_RESYNC;
    wait_core_ready("after both resets");
    set_run(1'b1);
    exp_len = exp_event_start[12];
    for (int k = 0; k < LINKS; k++) link_stop[k] = stream_start[k] + event_start(k, 12) - 0;
    finish_stream("case after random traffic and both resets");
    set_run(1'b0);
  endtask

  function automatic logic [3:0] exp_event_tag_of_stream(input int k);
    return link_len[k] != 0 ? link_mem[k][0][67:64] : 4'h0;
  endfunction

  // link event indices of the case part only, after random words were put ahead of it
  task automatic index_streams_with_offset(input int offset [LINKS]);
    for (int k = 0; k < LINKS; k++) begin
      link_events[k] = 0;
      for (int i = offset[k]; i < link_len[k]; i++) begin
        if (i == offset[k] || link_mem[k][i - 1][68]) begin
          if (link_events[k] < MAX_EVENTS) link_event_start[k][link_events[k]] = i - offset[k];
          link_events[k]++;
        end
      end
      if (link_events[k] < MAX_EVENTS) link_event_start[k][link_events[k]] = link_len[k] - offset[k];
    end
  endtask

  task automatic test_directed();
    int start;
    int resp;
    logic [31:0] value;

    // register map
    read_okay(ADDR_ID, value, "ID");
    write_expect(ADDR_ID, 32'hFFFF_FFFF, RESP_OKAY, "write of ID");
    read_expect(ADDR_ID, value, "ID after a write");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "write of STATUS");
    write_expect(ADDR_TBL_ADDR, 32'hFFFF_FFFF, RESP_OKAY, "TBL_ADDR all ones");
    read_expect(ADDR_TBL_ADDR, 32'h0000_7FFF, "TBL_ADDR unnamed bits");
    write_expect(ADDR_TBL_LO, 32'hA5A5_5A5A, RESP_OKAY, "TBL_DATA_LO");
    read_expect(ADDR_TBL_LO, 32'hA5A5_5A5A, "TBL_DATA_LO read back");
    write_expect(ADDR_TBL_ADDR, 32'h0000_0123, RESP_OKAY, "TBL_ADDR");
    write_expect(12'h018, 32'h1, RESP_ERROR, "address 0x018");
    write_expect(12'hFFC, 32'h1, RESP_ERROR, "address 0xFFC");
    write_expect(12'h00D, 32'h1, RESP_ERROR, "unaligned TBL_ADDR");
    ahb_wait(ahb_send(1'b1, ADDR_TBL_ADDR, 32'h55, 3'd1), resp, value);
    check(resp == RESP_ERROR, $sformatf("halfword write ended %s", resp_text(resp)));
    ahb_wait(ahb_send(1'b1, ADDR_CTRL, 32'h1, 3'd0), resp, value);
    check(resp == RESP_ERROR, $sformatf("byte write of CTRL ended %s", resp_text(resp)));
    ahb_wait(ahb_send(1'b0, ADDR_ID, 32'h0, 3'd3), resp, value);
    check(resp == RESP_ERROR, $sformatf("doubleword read ended %s", resp_text(resp)));
    ahb_wait(ahb_send(1'b0, 12'h01C, 32'h0), resp, value);
    check(resp == RESP_ERROR, $sformatf("read of 0x01C ended %s", resp_text(resp)));
    ahb_wait(ahb_send(1'b1, ADDR_TBL_ADDR, 32'h77, 3'd2, 2'b10, 1'b0), resp, value);
    ahb_wait(ahb_send(1'b1, ADDR_TBL_ADDR, 32'h66, 3'd2, 2'b00, 1'b1), resp, value);
    ahb_wait(ahb_send(1'b1, ADDR_TBL_ADDR, 32'h55, 3'd2, 2'b01, 1'b1), resp, value);
    read_expect(ADDR_TBL_ADDR, 32'h0000_0123, "TBL_ADDR after refused, unselected and idle transfers");
    read_expect(ADDR_CTRL, 32'h0, "CTRL after refused writes");
    // back-to-back transfers, a read right behind a write of the same register
    begin
      int ids [4];
      ids[0] = ahb_send(1'b1, ADDR_TBL_LO, 32'h1234_5678);
      ids[1] = ahb_send(1'b0, ADDR_TBL_LO, 32'h0);
      ids[2] = ahb_send(1'b1, ADDR_TBL_ADDR, 32'h0000_4321);
      ids[3] = ahb_send(1'b0, ADDR_TBL_ADDR, 32'h0);
      ahb_wait(ids[1], resp, value);
      check(resp == RESP_OKAY && value == 32'h1234_5678, $sformatf("TBL_DATA_LO read behind its write: %08h", value));
      ahb_wait(ids[3], resp, value);
      check(resp == RESP_OKAY && value == 32'h0000_4321, $sformatf("TBL_ADDR read behind its write: %08h", value));
    end
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, RESP_OKAY, "CTRL all ones");
    wait_status(1, 1'b1, 100, "run after all-ones write");
    read_expect(ADDR_CTRL, 32'h1, "CTRL unnamed bits");
    set_run(1'b0);
    wait_status(1, 1'b0, 100, "run clear");

    // empty events: one status word each, tags wrapping
    clear_streams();
    for (int e = 0; e < 20; e++) begin
      for (int k = 0; k < LINKS; k++) append_event(k, 4'(e + 9), 256, 255);
      expect_status(4'(e + 9), 1'b0, 1'b0, 1'b0);
    end
    index_streams();
    start_streams();
    out_ready_pct = 70;
    set_run(1'b1);
    finish_stream("empty events");

    // framing: short, long, a missing last flag and the realignment after it
    set_run(1'b0);
    clear_streams();
    for (int e = 0; e < 10; e++) begin
      for (int k = 0; k < LINKS; k++) begin
        if (e == 1 && k == 5) append_event(k, 4'(e), 100, 99);
        else if (e == 2 && k == 6) append_event(k, 4'(e), 300, 299);
        else if (e == 4 && k == 3) append_event(k, 4'(e), 256, -1);
        else append_event(k, 4'(e), 256, 255);
      end
      case (e)
        1: expect_status(4'(e), 1'b1, 1'b0, 1'b0);
        2: expect_status(4'(e), 1'b0, 1'b1, 1'b0);
        4: expect_status(4'(e), 1'b0, 1'b1, 1'b0);
        5: ;
        6: expect_status(4'(e), 1'b0, 1'b0, 1'b1);
        default: expect_status(4'(e), 1'b0, 1'b0, 1'b0);
      endcase
    end
    index_streams();
    start_streams();
    set_run(1'b1);
    finish_stream("framing of empty events");
    out_ready_pct = 100;

    // run cleared during a long event: ERROR until idle, then OKAY
    clear_streams();
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < LINKS; k++) append_event(k, 4'(e + 3), 256, 255);
      expect_status(4'(e + 3), 1'b0, 1'b0, 1'b0);
    end
    index_streams();
    start_streams(2);
    link_stop[4] = event_start(4, 1) + 37;
    start = cycle;
    while (link_pos[4] != link_stop[4]) begin
      if (cycle - start > 4000) fatal("link 4 did not reach its hold point");
      core_cycles(8);
    end
    set_run(1'b0);
    for (int i = 0; i < 8; i++) begin
      table_write(4'd2, 11'(i), 64'h0, RESP_ERROR, "table write during a held event");
      core_cycles(150);
    end
    link_stop[4] = event_start(4, 2);
    start = cycle;
    forever begin
      write_expect(ADDR_TBL_ADDR, 32'h0000_1005, RESP_OKAY, "TBL_ADDR");
      ahb_write(ADDR_TBL_HI, 32'h0, resp);
      if (resp == RESP_OKAY) break;
      check(resp == RESP_ERROR, $sformatf("table write ended %s", resp_text(resp)));
      if (cycle - start > 6000) fatal("table writes refused 6000 cycles after the held event ended");
    end
    read_okay(ADDR_STATUS, value, "STATUS after the first OKAY");
    check(value[0], $sformatf("table write ended OKAY before idle (STATUS %08h)", value));
    read_expect(ADDR_TBL_ADDR, 32'h0000_1006, "TBL_ADDR counted up");
    for (int k = 0; k < LINKS; k++) begin
      check(link_pos[k] == event_start(k, 2), $sformatf("link %0d at word %0d, expected %0d", k, link_pos[k], event_start(k, 2)));
    end
    release_links();
    set_run(1'b1);
    finish_stream("events around a held event");
    set_run(1'b0);

    // run cleared while one link is an event ahead, and the others' next event a single
    // word that both starts and ends it
    for (int ahead = 0; ahead < LINKS; ahead += LINKS - 1) begin
      lag_of_one(ahead);
    end

    // grower and merge orders that need neighbor words of their own
    next_case();
    run_case("candidates");
  endtask

  task automatic lag_of_one(input int ahead);
    int start;
    bit ready;
    string what;
    what = $sformatf("links one event behind link %0d", ahead);
    // the count of started events goes back to zero only with rst_n, and the framing
    // checks left link 3 an event short
    next_case();
    clear_streams();
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < LINKS; k++) begin
        if (e == 2 && k != ahead) append_event(k, 4'(e + 11 + ahead), 1, 0);
        else append_event(k, 4'(e + 11 + ahead), 256, 255);
      end
      expect_status(4'(e + 11 + ahead), e == 2, 1'b0, 1'b0);
    end
    index_streams();
    start_streams(2);
    link_stop[ahead] = event_start(ahead, 2) + 24;
    set_run(1'b1);
    start = cycle;
    do begin
      if (cycle - start > 6000) fatal({what, ": link did not start event 2"});
      core_cycles(4);
      ready = link_pos[ahead] > event_start(ahead, 2);
      for (int k = 0; k < LINKS; k++) begin
        if (k != ahead && link_pos[k] != event_start(k, 2)) ready = 1'b0;
      end
    end while (!ready);
    set_run(1'b0);
    release_links();
    wait_status(0, 1'b1, 6000, {what, ": idle after run cleared"});
    wait_output(exp_event_start[3], 4000, what);
    core_cycles(1000);
    for (int k = 0; k < LINKS; k++) begin
      check(link_pos[k] == event_start(k, 3),
            $sformatf("%s: link %0d stopped at word %0d, expected %0d (end of event 2)", what, k, link_pos[k], event_start(k, 3)));
    end
    check(exp_pos == exp_event_start[3], $sformatf("%s: output went past event 2 with run clear", what));
    set_run(1'b1);
    finish_stream(what);
    set_run(1'b0);
  endtask

  // Each round: link 3 loses the last flag of event A, which swallows its event B, so after
  // event C it has started one event fewer than the others. Run is then cleared with a table
  // write queued right behind, which would make the one seed cell of link 3's event D empty,
  // and link 3 is let go at one offset a round from the clear. Where the write ends with
  // ERROR because event D started, software recovers and repeats the write. In even rounds
  // run is set until the other links have sent D, with link 3 held after D, and cleared
  // again. Event E, a second cell event of link 3, then reads the table that the round leaves
  // in place. In odd rounds link 3 also sends E while run is set, and the other links send
  // their E only once run is cleared again. They must start it to meet link 3's, so that idle
  // rises and the write ends OKAY without rst_n, and rst_n then follows as a second recovery.
  localparam int RACE_LINK = 3;
  localparam int RACE_CELL = 37;
  localparam logic [15:0] RACE_ENERGY = 16'h0400;
  localparam logic [15:0] RACE_RECIP = 16'h1000;

  task automatic append_cell_event(input int k, input logic [3:0] tag, input int seed_cell, input logic [15:0] energy);
    for (int i = 0; i < 256; i++) begin
      logic [63:0] data;
      data = i == seed_cell / 4 ? 64'(energy) << (16 * (seed_cell % 4)) : 64'h0;
      link_mem[k][link_len[k]] = {3'b0, i == 255, tag, data};
      link_len[k]++;
    end
  endtask

  // a lone seed: the cluster sits on its cell, in eighths of a cell
  task automatic expect_cell_cluster(input logic [3:0] tag, input int k, input int seed_cell, input logic [15:0] energy);
    logic [13:0] weight;
    logic [9:0] col;
    logic [8:0] row;
    weight = 14'(1 + (energy >> 6));
    col = 10'(256 * (k % 4) + 8 * (seed_cell % 32));
    row = 9'(256 * (k / 4) + 8 * (seed_cell / 32));
    exp_mem[exp_len] = {1'b0, 7'd0, 3'(k), 1'b0, row, col, weight, 20'(energy)};
    exp_len++;
    exp_mem[exp_len] = {1'b1, 33'b0, 3'b0, 8'b0, 11'd1, 5'd1, tag};
    exp_len++;
  endtask

  // stream index of event e (0 A, 2 C, 3 D, 4 E, 5 the next A) of a round; link 3 frames A and B as one
  function automatic int round_start(input int k, input int round, input int e);
    if (k == RACE_LINK) return event_start(k, 4 * round + (e == 0 ? 0 : e - 1));
    return event_start(k, 5 * round + e);
  endfunction

  task automatic table_race(input int first_offset, input int last_offset, input int step);
    logic [3:0] select;
    logic [10:0] noise_addr;
    logic [63:0] seed_word;
    logic [63:0] empty_word;
    int rounds;

    select = 4'(RACE_LINK);
    noise_addr = 11'(RACE_CELL / 4);
    seed_word = 64'(RACE_RECIP) << (16 * (RACE_CELL % 4));
    empty_word = 64'h0;
    rounds = (last_offset - first_offset) / step + 1;

    table_write(select, noise_addr, seed_word, RESP_OKAY, "seed noise word");
    table_write(select, 11'h400 | 11'(RACE_CELL), 64'h0, RESP_OKAY, "empty neighbor word");

    clear_streams();
    for (int round = 0; round < rounds; round++) begin
      for (int e = 0; e < 5; e++) begin
        for (int k = 0; k < LINKS; k++) begin
          logic [3:0] tag;
          tag = 4'(5 * round + e);
          if (k == RACE_LINK && e == 0) append_event(k, tag, 256, -1);
          else if (k == RACE_LINK && e >= 3) append_cell_event(k, tag, RACE_CELL, RACE_ENERGY);
          else append_event(k, tag, 256, 255);
        end
      end
    end
    index_streams();
    for (int k = 0; k < LINKS; k++) begin
      link_pos[k] = 0;
      link_skip_from[k] = -1;
      link_skip_to[k] = -1;
    end
    exp_pos = 0;

    for (int round = 0; round < rounds; round++) begin
      logic [3:0] tag;
      int offset;
      int clear_id;
      int table_id;
      int resp;
      int start;
      int reads;
      bit started;
      bit written;
      bit sent_e;
      logic [31:0] value;
      tag = 4'(5 * round);
      offset = first_offset + round * step;

      // events A to C with run set
      rx_mode = RX_CHECK;
      for (int k = 0; k < LINKS; k++) link_stop[k] = round_start(k, round, 3);
      expect_status(tag, 1'b0, 1'b1, 1'b0);
      expect_status(tag + 4'd2, 1'b0, 1'b0, 1'b1);
      set_run(1'b1);
      wait_output(exp_len, 6000, $sformatf("race round %0d, events A to C", round));

      // run cleared, the table word right behind it, link 3 let go offset cycles after the clear
      write_expect(ADDR_TBL_ADDR, {17'b0, select, noise_addr}, RESP_OKAY, "race TBL_ADDR");
      write_expect(ADDR_TBL_LO, empty_word[31:0], RESP_OKAY, "race TBL_DATA_LO");
      clear_id = ahb_send(1'b1, ADDR_CTRL, 32'h0);
      table_id = ahb_send(1'b1, ADDR_TBL_HI, empty_word[63:32]);
      core_cycles(offset);
      link_stop[RACE_LINK] = round_start(RACE_LINK, round, 4);
      ahb_wait(clear_id, resp, value);
      check(resp == RESP_OKAY, $sformatf("race round %0d: run clear ended %s", round, resp_text(resp)));
      ahb_wait(table_id, resp, value);
      started = link_pos[RACE_LINK] > round_start(RACE_LINK, round, 3);
      $display("cycle %0d: round %0d, link %0d let go %0d cycles after the run clear: table write %s, event D %s",
               cycle, round, RACE_LINK, offset, resp_text(resp), started ? "started" : "not started");

      // a closed ingress starts nothing until run is set again
      if (resp == RESP_OKAY) begin
        core_cycles(300);
        check(link_pos[RACE_LINK] == round_start(RACE_LINK, round, 3),
              $sformatf("race round %0d: link %0d started event D with run clear after the table write ended OKAY",
                        round, RACE_LINK));
      end

      // event D reads the table in place when it started: the new one only if the write was taken
      if (resp == RESP_OKAY) expect_status(tag + 4'd3, 1'b0, 1'b0, 1'b0);
      else expect_cell_cluster(tag + 4'd3, RACE_LINK, RACE_CELL, RACE_ENERGY);
      written = resp == RESP_OKAY;
      sent_e = 1'b0;

      // a started event D holds the core busy, so software recovers and writes again
      if (!written && started) begin
        // link 3 needs at most 256 cycles to finish D, and one more event takes another 256
        start = cycle;
        reads = 0;
        while (cycle - start < 512) begin
          read_okay(ADDR_STATUS, value, "STATUS while event D waits");
          reads++;
          if (value[0]) begin
            fail($sformatf("race round %0d: STATUS reads %08h %0d cycles after the table write ended ERROR, with event D started on link %0d only",
                           round, value, cycle - start, RACE_LINK));
            break;
          end
        end
        check(link_pos[RACE_LINK] == round_start(RACE_LINK, round, 4),
              $sformatf("race round %0d: link %0d at word %0d after the idle check, expected %0d (end of event D)",
                        round, RACE_LINK, link_pos[RACE_LINK], round_start(RACE_LINK, round, 4)));

        set_run(1'b1);
        for (int k = 0; k < LINKS; k++) link_stop[k] = round_start(k, round, 4);
        if (round % 2) link_stop[RACE_LINK] = round_start(RACE_LINK, round, 5);
        wait_output(exp_len, 6000, $sformatf("race round %0d, event D in the recovery", round));
        if (round % 2) wait_links(6000, $sformatf("race round %0d, event E of link %0d in the recovery", round, RACE_LINK));
        set_run(1'b0);

        if (round % 2 == 0) begin
          // run toggle
          start = cycle;
          wait_status(0, 1'b1, 2000, $sformatf("race round %0d: idle after the recovery", round));
          $display("cycle %0d: round %0d, idle low over %0d STATUS reads, idle again %0d cycles after the recovery's run clear",
                   cycle, round, reads, cycle - start);
          table_write(select, noise_addr, empty_word, RESP_OKAY, $sformatf("race round %0d: table write after the recovery", round));
        end else begin
          // the others' event E after the clear, paired with link 3's, which read the old table
          expect_cell_cluster(tag + 4'd4, RACE_LINK, RACE_CELL, RACE_ENERGY);
          for (int k = 0; k < LINKS; k++) link_stop[k] = round_start(k, round, 5);
          start = hcycle;
          forever begin
            read_okay(ADDR_STATUS, value, "STATUS while event E goes through");
            if (value[0]) break;
            if (hcycle - start > 2000) begin
              fatal($sformatf("hclk cycle %0d: race round %0d: STATUS.idle still 0 %0d hclk cycles after the other links were let go with event E, run clear (links at %0d %0d %0d %0d %0d %0d %0d %0d)",
                              hcycle, round, hcycle - start, link_pos[0], link_pos[1], link_pos[2], link_pos[3],
                              link_pos[4], link_pos[5], link_pos[6], link_pos[7]));
            end
            bus_cycles(4);
          end
          for (int k = 0; k < LINKS; k++) begin
            check(link_pos[k] == round_start(k, round, 5),
                  $sformatf("race round %0d: link %0d at word %0d once idle, expected %0d (end of event E)",
                            round, k, link_pos[k], round_start(k, round, 5)));
          end
          check(exp_pos == exp_len, $sformatf("race round %0d: output at word %0d of %0d once idle", round, exp_pos, exp_len));
          table_write(select, noise_addr, empty_word, RESP_OKAY, $sformatf("race round %0d: table write after event E, no rst_n", round));
          $display("cycle %0d: round %0d, idle %0d hclk cycles after the other links were let go with event E, table write OKAY",
                   cycle, round, hcycle - start);

          // core reset
          next_case();
          rx_mode = RX_CHECK;
          table_write(select, noise_addr, empty_word, RESP_OKAY, $sformatf("race round %0d: table write after rst_n", round));
          sent_e = 1'b1;
        end
        written = 1'b1;
      end

      // event E, with event D unless the recovery sent them
      if (!sent_e) begin
        if (written) expect_status(tag + 4'd4, 1'b0, 1'b0, 1'b0);
        else expect_cell_cluster(tag + 4'd4, RACE_LINK, RACE_CELL, RACE_ENERGY);
        set_run(1'b1);
        for (int k = 0; k < LINKS; k++) link_stop[k] = round_start(k, round, 5);
        wait_output(exp_len, 6000, $sformatf("race round %0d, events D and E", round));
      end

      // every round starts from rst_n
      next_case();
      if (written) table_write(select, noise_addr, seed_word, RESP_OKAY, "seed noise word again");
    end
  endtask

  task automatic test_table_race();
    table_race(0, 30, 1);
  endtask

`include "cfe_port_tests.svh"

endmodule
