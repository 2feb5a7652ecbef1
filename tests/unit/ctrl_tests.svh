// Burst controller unit tests

  // load the records a test uses
  task automatic initialize_records(int first_onu, int count);
    for (int onu = first_onu; onu < first_onu + count; onu++) begin
      write_record(onu, initial_record(onu));
    end
  endtask

  task automatic check_records(int first_onu, int count);
    for (int onu = first_onu; onu < first_onu + count; onu++) begin
      check_record(onu);
    end
  endtask

  // sixteen grants back to back, then a second burst on four channels
  task automatic test_back_to_back();
    int longest;
    start_test("grants back to back");
    initialize_records(1, 16);
    for (int c = 0; c < 16; c++) begin
      grant(c, 1 + c, 200, 40, c % 8, OUTCOME_DETECTED);
    end
    for (int c = 0; c < 4; c++) begin
      grant(c, 1 + c, 280, 40, 3, OUTCOME_DETECTED);
    end
    while (grant_words.size() != 0) begin
      @(posedge clk);
    end
    longest = 0;
    for (int i = 1; i < grant_accept_cycle.size(); i++) begin
      if (grant_accept_cycle[i] - grant_accept_cycle[i-1] > longest) begin
        longest = grant_accept_cycle[i] - grant_accept_cycle[i-1];
      end
    end
    $display("  20 grants accepted in %0d cycles, longest gap %0d", grant_accept_cycle[19] - grant_accept_cycle[0] + 1,
             longest);
    if (grant_accept_cycle[19] - grant_accept_cycle[0] > 40) begin
      fail("grant link too slow");
    end
    wait_frame(420);
    finish_test();
    check_records(1, 16);
  endtask

  // queue fills, the link holds back, and a reset empties it
  task automatic test_queue_full();
    start_test("queue full and reset in traffic");
    for (int i = 0; i < 140; i++) begin
      grant(5, 200, 1000 + 60 * i, 17, 0, OUTCOME_NONE);
    end
    wait_cycles(900);
    $display("  %0d grants accepted, QUEUE %0d, ready %0b", grant_accept_cycle.size(), queued, grant_ready);
    if (queued != 8'd129 || grant_accept_cycle.size() != 132 || grant_ready) begin
      fail("queue not full as expected");
    end
    if (lane_open != 4'b0010) begin
      fail($sformatf("lane_open %b with channel 5 queued", lane_open));
    end
    grant_words.delete();
    reset(16);
    wait_cycles(8);
    if (queued != 8'd0 || lane_open != 4'd0 || !grant_ready) begin
      fail("queue not empty after reset");
    end
    plans.delete();
    finish_test();
  endtask

  // a late grant, grants missed behind the head, and a closed lane opened by a waiting grant
  task automatic test_head_of_line();
    bit lane_seen;
    start_test("head of line wait, late and missed grants");
    initialize_records(20, 5);
    wait_frame(20);
    if (lane_open[3]) begin
      fail("lane 3 open before its grants");
    end
    grant(7, 24, 140, 40, 0, OUTCOME_MISSED);
    grant(0, 20, 200, 40, 16, OUTCOME_DETECTED);
    grant(0, 21, 215, 40, 0, OUTCOME_MISSED);
    grant(13, 22, 220, 40, 0, OUTCOME_MISSED);
    grant(14, 23, 300, 40, 5, OUTCOME_DETECTED);
    swap_expected(0, 0, 1);
    wait_cycles(40);
    lane_seen = 1'b1;
    while (cycle < 4 * 380) begin
      @(posedge clk);
      if (!lane_open[3]) begin
        lane_seen = 1'b0;
      end
    end
    if (!lane_seen) begin
      fail("lane 3 closed while its grant waited or ran");
    end
    wait_frame(430);
    if (lane_open != 4'd0) begin
      fail($sformatf("lanes %b open after every burst", lane_open));
    end
    finish_test();
    check_records(20, 5);
  endtask

  // the late flag at a lead of exactly 128 frames, also for a word that moves in a frame's last cycle
  task automatic wait_until_cycle(int target);
    do begin
      @(posedge clk);
      #1;
    end while (cycle != target);
  endtask

  task automatic test_late_boundary();
    start_test("late flag at the boundary");
    initialize_records(25, 4);
    wait_until_cycle(4 * 30 + 1);
    grant(8, 25, 158, 40, 3, OUTCOME_DETECTED);
    wait_until_cycle(4 * 30 + 2);
    grant(9, 26, 157, 40, 3, OUTCOME_MISSED);
    wait_until_cycle(4 * 31 + 3);
    grant(10, 27, 159, 40, 3, OUTCOME_DETECTED);
    wait_until_cycle(4 * 32);
    grant(11, 28, 159, 40, 3, OUTCOME_MISSED);
    wait_cycles(4);
    if (grant_accept_cycle.size() != 4 || grant_accept_cycle[0] != 121 || grant_accept_cycle[1] != 122
        || grant_accept_cycle[2] != 127 || grant_accept_cycle[3] != 128) begin
      fail("grants not accepted in the planned cycles");
    end
    wait_frame(300);
    finish_test();
    check_records(25, 4);
  endtask

  // grants that reach the head around their window opening, on each position of a lane
  task automatic test_window_boundary();
    int missed_count;
    int channel;
    missed_count = 0;
    for (int position = 0; position < 4; position++) begin
      channel = 12 + position;
      for (int start = 223; start <= 228; start++) begin
        start_test($sformatf("head reaches the window boundary, channel %0d start %0d", channel, start));
        initialize_records(20, 2);
        initialize_records(29, 1);
        grant(0, 20, 200, 40, 16, OUTCOME_DETECTED);
        grant(0, 21, 210, 40, 0, OUTCOME_MISSED);
        void'(add_plan(channel, 29, start, 40, 4, OUTCOME_NONE));
        grant_words.push_back(grant_word(channel, 29, start, 40));
        swap_expected(0, 0, 1);
        wait_frame(260);
        if (!pop_outcome.exists({32'(channel), 32'(start)})) begin
          fail("boundary grant never popped");
        end else if (pop_outcome[{32'(channel), 32'(start)}]) begin
          expected_reports[channel].push_back(report_word(channel, 29, STATUS_MISSED, start, 0, 0));
          missed_count++;
        end else begin
          plans[2].outcome = OUTCOME_DETECTED;
          expected_reports[channel].push_back(report_word(channel, 29, STATUS_DETECTED, plans[2].best,
                                                          plans[2].freq, plans[2].peak));
        end
        wait_frame(380);
        finish_test();
      end
    end
    $display("  %0d of 24 boundary grants missed", missed_count);
    if (missed_count == 0 || missed_count == 24) begin
      fail("window boundary not reached");
    end
  endtask

  // acquisition busy at S + 8, and a silent ONU followed by a detected one
  task automatic test_busy_and_silent();
    start_test("missed at window open, silent ONU");
    initialize_records(30, 5);
    grant(3, 30, 200, 17, 14, OUTCOME_DETECTED);
    grant(6, 33, 200, 40, 0, OUTCOME_SILENT);
    grant(3, 31, 249, 20, 0, OUTCOME_MISSED);
    grant(6, 34, 260, 30, 4, OUTCOME_DETECTED);
    grant(3, 32, 300, 20, 2, OUTCOME_DETECTED);
    swap_expected(3, 0, 1);
    wait_frame(420);
    finish_test();
    check_records(30, 5);
  endtask

  // all sixteen channels end in one frame and start again one guard later
  task automatic turnover_grants();
    initialize_records(40, 16);
    for (int c = 0; c < 16; c++) begin
      grant(c, 40 + c, 200, 40, 6, OUTCOME_DETECTED);
    end
    for (int c = 0; c < 16; c++) begin
      grant(c, 40 + c, 272, 40, 6, OUTCOME_DETECTED);
    end
  endtask

  task automatic test_turnover();
    int writebacks;
    int reloads;
    int first_writeback;
    int last_reload;
    int first_takeover;
    start_test("sixteen channels turn over in one guard");
    ready_mode = 1;
    turnover_grants();
    wait_frame(300);
    writebacks = 0;
    reloads = 0;
    first_takeover = 0;
    while (cycle < 4 * 360) begin
      @(posedge clk);
      if (wb_valid != 4'd0 && writebacks == 0) begin
        first_writeback = cycle;
      end
      writebacks += $countones(wb_valid);
      if (u_ctrl.reload_load != 16'd0) begin
        reloads += $countones(u_ctrl.reload_load);
        last_reload = cycle;
      end
      if (trk_first != 4'd0 && first_takeover == 0) begin
        first_takeover = cycle;
      end
    end
    $display("  %0d write-backs from cycle %0d, %0d reloads done by cycle %0d, first takeover in cycle %0d",
             writebacks, first_writeback, reloads, last_reload, first_takeover);
    if (writebacks != 16 || reloads != 16 || last_reload >= first_takeover) begin
      fail("guard swap incomplete before takeover");
    end
    wait_frame(420);
    finish_test();
    check_records(40, 16);
  endtask

  // a reload that waits for another channel's write-back, and one that cannot wait
  task automatic test_same_onu();
    start_test("reload against another channel's burst of the same ONU");
    initialize_records(50, 1);
    initialize_records(60, 1);
    grant(1, 50, 200, 60, 6, OUTCOME_DETECTED);
    grant(2, 60, 200, 40, 2, OUTCOME_DETECTED);
    void'(add_plan(9, 50, 240, 40, 8, OUTCOME_STALE));
    plans[plans.size() - 1].check_record = 1'b1;
    plans[plans.size() - 1].load_record = initial_record(50)[59:0];
    grant_words.push_back(grant_word(9, 50, 240, 40));
    grant(10, 60, 270, 40, 10, OUTCOME_DETECTED);
    wait_frame(420);
    finish_test();
    check_records(50, 1);
    check_records(60, 1);
  endtask

  // record commands against live ONUs wait for the write-back
  task automatic test_record_live();
    logic [127:0] value;
    logic [127:0] written;
    int finished;
    start_test("record commands against live ONUs");
    initialize_records(70, 2);
    grant(4, 70, 200, 60, 4, OUTCOME_DETECTED);
    grant(5, 71, 200, 80, 4, OUTCOME_DETECTED);
    wait_frame(300);
    written = {32'd0, 32'h1234_5678, 4'd0, 12'h321, 24'hABCDEF, 24'h13579B};
    write_record(70, written);
    finished = cycle / 4;
    $display("  write to live ONU 70 done in frame %0d", finished);
    if (finished < 336) begin
      fail("record write did not wait for the write-back");
    end
    record_command(71, 1'b0, '0, value);
    finished = cycle / 4;
    $display("  read of live ONU 71 done in frame %0d", finished);
    if (finished < 356 || value !== records[71]) begin
      fail($sformatf("record read of live ONU 71: %h in frame %0d", value, finished));
    end
    wait_frame(400);

    // a command written while one is busy is ignored
    @(negedge clk);
    rec_cmd_valid = 1'b1;
    rec_cmd_onu = 8'd70;
    rec_cmd_write = 1'b0;
    @(negedge clk);
    rec_cmd_onu = 8'd71;
    rec_cmd_write = 1'b1;
    rec_cmd_data = '1;
    @(negedge clk);
    rec_cmd_valid = 1'b0;
    while (rec_busy) begin
      @(negedge clk);
    end
    if (rec_read_data !== records[70]) begin
      fail("first of two commands did not run");
    end
    wait_frame(420);
    finish_test();
    check_records(70, 2);
  endtask

  // a register write between reload and takeover waits for the write-back
  task automatic test_register_owner();
    logic [127:0] pattern;
    int finished;
    start_test("register write between reload and takeover");
    initialize_records(7, 1);
    grant(9, 7, 200, 64, 4, OUTCOME_DETECTED);
    wait_frame(240);
    pattern = {32'd0, 32'h0BAD_CAFE, 4'd0, 12'h5A5, 24'h123456, 24'h654321};
    write_record(7, pattern);
    finished = cycle / 4;
    $display("  write of ONU 7 done in frame %0d", finished);
    if (finished < 340) begin
      fail("record write did not wait for the owner's write-back");
    end
    wait_frame(380);
    finish_test();
    check_records(7, 1);
  endtask

  // takeover into a tracking stage that is still busy, and the same with a short guard
  task automatic test_busy_tracker();
    start_test("takeover into a busy tracking stage");
    initialize_records(1, 2);
    grant(4, 1, 200, 100, 4, OUTCOME_DETECTED);
    grant(4, 2, 300, 40, 4, OUTCOME_BUSY);
    wait_frame(460);
    finish_test();
    check_records(1, 2);

    start_test("short guard on one channel");
    initialize_records(1, 2);
    grant(4, 1, 200, 100, 4, OUTCOME_DETECTED);
    grant(4, 2, 316, 40, 4, OUTCOME_DETECTED);
    wait_frame(480);
    finish_test();
    check_records(1, 2);
  endtask

  // a reload past its deadline starts from the record as it stands and is not written back
  task automatic test_deadline();
    int stale_count;
    start_test("reload deadline");
    initialize_records(7, 1);
    grant(3, 7, 200, 60, 4, OUTCOME_DETECTED);
    void'(add_plan(9, 7, 269, 40, 4, OUTCOME_STALE));
    plans[1].check_record = 1'b1;
    plans[1].load_record = initial_record(7)[59:0];
    grant_words.push_back(grant_word(9, 7, 269, 40));
    wait_frame(460);
    finish_test();
    check_records(7, 1);

    // the second burst around the point where the first one's write-back meets the deadline, on
    // each position of a lane
    stale_count = 0;
    for (int position = 0; position < 4; position++) begin
      for (int gap = 13; gap <= 16; gap++) begin
        start_test($sformatf("reload deadline, channel %0d %0d frames after the other burst", 8 + position, gap));
        initialize_records(7, 1);
        grant(3, 7, 200, 60, 4, OUTCOME_DETECTED);
        void'(add_plan(8 + position, 7, 259 + gap, 40, 4, OUTCOME_EITHER));
        plans[1].load_record = initial_record(7)[59:0];
        grant_words.push_back(grant_word(8 + position, 7, 259 + gap, 40));
        wait_frame(400);
        if (plans[1].outcome == OUTCOME_STALE) begin
          stale_count++;
        end
        expected_reports[8 + position].push_back(report_word(8 + position, 7, plans[1].outcome == OUTCOME_STALE
                                                             ? STATUS_STALE : STATUS_DETECTED, plans[1].best,
                                                             plans[1].freq, plans[1].peak));
        wait_frame(460);
        finish_test();
        check_records(7, 1);
      end
    end
    $display("  %0d of 16 started from a stale record", stale_count);
    if (stale_count == 0 || stale_count == 16) begin
      fail("deadline not reached");
    end
  endtask

  // one ONU detected on two channels at once: one reload wins, the other burst is stale
  task automatic test_two_owners();
    int fresh;
    start_test("one ONU detected on two channels at once");
    initialize_records(80, 1);
    void'(add_plan(5, 80, 200, 40, 6, OUTCOME_NONE));
    void'(add_plan(6, 80, 200, 60, 6, OUTCOME_NONE));
    grant_words.push_back(grant_word(5, 80, 200, 40));
    grant_words.push_back(grant_word(6, 80, 200, 60));
    wait_frame(400);
    fresh = -1;
    for (int i = 0; i < 2; i++) begin
      if (received_reports[5 + i].size() != 1) begin
        fail("missing report");
      end else if (received_reports[5 + i][0][13:12] == STATUS_DETECTED) begin
        fresh = (fresh < 0) ? i : 2;
      end else if (received_reports[5 + i][0][13:12] != STATUS_STALE) begin
        fail("report neither fresh nor stale");
      end
    end
    $display("  fresh burst on channel %0d", fresh + 5);
    if (fresh < 0 || fresh > 1) begin
      fail("not exactly one fresh burst");
    end else begin
      records[80] = plans[fresh].frozen;
      for (int i = 0; i < 2; i++) begin
        expected_reports[5 + i].push_back(report_word(5 + i, 80, (i == fresh) ? STATUS_DETECTED : STATUS_STALE,
                                                      plans[i].best, plans[i].freq, plans[i].peak));
      end
    end
    finish_test();
    check_records(80, 1);
  endtask

  // reset while the write-backs of a full turnover are under way
  task automatic test_reset_midswap();
    logic [127:0] previous [16];
    logic [127:0] value;
    for (int offset = 0; offset < 60; offset += 3) begin
      start_test($sformatf("reset in mid-swap, %0d cycles after the first write-back", offset));
      turnover_grants();
      for (int c = 0; c < 16; c++) begin
        previous[c] = records[40 + c];
      end
      wait_until_cycle(4 * 318 + offset);
      reset(16);
      clear_lanes();
      plans.delete();
      grant_words.delete();
      wait_cycles(4);
      if (queued != 8'd0 || report_valid || perm_table != 64'hFEDC_BA98_7654_3210 || perm_status != 3'd0
          || dropped != 16'd0 || timebase > 32'd1) begin
        fail("state not cleared by reset");
      end
      wait_cycles(8);
      if (lane_open != 4'd0) begin
        fail("lanes open after reset");
      end

      // each record wholly old or wholly new
      for (int c = 0; c < 16; c++) begin
        record_command(40 + c, 1'b0, '0, value);
        if (value !== previous[c] && value !== records[40 + c]) begin
          fail($sformatf("record %0d torn by reset: %h", 40 + c, value));
        end
        records[40 + c] = value;
      end

      // every ONU tracked again from its record
      for (int c = 0; c < 16; c++) begin
        expected_reports[c].delete();
        received_reports[c].delete();
        grant(c, 40 + c, 200, 40, 3, OUTCOME_DETECTED);
      end
      wait_frame(340);
      finish_test();
      check_records(40, 16);
    end
  endtask

  // permutation apply refused and accepted
  task automatic apply_table(logic [63:0] table_value, output logic [2:0] status);
    @(negedge clk);
    perm_shadow = table_value;
    wait_cycles(2);
    @(negedge clk);
    perm_apply = 1'b1;
    @(negedge clk);
    perm_apply = 1'b0;
    wait_cycles(8);
    status = perm_status;
  endtask

  task automatic test_apply();
    logic [2:0]  status;
    logic [63:0] swapped;
    int          changed;
    start_test("permutation apply refused and accepted");
    initialize_records(90, 2);
    apply_table(64'hFEDC_BA98_7654_3200, status);
    $display("  table not one to one: status %b", status);
    if (status != 3'b010 || perm_table != 64'hFEDC_BA98_7654_3210) begin
      fail("apply of a table that is not one to one not refused");
    end
    grant(5, 90, 200, 40, 3, OUTCOME_DETECTED);
    wait_frame(260);
    apply_table(64'hFEDC_BA98_7564_3210, status);
    $display("  slot of a live channel moved: status %b", status);
    if (status != 3'b010) begin
      fail("apply over a live burst not refused");
    end
    swapped = 64'hFEDC_BA98_7654_3201;
    @(negedge clk);
    perm_shadow = swapped;
    wait_cycles(2);
    @(negedge clk);
    perm_apply = 1'b1;
    @(negedge clk);
    perm_apply = 1'b0;
    while (perm_table != swapped) begin
      @(posedge clk);
    end
    changed = cycle;
    $display("  idle slots swapped: table changed in cycle %0d", changed);
    if (changed % 4 != 0) begin
      fail("table changed inside a frame");
    end
    wait_cycles(2);
    if (perm_status != 3'b101) begin
      fail($sformatf("status %b after an accepted apply", perm_status));
    end
    apply_table(64'hFEDC_BA98_7654_2301, status);
    if (status != 3'b011) begin
      fail($sformatf("apply while the tracker side is pending gave status %b", status));
    end
    while (perm_status[0]) begin
      @(posedge clk);
    end
    $display("  tracker side followed after %0d cycles", cycle - changed);
    grant(0, 91, cycle / 4 + 140, 40, 5, OUTCOME_DETECTED);
    wait_frame(cycle / 4 + 260);
    finish_test();
    check_records(90, 2);
  endtask

  // full report queue drops and counts
  task automatic test_dropped();
    start_test("report queue full");
    ready_mode = 2;
    wait_frame(20);
    for (int i = 0; i < 20; i++) begin
      void'(add_plan(i % 16, 100 + i, 50, 40, 0, OUTCOME_NONE));
      grant_words.push_back(grant_word(i % 16, 100 + i, 50, 40));
      if (i < 17) begin
        expected_reports[i % 16].push_back(report_word(i % 16, 100 + i, STATUS_MISSED, 50, 0, 0));
      end
    end
    wait_cycles(400);
    $display("  DROPPED %0d", dropped);
    if (dropped != 16'd3) begin
      fail($sformatf("DROPPED %0d, expected 3", dropped));
    end
    ready_mode = 1;
    wait_cycles(200);
    finish_test();
  endtask

  // watchdog for a test that waits forever
  initial begin
    #(2000 * 1000 * 1000);
    $fatal(1, "FAIL ctrl unit testbench: time limit");
  end

  initial begin
    $display("ctrl unit testbench");
    test_back_to_back();
    test_queue_full();
    test_head_of_line();
    test_late_boundary();
    test_window_boundary();
    test_busy_and_silent();
    test_turnover();
    test_same_onu();
    test_record_live();
    test_register_owner();
    test_busy_tracker();
    test_deadline();
    test_two_owners();
    test_reset_midswap();
    test_apply();
    test_dropped();
    $display("%0d pops checked, %0d missed", pops_moved + pops_missed, pops_missed);
    if (errors != 0) begin
      $fatal(1, "FAIL ctrl unit testbench: %0d errors", errors);
    end
    $display("PASS ctrl unit testbench");
    $finish;
  end
