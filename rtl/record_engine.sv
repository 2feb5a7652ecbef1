// ONU record write-back, reload and register access
module record_engine (
  input  logic         clk,
  input  logic         rst,

  // last cycle before the timebase steps to a multiple of 128 frames
  input  logic         timebase_mark,

  // write-back of each lane's selected slot
  input  logic [3:0]   lane_writeback,
  input  logic [31:0]  writeback_onu,
  input  logic [95:0]  writeback_phase,
  input  logic [95:0]  writeback_freq,
  input  logic [47:0]  writeback_gain,
  input  logic [127:0] writeback_frame,
  output logic [3:0]   writeback_taken,
  input  logic [15:0]  writeback_issue,
  input  logic [1:0]   writeback_select,

  // slot state
  input  logic [15:0]  track_owner,
  input  logic [127:0] track_onu,
  input  logic [15:0]  held,
  input  logic [127:0] held_onu,

  // reloads
  input  logic [15:0]  reload_waiting,
  input  logic [15:0]  reload_request,
  input  logic [15:0]  reload_late,
  input  logic [15:0]  reload_fresh,
  input  logic [15:0]  reload_pending,
  input  logic [15:0]  reload_deadline,
  input  logic [15:0]  released,
  input  logic [383:0] buffer_phase,
  input  logic [191:0] buffer_gain,
  output logic [15:0]  reload_load,
  output logic         reload_stale,
  output logic [23:0]  reload_phase,
  output logic [11:0]  reload_gain,

  // register commands
  input  logic         command_valid,
  input  logic [7:0]   command_onu,
  input  logic         command_write,
  input  logic [127:0] command_data,
  output logic         command_busy,
  output logic         command_done,
  output logic [127:0] command_read_data
);

  // reads in flight, by slot
  logic [15:0] reading;
  logic [15:0] reading_fresh;

  // late reloads decided fresh, until the slot takes its burst over
  logic [15:0] late_passed;
  logic [15:0] late_stale;

  // An ONU is owned from the issue of its reload, or from a deadline decided fresh, to the issue of its
  // write-back. An owner that has released its frozen state no longer decides a reload's outcome.
  logic [15:0] owned;
  logic [15:0] unreleased;
  logic [7:0]  owned_onu [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      owned[i] = track_owner[i] | (held[i] & (reload_fresh[i] | reading_fresh[i] | (late_passed[i] & ~late_stale[i])));
      unreleased[i] = owned[i] & ~released[i];
      owned_onu[i] = track_owner[i] ? track_onu[8*i +: 8] : held_onu[8*i +: 8];
    end
  end

  // register command waiting to run
  logic       command_pending;
  logic       command_claimed;
  logic [7:0] pending_onu;
  logic       pending_write;
  logic       command_reading;

  // An ONU is busy from the detection of its burst until that burst's state is released, or until its deadline
  // if that decided it stale.
  function automatic logic busy(logic [7:0] onu, logic [15:0] unreleased_slots, logic [15:0] pending_slots);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if ((unreleased_slots[i] & (owned_onu[i] == onu)) | (pending_slots[i] & (held_onu[8*i +: 8] == onu))) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // decisions at each lane's deadline slot, at most one a lane in any cycle
  logic [7:0] deadline_onu [4];
  logic [3:0] deadline_stale;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      deadline_onu[l] = 8'd0;
      for (int s = 0; s < 4; s++) begin
        if (reload_deadline[4*l + s]) begin
          deadline_onu[l] = deadline_onu[l] | held_onu[8*(4*l + s) +: 8];
        end
      end
    end

    for (int l = 0; l < 4; l++) begin
      deadline_stale[l] = command_pending & command_claimed & (pending_onu == deadline_onu[l]);
      for (int j = 0; j < 16; j++) begin
        // the deciding slot counts only the burst in its own tracking stage
        if ((reload_deadline[j] & (j / 4 == l) ? track_owner[j] & ~released[j] : unreleased[j])
            & (owned_onu[j] == deadline_onu[l])) begin
          deadline_stale[l] = 1'b1;
        end

        // a slot still writing back its last burst may already hold the next burst's ONU
        if (held[j] & late_passed[j] & ~late_stale[j] & (held_onu[8*j +: 8] == deadline_onu[l])) begin
          deadline_stale[l] = 1'b1;
        end
      end
      for (int m = 0; m < l; m++) begin
        if ((reload_deadline[4*m +: 4] != 4'd0) & (deadline_onu[m] == deadline_onu[l])) begin
          deadline_stale[l] = 1'b1;
        end
      end
    end
  end

  // reloads still to be decided or served fresh
  logic [15:0] waiting_busy;

  assign waiting_busy = reload_pending & ~(late_passed & late_stale);

  always_ff @(posedge clk) begin
    if (rst) begin
      late_passed <= '0;
      late_stale <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        late_passed[i] <= held[i] & (late_passed[i] | reload_deadline[i]);
        if (reload_deadline[i]) begin
          late_stale[i] <= deadline_stale[i / 4];
        end
      end
    end
  end

  // Candidates go through two register stages, a pick and an ownership check, before they issue.
  // Reloads past their deadline come first, then reloads and the command in turn.
  logic [15:0] late_seen;
  logic [15:0] request_seen;
  logic [15:0] late_request;
  logic [15:0] candidate_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_seen <= '0;
      request_seen <= '0;
    end else begin
      late_seen <= reload_late & ~reading;
      request_seen <= reload_request & ~reading;
    end
  end

  // a slot whose read issued in the last cycle may still be picked, and the issue check drops it
  assign late_request = late_seen;
  assign candidate_request = request_seen;

  // round-robin pick of the reloads above the last one, and fixed priority for the late ones
  logic [15:0] above;
  logic [15:0] upper;
  logic [15:0] round;
  logic [15:0] round_grant;
  logic [15:0] late_grant;
  logic [15:0] pick_grant;
  logic        pick_late;
  logic        pick_valid;
  logic        pick_command;
  logic [3:0]  pick_slot;
  logic [7:0]  pick_onu;
  logic        candidate_was_command;

  // bits above the lowest set one, through a prefix OR of log depth
  function automatic logic [15:0] higher(logic [15:0] request);
    logic [15:0] below;
    below = {request[14:0], 1'b0};
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    return below;
  endfunction

  function automatic logic [15:0] lowest(logic [15:0] request);
    return request & ~higher(request);
  endfunction

  assign upper = candidate_request & above;

  assign round = (upper != 16'd0) ? upper : candidate_request;
  assign round_grant = lowest(round);
  assign late_grant = lowest(late_request);
  assign pick_late = late_request != 16'd0;
  assign pick_valid = candidate_request != 16'd0;
  assign pick_grant = pick_late ? late_grant : round_grant;
  assign pick_command = ~pick_late & command_pending & command_claimed & ~command_reading
                      & (~pick_valid | ~candidate_was_command);

  always_comb begin
    pick_slot = 4'd0;
    pick_onu = 8'd0;
    for (int i = 0; i < 16; i++) begin
      if (pick_grant[i]) begin
        pick_slot = pick_slot | 4'(i);
        pick_onu = pick_onu | held_onu[8*i +: 8];
      end
    end
  end

  // pick stage
  logic       pick_stage_valid;
  logic       pick_stage_late;
  logic       pick_stage_command;
  logic [3:0] pick_stage_slot;
  logic [7:0] pick_stage_onu;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_stage_valid <= 1'b0;
      candidate_was_command <= 1'b0;
      above <= '1;
    end else begin
      pick_stage_valid <= pick_late | pick_command | pick_valid;
      if (~pick_late & (pick_command | pick_valid)) begin
        candidate_was_command <= pick_command;
      end
      if (~pick_late & ~pick_command & pick_valid) begin
        above <= higher(round_grant);
      end
    end
  end

  always_ff @(posedge clk) begin
    pick_stage_late <= pick_late;
    pick_stage_command <= pick_command;
    pick_stage_slot <= pick_slot;
    pick_stage_onu <= pick_command ? pending_onu : pick_onu;
  end

  // check stage, where an owner whose write-back issues now no longer counts
  // A reload also waits for any other reload of its ONU, so that reloads of one ONU never race.
  logic        conflict;
  logic [15:0] forward_match;

  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < 16; i++) begin
      forward_match[i] = owned[i] & released[i] & ~writeback_issue[i] & (owned_onu[i] == pick_stage_onu);
      if (owned[i] & ~writeback_issue[i] & (owned_onu[i] == pick_stage_onu)) begin
        conflict = 1'b1;
      end
      if (~pick_stage_command & waiting_busy[i] & (pick_stage_slot != 4'(i))
          & (held_onu[8*i +: 8] == pick_stage_onu)) begin
        conflict = 1'b1;
      end
    end
    // A reload of the ONU of a waiting command is served at its deadline, claimed or not, so that an early read
    // never meets a claim forced while the burst is pending.
    if (~pick_stage_command & command_pending & (pending_onu == pick_stage_onu)) begin
      conflict = 1'b1;
    end
  end

  logic       candidate_valid;
  logic       candidate_late;
  logic       candidate_command;
  logic [3:0] candidate_slot;
  logic [7:0] candidate_onu;
  logic       candidate_conflict;
  logic       candidate_waiting;
  logic [15:0] candidate_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pick_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_late <= pick_stage_late;
    candidate_command <= pick_stage_command;
    candidate_slot <= pick_stage_slot;
    candidate_onu <= pick_stage_onu;
    candidate_conflict <= conflict;
    candidate_waiting <= reload_waiting[pick_stage_slot];
    candidate_forward <= forward_match;
  end

  // A fresh reload issued in the cycle of the check owns its ONU only from the next cycle.
  logic       owner_issued;
  logic [7:0] owner_onu;
  logic       taken;

  assign taken = candidate_conflict | (owner_issued & (owner_onu == candidate_onu));

  // a read past its deadline goes at once, stale as decided in its deadline cycle
  logic late_go;
  logic candidate_go;
  logic candidate_stale;

  assign candidate_stale = late_stale[candidate_slot];

  // A burst taken over since the check ignores its read when it lands.
  assign late_go = candidate_valid & candidate_late & candidate_waiting & ~reading[candidate_slot];

  // write-backs next, lowest lane first
  // A read decided stale must find the record as it stood at its deadline, so the write-backs of other slots
  // wait while one is still to be issued.
  logic       writeback_go;
  logic [1:0] writeback_lane;
  logic [15:0] stale_waiting;

  assign stale_waiting = reload_waiting & late_passed & late_stale & ~reading;

  always_comb begin
    writeback_taken = '0;
    writeback_lane = 2'd0;
    writeback_go = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (lane_writeback[l] & ~late_go & ~writeback_go
          & ((stale_waiting & ~(16'd1 << (4*l + 32'(writeback_select)))) == 16'd0)) begin
        writeback_taken[l] = 1'b1;
        writeback_lane = 2'(l);
        writeback_go = 1'b1;
      end
    end
  end

  assign candidate_go = candidate_valid & ~candidate_late & ~writeback_go & ~taken
                      & (candidate_command ? (command_pending & ~command_reading)
                                           : (candidate_waiting & ~reading[candidate_slot]));

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_issued <= 1'b0;
    end else begin
      owner_issued <= (late_go & ~candidate_stale) | (candidate_go & ~candidate_command);
    end
  end

  always_ff @(posedge clk) begin
    owner_onu <= candidate_onu;
  end

  // registered access to both banks
  logic         access_enable;
  logic         access_write;
  logic [7:0]   access_address;
  logic [127:0] access_data;
  logic [127:0] read_data;

  logic         command_write_go;

  assign command_write_go = candidate_go & candidate_command & pending_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_enable <= late_go | writeback_go | candidate_go;
      access_write <= writeback_go | command_write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_go) begin
      access_address <= writeback_onu[8*writeback_lane +: 8];
    end else begin
      access_address <= candidate_onu;
    end

    if (writeback_go) begin
      access_data <= {32'd0, writeback_frame[32*writeback_lane +: 32], 4'd0, writeback_gain[12*writeback_lane +: 12],
                      writeback_phase[24*writeback_lane +: 24], writeback_freq[24*writeback_lane +: 24]};
    end else begin
      access_data <= command_data;
    end
  end

  sram_record u_bank0 (
    .clk   (clk),
    .ce    (access_enable),
    .we    (access_write),
    .addr  (access_address),
    .wdata (access_data[63:0]),
    .rdata (read_data[63:0])
  );

  sram_record u_bank1 (
    .clk   (clk),
    .ce    (access_enable),
    .we    (access_write),
    .addr  (access_address),
    .wdata (access_data[127:64]),
    .rdata (read_data[127:64])
  );

  // reads return three cycles after the issue
  logic       issue_read;
  logic       issue_command;
  logic       issue_stale;
  logic [3:0] issue_slot;
  logic       return_valid [3];
  logic       return_command [3];
  logic       return_stale [3];
  logic [3:0] return_slot [3];

  assign issue_read = late_go | (candidate_go & ~(candidate_command & pending_write));
  assign issue_command = candidate_command;
  assign issue_stale = late_go & candidate_stale;
  assign issue_slot = candidate_slot;

  // A fresh late reload whose ONU's owner has released its state but not yet written it back takes the
  // frozen state itself.
  logic        issue_forward;
  logic [23:0] forward_phase;
  logic [11:0] forward_gain;
  logic        return_forward [3];
  logic [23:0] return_phase [3];
  logic [11:0] return_gain [3];

  assign issue_forward = late_go & ~candidate_stale & (candidate_forward != 16'd0);

  always_comb begin
    forward_phase = 24'd0;
    forward_gain = 12'd0;
    for (int i = 0; i < 16; i++) begin
      if (candidate_forward[i]) begin
        forward_phase = forward_phase | buffer_phase[24*i +: 24];
        forward_gain = forward_gain | buffer_gain[12*i +: 12];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_forward[0] <= issue_forward;
    return_phase[0] <= forward_phase;
    return_gain[0] <= forward_gain;
    for (int i = 1; i < 3; i++) begin
      return_forward[i] <= return_forward[i-1];
      return_phase[i] <= return_phase[i-1];
      return_gain[i] <= return_gain[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        return_valid[i] <= 1'b0;
      end
    end else begin
      return_valid[0] <= issue_read;
      return_valid[1] <= return_valid[0];
      return_valid[2] <= return_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    return_command[0] <= issue_command;
    return_stale[0] <= issue_stale;
    return_slot[0] <= issue_slot;
    for (int i = 1; i < 3; i++) begin
      return_command[i] <= return_command[i-1];
      return_stale[i] <= return_stale[i-1];
      return_slot[i] <= return_slot[i-1];
    end
  end

  // reload results to the slots
  logic reload_return;

  assign reload_return = return_valid[2] & ~return_command[2];
  assign reload_stale = return_stale[2];
  assign reload_phase = return_forward[2] ? return_phase[2] : read_data[47:24];
  assign reload_gain = return_forward[2] ? return_gain[2] : read_data[59:48];

  always_comb begin
    reload_load = '0;
    reload_load[return_slot[2]] = reload_return;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= '0;
      reading_fresh <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (issue_read & ~issue_command & (issue_slot == 4'(i))) begin
          reading[i] <= 1'b1;
          reading_fresh[i] <= ~issue_stale;
        end else if (reload_return & (return_slot[2] == 4'(i))) begin
          reading[i] <= 1'b0;
          reading_fresh[i] <= 1'b0;
        end
      end
    end
  end

  // claim bound
  // A command armed at the first timebase mark after its acceptance claims its ONU at the next mark, busy or not.
  logic command_armed;
  logic command_forced;

  always_ff @(posedge clk) begin
    command_armed <= command_pending & (timebase_mark | command_armed);
  end

  assign command_forced = command_pending & command_armed & timebase_mark;

  // register command state
  // A waiting command claims its ONU in the first cycle in which no burst of that ONU is busy, and bursts
  // detected after that wait for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
      command_claimed <= 1'b0;
      command_reading <= 1'b0;
      command_done <= 1'b0;
    end else begin
      if (command_pending & ~command_claimed & ~busy(pending_onu, unreleased, waiting_busy)) begin
        command_claimed <= 1'b1;
      end
      if (command_forced) begin
        command_claimed <= 1'b1;
      end
      if (command_valid & ~command_busy) begin
        command_pending <= 1'b1;
        command_claimed <= 1'b0;
        command_done <= 1'b0;
      end
      if (candidate_go & candidate_command) begin
        command_pending <= 1'b0;
        command_claimed <= 1'b0;
        command_reading <= ~pending_write;
        command_done <= pending_write;
      end
      if (return_valid[2] & return_command[2]) begin
        command_reading <= 1'b0;
        command_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_valid & ~command_busy) begin
      pending_onu <= command_onu;
      pending_write <= command_write;
    end
    if (return_valid[2] & return_command[2]) begin
      command_read_data <= read_data;
    end
  end

  assign command_busy = command_pending | command_reading;

endmodule
