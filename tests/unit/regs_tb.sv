// Register block unit testbench
`timescale 1ns/1ps

module regs_tb;

  import limpkin_pkg::*;

  // run settings
  int          seed;
  int          clk_ps;
  int          rst_cycles;
  int          reg_rst_cycles;
  int          power_up_only;
  int          reg_reset_tests;
  int          failures;
  int          passes;
  int          failed_tests;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clk_ps=%d", clk_ps)) begin
      clk_ps = 889;
    end
    if (!$value$plusargs("rst_cycles=%d", rst_cycles)) begin
      rst_cycles = 40;
    end
    if (!$value$plusargs("reg_rst_cycles=%d", reg_rst_cycles)) begin
      reg_rst_cycles = 8;
    end
    if (!$value$plusargs("power_up_only=%d", power_up_only)) begin
      power_up_only = 0;
    end
    if (!$value$plusargs("reg_reset_tests=%d", reg_reset_tests)) begin
      reg_reset_tests = 1;
    end
    failures = 0;
    passes = 0;
    failed_tests = 0;
  end

  // Worst power-up state for the crossing: a request left high, no acknowledge, and both resets
  // already asserted inside, so that nothing clears the request before reg_rst does.
  int worst_start;

  initial begin
    if (!$value$plusargs("worst_start=%d", worst_start)) begin
      worst_start = 0;
    end
    if (worst_start != 0) begin
      u_regs.u_port.port_req = 1'b1;
      u_regs.u_port.reg_ack = 1'b0;
      u_regs.u_port.held_we = 1'b1;
      u_regs.u_port.held_addr = ADDR_THRESHOLD;
      u_regs.u_port.held_wdata = 32'h1F;
      u_regs.u_port.u_ack_sync.first_stage = 1'b0;
      u_regs.u_port.u_ack_sync.data_out = 1'b0;
      u_regs.u_target.u_req_sync.first_stage = 1'b1;
      u_regs.u_target.u_req_sync.data_out = 1'b1;
      u_regs.u_target.target_ack = 1'b0;
      u_clk_reset.u_sync.first_stage = 1'b0;
      u_clk_reset.u_sync.data_out = 1'b0;
      u_clk_reset.tree_stage = 1'b1;
      u_clk_reset.rst_out = 1'b1;
    end
  end

  // asynchronous clocks, reg_clk with a phase set by the seed
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  initial begin
    #1;
    forever begin
      #(clk_ps / 2000.0);
      clk = ~clk;
    end
  end

  initial begin
    int unused;
    unused = $urandom(seed);
    #(1.0 + ($urandom % 5000) / 1000.0);
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  // pins and reset synchronizers
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic rst;
  logic reg_rst;

  reset_sync u_clk_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  reset_sync u_reg_reset (
    .clk      (reg_clk),
    .rst_n_in (reg_rst_n),
    .rst_out  (reg_rst)
  );

  // unit under test
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [4:0]   threshold;
  logic [3:0]   loop_kp;
  logic [3:0]   loop_ki;
  logic [63:0]  perm_shadow;
  logic         perm_apply;
  logic [2:0]   perm_status = 3'b101;
  logic [31:0]  timebase = '0;
  logic [15:0]  dropped = 16'h1234;
  logic [7:0]   queued = 8'h56;
  logic         rec_cmd_valid;
  logic [7:0]   rec_cmd_onu;
  logic         rec_cmd_write;
  logic [127:0] rec_cmd_data;
  logic         rec_busy;
  logic         rec_done;
  logic [127:0] rec_read_data;

  regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .threshold     (threshold),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .perm_shadow   (perm_shadow),
    .perm_apply    (perm_apply),
    .perm_status   (perm_status),
    .timebase      (timebase),
    .dropped       (dropped),
    .queued        (queued),
    .rec_cmd_valid (rec_cmd_valid),
    .rec_cmd_onu   (rec_cmd_onu),
    .rec_cmd_write (rec_cmd_write),
    .rec_cmd_data  (rec_cmd_data),
    .rec_busy      (rec_busy),
    .rec_done      (rec_done),
    .rec_read_data (rec_read_data)
  );

  // timebase, one frame every four cycles
  logic [1:0] frame_cycle = '0;

  always @(posedge clk) begin
    frame_cycle <= frame_cycle + 2'd1;
    if (frame_cycle == 2'd3) begin
      timebase <= timebase + 32'd1;
    end
  end

  // record engine stand-in, same command interface as the controller
  logic [127:0] records [256];
  logic         model_pending = 1'b0;
  logic         model_write;
  logic [7:0]   model_onu;
  logic [127:0] model_data;
  int           model_remaining;
  int           model_busy_cycles = 30;
  int           commands_taken = 0;
  logic [127:0] last_command_data;

  initial begin
    for (int i = 0; i < 256; i++) begin
      records[i] = {4{i[7:0], 24'hA5C300 + 24'(i)}};
    end
    rec_done = 1'b0;
    rec_read_data = '0;
  end

  assign rec_busy = model_pending;

  always @(posedge clk) begin
    if (rst) begin
      model_pending <= 1'b0;
      rec_done <= 1'b0;
    end else if (rec_cmd_valid & ~model_pending) begin
      model_pending <= 1'b1;
      rec_done <= 1'b0;
      model_write <= rec_cmd_write;
      model_onu <= rec_cmd_onu;
      model_data <= rec_cmd_data;
      last_command_data <= rec_cmd_data;
      model_remaining <= model_busy_cycles;
      commands_taken <= commands_taken + 1;
    end else if (model_pending) begin
      if (model_remaining == 0) begin
        model_pending <= 1'b0;
        rec_done <= 1'b1;
        if (model_write) begin
          records[model_onu] <= model_data;
        end else begin
          rec_read_data <= records[model_onu];
        end
      end else begin
        model_remaining <= model_remaining - 1;
      end
    end
  end

  // host state, seen by the monitors
  logic        host_started = 1'b0;
  logic        host_waiting = 1'b0;
  logic        host_abandon = 1'b0;
  logic        host_we [2];
  logic [15:0] host_addr [2];
  logic [31:0] host_wdata [2];
  int          host_transfers = 0;
  int          host_acks = 0;
  int          host_completed = 0;
  realtime     host_free_time = -1.0;

  // monitor: every access is one that the host made
  int          accesses = 0;
  realtime     last_access_time = 0;
  int          perm_applies = 0;
  logic        rst_seen = 1'b0;
  realtime     rst_rise_time = 0;
  realtime     rst_fall_time = 0;
  logic        access_after_rst = 1'b0;
  logic        clk_armed = 1'b0;
  int          rst_pin_edges = 0;

  task automatic fail(input string message);
    failures++;
    $display("regs_tb: FAIL at %0t ps: %s", $time, message);
  endtask

  always @(posedge clk) begin
    // Before rst first reaches the logic the flops hold power-up values, and rst clears whatever they do.
    rst_seen <= rst;
    rst_pin_edges <= rst_n ? 0 : rst_pin_edges + 1;
    if (rst && rst_pin_edges >= 5) begin
      clk_armed <= 1'b1;
    end
    if (rst & ~rst_seen) begin
      rst_rise_time <= $realtime;
    end

    // first cycle after rst
    if (~rst & rst_seen) begin
      rst_fall_time <= $realtime;
      access_after_rst <= u_regs.access;
    end

    if (u_regs.access & clk_armed) begin
      accesses <= accesses + 1;
      last_access_time <= $realtime;
      if (rst) begin
        fail("access during rst");
      end
      if (!host_started) begin
        fail($sformatf("access that no host made (addr %h, we %b)", u_regs.held_addr, u_regs.held_we));
      end else if (!((u_regs.held_addr == host_addr[0] && u_regs.held_we == host_we[0]
                      && (!host_we[0] || u_regs.held_wdata == host_wdata[0]))
                     || (u_regs.held_addr == host_addr[1] && u_regs.held_we == host_we[1]
                         && (!host_we[1] || u_regs.held_wdata == host_wdata[1])))) begin
        fail($sformatf("access that no host made (addr %h, we %b)", u_regs.held_addr, u_regs.held_we));
      end
    end

    if (perm_apply) begin
      perm_applies <= perm_applies + 1;
    end

    if (rec_cmd_valid & rec_busy & clk_armed) begin
      fail("record command sent while the controller is busy");
    end

    // configuration held at its reset value during rst
    if (rst & rst_seen) begin
      if (threshold != THRESHOLD_RESET || loop_kp != KP_RESET || loop_ki != KI_RESET
          || perm_shadow != 64'hFEDCBA9876543210 || perm_apply || rec_cmd_valid) begin
        fail("configuration not at reset value during rst");
      end
    end
  end

  // monitor: acknowledge only to a waiting host, never in reg_rst
  logic reg_ack_seen = 1'b0;
  logic reg_rst_seen = 1'b0;
  logic reg_armed = 1'b0;
  int   reg_rst_pin_edges = 0;

  always @(posedge reg_clk) begin
    reg_ack_seen <= reg_ack & reg_armed;
    reg_rst_seen <= reg_rst;
    reg_rst_pin_edges <= reg_rst_n ? 0 : reg_rst_pin_edges + 1;
    if (reg_rst && reg_rst_pin_edges >= 5) begin
      reg_armed <= 1'b1;
    end

    // the host is reset with the port
    if (reg_rst & ~reg_rst_seen) begin
      host_abandon <= 1'b1;
    end
    if (reg_rst_seen & reg_ack) begin
      fail("reg_ack high during reg_rst");
    end
    if (reg_ack & ~reg_ack_seen & reg_armed) begin
      host_acks <= host_acks + 1;
      if (!host_waiting) begin
        fail("reg_ack to a host that is not waiting");
      end
    end
  end

  // one four-phase transfer, given up if the host is reset
  task automatic transfer(input logic we, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit completed);
    int cycles;

    // a transfer called right after the last one raises its request at once
    if ($realtime != host_free_time) begin
      @(negedge reg_clk);
    end
    host_abandon = 1'b0;
    host_we[1] = host_we[0];
    host_addr[1] = host_addr[0];
    host_wdata[1] = host_wdata[0];
    host_we[0] = we;
    host_addr[0] = addr;
    host_wdata[0] = wdata;
    host_started = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    host_waiting = 1'b1;
    host_transfers++;

    cycles = 0;
    while (!reg_ack && !host_abandon) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 2000) begin
        fail($sformatf("no acknowledge for address %h", addr));
        host_abandon = 1'b1;
      end
    end

    // a host in reset keeps its request low and may drive anything else
    if (host_abandon) begin
      reg_req = 1'b0;
      reg_we = $urandom;
      reg_addr = $urandom;
      reg_wdata = $urandom;
      host_waiting = 1'b0;
      rdata = '0;
      completed = 1'b0;
      return;
    end

    rdata = reg_rdata;
    reg_req = 1'b0;
    reg_we = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;

    cycles = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > 2000) begin
        fail("reg_ack stuck high");
        break;
      end
    end
    host_waiting = 1'b0;
    host_completed++;
    host_free_time = $realtime;
    completed = 1'b1;
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          completed;

    transfer(1'b1, addr, data, unused, completed);
    if (!completed) begin
      fail($sformatf("write to %h not completed", addr));
    end
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    bit          completed;

    transfer(1'b0, addr, '0, data, completed);
    if (!completed) begin
      fail($sformatf("read of %s not completed", name));
    end else if (data !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, data, expected));
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_reg_clk(input int cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  // resets at the pins, each held for its length in its own clock
  task automatic pulse_rst();
    @(negedge clk);
    #(0.05 + ($urandom % 750) / 1000.0);
    rst_n = 1'b0;
    repeat (rst_cycles) @(posedge clk);
    #(0.05 + ($urandom % 750) / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst();
    @(negedge reg_clk);
    #(0.05 + ($urandom % 4000) / 1000.0);
    reg_rst_n = 1'b0;
    repeat (reg_rst_cycles) @(posedge reg_clk);
    #(0.05 + ($urandom % 4000) / 1000.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic wait_reset_done();
    while (rst || reg_rst || !rst_n || !reg_rst_n) begin
      @(posedge reg_clk);
    end
    wait_reg_clk(2);
  endtask

  // count a test
  int failures_at_start;

  task automatic begin_test(input string name);
    failures_at_start = failures;
    $display("regs_tb: %s", name);
  endtask

  task automatic end_test(input string name);
    if (failures == failures_at_start) begin
      passes++;
      $display("regs_tb: %s passed", name);
    end else begin
      failed_tests++;
      $display("regs_tb: %s FAILED", name);
    end
  endtask

  // tests
  logic [31:0] data;
  logic [31:0] value;
  bit          completed;
  int          applies_before;
  int          commands_before;
  int          accesses_before;

  initial begin
    $display("regs_tb: seed %0d, clk %0d ps, rst_n %0d cycles, reg_rst_n %0d cycles",
             seed, clk_ps, rst_cycles, reg_rst_cycles);

    // power-up, both resets together from a random state
    begin_test("power-up with both resets at minimum length");
    fork
      begin
        repeat (rst_cycles) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
      end
      begin
        repeat (reg_rst_cycles) @(posedge reg_clk);
        #1.1;
        reg_rst_n = 1'b1;
      end
    join
    wait_reset_done();
    wait_clk(20);
    check(accesses == 0, "access after power-up before any host transfer");
    check(!reg_ack, "reg_ack high after power-up");
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_THRESHOLD, 32'd10, "THRESHOLD");
    check_read(ADDR_LOOP, 32'h27, "LOOP");
    check_read(ADDR_PERM_LO, 32'h76543210, "PERM_LO");
    check_read(ADDR_PERM_HI, 32'hFEDCBA98, "PERM_HI");
    check_read(ADDR_REC_STATUS, 32'd0, "REC_STATUS");
    for (int i = 0; i < 4; i++) begin
      check_read(ADDR_REC_DATA0 + 16'(i), 32'd0, "REC_DATA");
    end
    end_test("power-up");

    if (power_up_only == 0) begin

      // register map
      begin_test("register map");
      check_read(ADDR_PERM_STATUS, 32'd5, "PERM_STATUS");
      check_read(ADDR_DROPPED, 32'h1234, "DROPPED");
      check_read(ADDR_QUEUE, 32'h56, "QUEUE");
      check_read(ADDR_PERM_APPLY, 32'd0, "PERM_APPLY");
      check_read(ADDR_REC_CMD, 32'd0, "REC_CMD");
      check_read(16'h000A, 32'd0, "unlisted 000A");
      check_read(16'h0016, 32'd0, "unlisted 0016");
      check_read(16'hFFFF, 32'd0, "unlisted FFFF");

      transfer(1'b0, ADDR_TIMEBASE, '0, data, completed);
      check(completed && data <= timebase && data + 32'd20 >= timebase, $sformatf("TIMEBASE read %h near %h", data, timebase));

      write_register(ADDR_THRESHOLD, 32'hFFFFFFF3);
      check_read(ADDR_THRESHOLD, 32'h13, "THRESHOLD after write");
      check(threshold == 5'h13, "threshold output");
      write_register(ADDR_LOOP, 32'h000000AB);
      check_read(ADDR_LOOP, 32'hAB, "LOOP after write");
      check(loop_kp == 4'hB && loop_ki == 4'hA, "loop outputs");
      write_register(ADDR_PERM_LO, 32'h01234567);
      write_register(ADDR_PERM_HI, 32'h89ABCDEF);
      check_read(ADDR_PERM_LO, 32'h01234567, "PERM_LO after write");
      check_read(ADDR_PERM_HI, 32'h89ABCDEF, "PERM_HI after write");
      check(perm_shadow == 64'h89ABCDEF01234567, "perm_shadow output");

      write_register(ADDR_ID, 32'h0);
      write_register(ADDR_PERM_STATUS, 32'h7);
      write_register(16'h000A, 32'hFFFFFFFF);
      write_register(16'hFFFF, 32'hFFFFFFFF);
      check_read(ADDR_ID, ID_VALUE, "ID after write");
      check(threshold == 5'h13 && loop_kp == 4'hB && perm_shadow == 64'h89ABCDEF01234567,
            "registers changed by a write to a read-only or unlisted address");

      applies_before = perm_applies;
      write_register(ADDR_PERM_APPLY, 32'h1);
      wait_clk(4);
      check(perm_applies == applies_before + 1, "one perm_apply pulse for a write of 1");
      write_register(ADDR_PERM_APPLY, 32'h2);
      wait_clk(4);
      check(perm_applies == applies_before + 1, "perm_apply pulse for a write with bit 0 clear");
      end_test("register map");

      // record commands
      begin_test("record commands");
      commands_before = commands_taken;
      write_register(ADDR_REC_DATA0 + 16'd0, 32'h11111111);
      write_register(ADDR_REC_DATA0 + 16'd1, 32'h22222222);
      write_register(ADDR_REC_DATA0 + 16'd2, 32'h33333333);
      write_register(ADDR_REC_DATA0 + 16'd3, 32'h44444444);
      model_busy_cycles = 200;
      write_register(ADDR_REC_CMD, 32'h00000137);
      check_read(ADDR_REC_STATUS, 32'h00003705, "REC_STATUS while busy");
      write_register(ADDR_REC_CMD, 32'h00000011);
      write_register(ADDR_REC_DATA0, 32'hDEADBEEF);
      check_read(ADDR_REC_DATA0, 32'h11111111, "REC_DATA0 written while busy");
      while (rec_busy) begin
        @(posedge clk);
      end
      check(commands_taken == commands_before + 1, "record command written while busy was not ignored");
      check(last_command_data == 128'h44444444333333332222222211111111, "record write data");
      check(records[8'h37] == 128'h44444444333333332222222211111111, "record written");
      check_read(ADDR_REC_STATUS, 32'h00003706, "REC_STATUS after write");

      model_busy_cycles = 30;
      write_register(ADDR_REC_CMD, 32'h00000042);
      wait_clk(60);
      check_read(ADDR_REC_STATUS, 32'h00004202, "REC_STATUS after read");
      for (int i = 0; i < 4; i++) begin
        check_read(ADDR_REC_DATA0 + 16'(i), records[8'h42][32*i +: 32], "REC_DATA after read");
      end
      write_register(ADDR_REC_CMD, 32'h00000037);
      wait_clk(60);
      check_read(ADDR_REC_DATA0 + 16'd3, 32'h44444444, "REC_DATA3 after read back");
      end_test("record commands");

      // rst alone, in each clk cycle of a transfer
      begin_test("rst alone in mid-transfer");
      for (int offset = 0; offset < 48; offset++) begin
        value = 32'(offset % 31 + 1);
        if (value == 32'd10) begin
          value = 32'd11;
        end
        write_register(ADDR_THRESHOLD, 32'd3);
        accesses_before = accesses;
        fork
          transfer(1'b1, ADDR_THRESHOLD, value, data, completed);
          begin
            wait_clk(offset);
            pulse_rst();
          end
        join
        wait_reset_done();
        check(completed, $sformatf("offset %0d: transfer not completed", offset));
        check(accesses == accesses_before + 1, $sformatf("offset %0d: performed %0d times", offset, accesses - accesses_before));
        if (last_access_time < rst_rise_time) begin
          check(threshold == 5'd10, $sformatf("offset %0d: write before rst not cleared", offset));
        end else begin
          check(threshold == value[4:0], $sformatf("offset %0d: write after rst lost", offset));
        end
        check_read(ADDR_ID, ID_VALUE, "ID after rst");
      end
      for (int offset = 0; offset < 48; offset++) begin
        write_register(ADDR_LOOP, 32'h5A);
        accesses_before = accesses;
        fork
          transfer(1'b0, ADDR_LOOP, '0, data, completed);
          begin
            wait_clk(offset);
            pulse_rst();
          end
        join
        wait_reset_done();
        check(completed && accesses == accesses_before + 1, $sformatf("offset %0d: read not performed once", offset));
        if (last_access_time < rst_rise_time) begin
          check(data == 32'h5A, $sformatf("offset %0d: read before rst gave %h", offset, data));
        end else begin
          check(data == 32'h27, $sformatf("offset %0d: read after rst gave %h", offset, data));
        end
      end
      end_test("rst alone in mid-transfer");

      // access in the first cycle after rst
      begin_test("access in the first cycle after rst");
      for (int lead = 0; lead < 8; lead++) begin
        write_register(ADDR_THRESHOLD, 32'd7);
        fork
          pulse_rst();
          begin
            wait(rst);
            wait_clk(rst_cycles - 24 - lead);
            transfer(1'b0, ADDR_THRESHOLD, '0, data, completed);
          end
        join
        wait_reset_done();
        check(completed && data == 32'd10, $sformatf("lead %0d: read %h after rst", lead, data));
        check(last_access_time >= rst_fall_time, "access during rst");
        check(access_after_rst, $sformatf("lead %0d: pending access not performed in the first cycle after rst", lead));
      end
      end_test("access in the first cycle after rst");

    end

    // reg_rst alone, in each reg_clk cycle of a transfer
    if (power_up_only == 0 && reg_reset_tests != 0) begin
      begin_test("reg_rst alone in mid-transfer, access in the first cycle after it");
      for (int offset = 0; offset < 10; offset++) begin
        for (int fraction = 0; fraction < 4; fraction++) begin
          write_register(ADDR_THRESHOLD, 32'd3);
          value = 32'(offset + 4 * fraction + 12);
          accesses_before = accesses;
          fork
            transfer(1'b1, ADDR_THRESHOLD, value, data, completed);
            begin
              wait_reg_clk(offset);
              #(0.1 + fraction * 1.25);
              pulse_reg_rst();
            end
          join
          while (reg_rst || !reg_rst_n) begin
            @(posedge reg_clk);
          end
          transfer(1'b0, ADDR_ID, '0, data, completed);
          check(completed && data == ID_VALUE, $sformatf("offset %0d: first read after reg_rst gave %h", offset, data));
          check(accesses - accesses_before <= 2, "cut transfer performed more than once");
          check(threshold == 5'd3 || threshold == value[4:0], $sformatf("offset %0d: threshold %h", offset, threshold));
        end
      end
      end_test("reg_rst alone in mid-transfer");

      // both resets together, in mid-transfer
      begin_test("both resets together in mid-transfer");
      for (int offset = 0; offset < 24; offset++) begin
        write_register(ADDR_LOOP, 32'h33);
        fork
          transfer(1'b1, ADDR_LOOP, 32'h99, data, completed);
          begin
            wait_clk(offset * 2);
            fork
              pulse_rst();
              pulse_reg_rst();
            join
          end
        join
        wait_reset_done();
        check_read(ADDR_ID, ID_VALUE, "ID after both resets");
        check(loop_kp == 4'h7 || loop_kp == 4'h9, $sformatf("offset %0d: loop_kp %h", offset, loop_kp));
      end
      end_test("both resets together in mid-transfer");
    end

    check(host_acks == host_completed, $sformatf("%0d acknowledges for %0d completed transfers", host_acks, host_completed));

    $display("regs_tb: %0d accesses, %0d host transfers, %0d acknowledges, %0d failures", accesses, host_transfers, host_acks, failures);
    $display("%0d passed, %0d failed", passes, failed_tests);
    if (failures > 0) begin
      $fatal(1, "regs_tb: failed");
    end
    $finish;
  end

  // time limit
  initial begin
    #2ms;
    $fatal(1, "regs_tb: time limit");
  end

endmodule
