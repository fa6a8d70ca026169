  // run clear and closing of the ingress

  // After a run clear a link finishes the event it is in and starts at most two more, one
  // that the tag check drops and one that it pairs, while each slice still holds up to two
  // events. That is 3 x 256 link cycles and some 5 x 812 slice cycles (300 + 1024 / LANES at
  // two lanes), about 4,800 clk cycles; the bound is twice that, in hclk cycles.
  localparam int CLOSE_LIMIT = 5000;
  localparam int CLOSE_QUIET = 300;
  localparam int CLOSE_PARTNER_DELAY = 40;

  realtime close_hclk_rise = 0;
  realtime close_release_after = 0;
  bit      close_release_armed = 1'b0;
  int      close_release_count = 0;
  int      close_release_edge [LINKS];
  int      close_release_stop [LINKS];

  always @(posedge hclk) close_hclk_rise = $realtime;

  // link releases counted in clk edges from a given time, ahead of the link drivers
  always @(posedge clk) begin
    if (close_release_armed && $realtime > close_release_after) begin
      for (int k = 0; k < LINKS; k++) begin
        if (close_release_edge[k] == close_release_count) link_stop[k] = close_release_stop[k];
      end
      close_release_count++;
    end
  end

  function automatic string close_positions();
    return $sformatf("links at %0d %0d %0d %0d %0d %0d %0d %0d", link_pos[0], link_pos[1], link_pos[2],
                     link_pos[3], link_pos[4], link_pos[5], link_pos[6], link_pos[7]);
  endfunction

  task automatic close_wait_idle(output bit risen, output int waited);
    logic [31:0] status;
    int start;
    start = hcycle;
    risen = 1'b0;
    forever begin
      read_okay(ADDR_STATUS, status, "STATUS after the run clear");
      waited = hcycle - start;
      if (status[0]) begin
        risen = 1'b1;
        break;
      end
      if (waited > CLOSE_LIMIT) break;
      bus_cycles(4);
    end
  endtask

  // a noise word of slice 0; zero-energy events read no table
  task automatic close_table_write(output int resp);
    write_expect(ADDR_TBL_ADDR, 32'h0000_0010, RESP_OKAY, "closing TBL_ADDR");
    write_expect(ADDR_TBL_LO, 32'h0, RESP_OKAY, "closing TBL_DATA_LO");
    ahb_write(ADDR_TBL_HI, 32'h0, resp);
    if (resp == RESP_OKAY) shadow_store(4'd0, 11'h010, 64'h0);
  endtask

  // rst_n with the links' words withdrawn, since a part that did not close leaves words waiting
  task automatic close_recover();
    rx_mode = RX_IGNORE;
    core_reset_req = 1'b1;
    for (int k = 0; k < LINKS; k++) link_stop[k] = link_pos[k];
    core_cycles(10);
    ing_valid = '0;
    core_cycles(30);
    core_reset_req = 1'b0;
    @(core_tick);
    wait_core_ready("closing recovery");
  endtask

  // Run is cleared with the links still sending. Idle must rise, every link must stop after
  // the same event by tag, the output must end with that event, and a table write must end
  // OKAY without rst_n.
  task automatic close_while_sending(input string what, output bit closed);
    bit risen;
    int waited;
    int resp;
    logic [3:0] tag;
    closed = 1'b0;
    set_run(1'b0);
    close_wait_idle(risen, waited);
    close_table_write(resp);
    if (!risen || resp != RESP_OKAY) begin
      fail($sformatf("cycle %0d: %s: run cleared with the links sending, STATUS.idle %0s after %0d hclk cycles, table write ended %s (%s)",
                     cycle, what, risen ? "rose" : "still 0", waited, resp_text(resp), close_positions()));
      return;
    end

    tag = link_mem[0][link_pos[0] - 1][67:64];
    for (int k = 0; k < LINKS; k++) begin
      check(link_pos[k] > 0 && link_mem[k][link_pos[k] - 1][68],
            $sformatf("%s: link %0d stopped inside an event at word %0d", what, k, link_pos[k]));
      check(link_mem[k][link_pos[k] - 1][67:64] == tag,
            $sformatf("%s: link %0d stopped after an event with tag %0d, link 0 after tag %0d",
                      what, k, link_mem[k][link_pos[k] - 1][67:64], tag));
    end
    check(exp_pos > 0 && exp_mem[exp_pos - 1][64] && exp_mem[exp_pos - 1][3:0] == tag,
          $sformatf("%s: output at word %0d of %0d when the links stopped after tag %0d", what, exp_pos, exp_len, tag));

    // the table monitor fails any start in this stretch
    core_cycles(CLOSE_QUIET);
    $display("cycle %0d: %s: idle %0d hclk cycles after the run clear, every link after tag %0d (%s), table write OKAY",
             cycle, what, waited, tag, close_positions());
    closed = 1'b1;
  endtask

  // expected events out so far
  function automatic int close_event_index();
    for (int e = 0; e <= exp_events; e++) begin
      if (exp_event_start[e] >= exp_pos) return e;
    end
    return exp_events;
  endfunction

  task automatic close_begin(input string what);
    close_recover();
    clear_streams();
    $display("cycle %0d: %s", cycle, what);
  endtask

  task automatic close_finish(input string what);
    set_run(1'b1);
    release_links();
    finish_stream(what);
    set_run(1'b0);
  endtask

  // One link L shows its next event at a given clk edge after the address phase of the run
  // clear, and the other links show the same event 40 cycles later. L's start either counts,
  // and the others follow it, or it is refused; idle must rise either way. In a late round L
  // shows its event only after the clear has ended, when no other link holds one, so it must
  // be refused.
  task automatic close_start_round(input int round, input int offset, input bit late);
    int first_link;
    int id;
    int resp;
    int waited;
    bit risen;
    bit started;
    real phase;
    string what;
    logic [31:0] value;
    first_link = offset % LINKS;
    what = late ? $sformatf("late start, %0d cycles after the run clear ended, link %0d", offset, first_link)
                : $sformatf("start sweep, offset %0d, link %0d", offset, first_link);
    wait_status(0, 1'b1, 2000, {what, ": idle with run set"});

    // run clear, its address phase on the next hclk edge and away from the clk edges
    do begin
      @(bus_tick);
      close_release_after = close_hclk_rise + hclk_period;
      phase = close_release_after / clk_period - $rtoi(close_release_after / clk_period);
    end while (phase < 0.25 || phase > 0.75);
    close_release_count = 0;
    for (int k = 0; k < LINKS; k++) begin
      close_release_edge[k] = k == first_link ? offset : offset + CLOSE_PARTNER_DELAY;
      close_release_stop[k] = event_start(k, round + 1);
    end
    close_release_armed = !late;
    id = ahb_send(1'b1, ADDR_CTRL, 32'h0);
    ahb_wait(id, resp, value);
    check(resp == RESP_OKAY, $sformatf("%s: run clear ended %s", what, resp_text(resp)));
    if (late) begin
      close_release_after = $realtime;
      close_release_armed = 1'b1;
    end
    while (close_release_count <= offset + CLOSE_PARTNER_DELAY) @(core_tick);
    close_release_armed = 1'b0;

    close_wait_idle(risen, waited);
    started = link_pos[first_link] > event_start(first_link, round);
    close_table_write(resp);
    if (!risen || resp != RESP_OKAY) begin
      fail($sformatf("cycle %0d: %s, hclk edge at %0.3f of the clk cycle: event %0s, STATUS.idle %0s after %0d hclk cycles, table write ended %s (%s)",
                     cycle, what, phase, started ? "started" : "not started", risen ? "rose" : "still 0", waited,
                     resp_text(resp), close_positions()));
      close_recover();
      for (int k = 0; k < LINKS; k++) begin
        link_pos[k] = event_start(k, round);
        link_stop[k] = event_start(k, round + 1);
      end
      rx_buffer.delete();
      resync_event = round;
      resync_content = 1'b1;
      resync_skip_limit = 0;
      resync_skipped = 0;
      rx_mode = RX_RESYNC;
      set_run(1'b1);
      wait_output(exp_event_start[round + 1], 4000, {what, ": after rst_n"});
      return;
    end

    // every link took the event, or none did
    for (int k = 0; k < LINKS; k++) begin
      check(link_pos[k] == event_start(k, started ? round + 1 : round),
            $sformatf("%s: link %0d at word %0d with the event %0s on link %0d", what, k, link_pos[k],
                      started ? "started" : "refused", first_link));
    end
    check(exp_pos == exp_event_start[started ? round + 1 : round],
          $sformatf("%s: output at word %0d once idle, event %0s", what, exp_pos, started ? "started" : "refused"));
    check(!late || !started, $sformatf("%s: the event started with run clear and no other link holding one", what));

    // the table monitor fails any start in this stretch, since the ingress stays closed
    core_cycles(CLOSE_QUIET);
    $display("cycle %0d: %s, hclk edge at %0.3f of the clk cycle: event %0s, idle %0d hclk cycles after the clear, table write OKAY",
             cycle, what, phase, started ? "started, partners followed" : "refused", waited);

    set_run(1'b1);
    wait_output(exp_event_start[round + 1], 4000, what);
  endtask

  task automatic close_start_sweep(input int first_offset, input int last_offset, input int late_offset);
    int rounds;
    rounds = last_offset - first_offset + 1;
    clear_streams();
    for (int e = 0; e <= rounds; e++) begin
      for (int k = 0; k < LINKS; k++) append_event(k, 4'(e + 1), 256, 255);
      expect_status(4'(e + 1), 1'b0, 1'b0, 1'b0);
    end
    index_streams();
    start_streams(0);
    set_run(1'b1);
    for (int round = 0; round < rounds; round++) begin
      close_start_round(round, first_offset + round, 1'b0);
    end
    close_start_round(rounds, late_offset, 1'b1);
    finish_stream("start sweep");
    set_run(1'b0);
  endtask

  // Link 0 has sent event T, or T and the first 100 words of T + 1, when rst_n comes, and
  // the other links have not begun T. The tag check drops their T after the reset.
  task automatic close_reset_ahead(input bit partial);
    localparam int T = 1;
    string what;
    bit closed;
    what = partial ? "link 0 ahead by T and part of T + 1 at rst_n" : "link 0 ahead by event T at rst_n";
    close_begin(what);
    for (int e = 0; e < 7; e++) begin
      for (int k = 0; k < LINKS; k++) append_event(k, 4'(e + 3), 256, 255);
      if (e != T) expect_status(4'(e + 3), partial && e == T + 1, 1'b0, e == T + 1);
    end
    index_streams();
    start_streams(T);
    link_stop[0] = event_start(0, T + 1) + (partial ? 100 : 0);
    set_run(1'b1);
    wait_output(exp_event_start[T], 6000, {what, ": events before T"});
    wait_links(6000, {what, ": link 0 through T"});

    core_reset(32);
    wait_core_ready({what, ": after rst_n"});
    set_run(1'b1);
    release_links();
    wait_output(exp_event_start[T + 2], 8000, {what, ": two events after rst_n"});
    close_while_sending(what, closed);
    if (closed) close_finish(what);
  endtask

  // One event of link L carries a last flag at word 100 and again at word 256.
  task automatic close_split_event();
    localparam int T = 1;
    localparam int SPLIT_LINK = 6;
    string what;
    bit closed;
    what = $sformatf("event T split in two on link %0d", SPLIT_LINK);
    close_begin(what);
    for (int e = 0; e < 7; e++) begin
      for (int k = 0; k < LINKS; k++) begin
        if (k == SPLIT_LINK && e == T) begin
          append_event(k, 4'(e + 7), 100, 99);
          append_event(k, 4'(e + 7), 156, 155);
        end else begin
          append_event(k, 4'(e + 7), 256, 255);
        end
      end
      expect_status(4'(e + 7), e == T, 1'b0, e == T + 1);
    end
    index_streams();
    start_streams();
    set_run(1'b1);
    wait_output(exp_event_start[T + 3], 8000, {what, ": events through T + 2"});
    close_while_sending(what, closed);
    if (closed) close_finish(what);
  endtask

  // Link L never sends event T. With reset_after set, L has also sent all of its next event
  // U = T + 1 when run is cleared and rst_n follows, while the other links are held before U;
  // after the reset L goes on with U + 1 and the others with U.
  task automatic close_lost_event(input int lost_link, input bit reset_after);
    localparam int T = 1;
    localparam int U = 2;
    string what;
    bit closed;
    what = reset_after ? $sformatf("link %0d lost event T, rst_n after its event U", lost_link)
                       : $sformatf("link %0d lost event T", lost_link);
    close_begin(what);
    for (int e = 0; e < 10; e++) begin
      for (int k = 0; k < LINKS; k++) begin
        if (!(k == lost_link && e == T)) append_event(k, 4'(e + 11), 256, 255);
      end
      if (e == U + 1 && reset_after) expect_status(4'(e + 11), 1'b0, 1'b0, 1'b1);
      else if (e == T + 1 && !reset_after) expect_status(4'(e + 11), 1'b0, 1'b0, 1'b1);
      else if (e != T && !(reset_after && e == U)) expect_status(4'(e + 11), 1'b0, 1'b0, 1'b0);
    end
    index_streams();
    start_streams();

    // L has no event T, so its stream index U is the end of its event U
    if (reset_after) begin
      for (int k = 0; k < LINKS; k++) link_stop[k] = event_start(k, U);
      set_run(1'b1);
      wait_output(exp_event_start[1], 6000, {what, ": event 0"});
      wait_links(6000, {what, ": link through U, the others before it"});
      set_run(1'b0);
      core_cycles(500);
      core_reset(32);
      wait_core_ready({what, ": after rst_n"});
      release_links();
    end

    set_run(1'b1);
    wait_output(exp_event_start[3], 8000, {what, ": three events"});
    close_while_sending({what, ", first clear"}, closed);
    if (!closed) return;
    set_run(1'b1);
    wait_output(exp_event_start[close_event_index() + 2], 8000, {what, ": two events more"});
    close_while_sending({what, ", second clear"}, closed);
    if (closed) close_finish(what);
  endtask

  task automatic test_closing();
    close_start_sweep(0, 12, 20);
    close_reset_ahead(1'b0);
    close_reset_ahead(1'b1);
    close_split_event();
    close_lost_event(2, 1'b0);
    close_lost_event(5, 1'b1);
  endtask
