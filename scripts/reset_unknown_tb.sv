// Control outputs after reset
`timescale 1ps/1fs

module reset_unknown_tb;

  localparam real CLK_PERIOD = 888.9;
  localparam real REG_CLK_PERIOD = 5000.0;
  localparam int CLK_RESET_CYCLES = 40;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CYCLES = 400;
  localparam int CONTROLS = 11;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic [7:0]  fe_i0 = '0;
  logic [7:0]  fe_q0 = '0;
  logic [7:0]  fe_i1 = '0;
  logic [7:0]  fe_q1 = '0;
  logic        eq0_valid;
  logic [11:0] eq0_i;
  logic [11:0] eq0_q;
  logic [3:0]  eq0_chan;
  logic        eq0_start;
  logic [7:0]  eq0_onu;
  logic        eq1_valid;
  logic [11:0] eq1_i;
  logic [11:0] eq1_q;
  logic [3:0]  eq1_chan;
  logic        eq1_start;
  logic [7:0]  eq1_onu;
  logic        eq2_valid;
  logic [11:0] eq2_i;
  logic [11:0] eq2_q;
  logic [3:0]  eq2_chan;
  logic        eq2_start;
  logic [7:0]  eq2_onu;
  logic        eq3_valid;
  logic [11:0] eq3_i;
  logic [11:0] eq3_q;
  logic [3:0]  eq3_chan;
  logic        eq3_start;
  logic [7:0]  eq3_onu;
  logic        grant_valid = 1'b0;
  logic        grant_ready;
  logic [63:0] grant_data = '0;
  logic        report_valid;
  logic        report_ready = 1'b1;
  logic [63:0] report_data;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  limpkin dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // control outputs on clk, reg_ack last
  wire [CONTROLS-1:0] controls = {reg_ack, report_valid, grant_ready, eq3_start, eq2_start, eq1_start, eq0_start,
                                  eq3_valid, eq2_valid, eq1_valid, eq0_valid};
  string names [CONTROLS] = '{"eq0_valid", "eq1_valid", "eq2_valid", "eq3_valid", "eq0_start", "eq1_start",
                              "eq2_start", "eq3_start", "grant_ready", "report_valid", "reg_ack"};

  logic clk_released = 1'b0;
  logic reg_released = 1'b0;
  int unknown [CONTROLS];
  int samples [CONTROLS];

  // both resets from the first edge, each for its minimum length
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    clk_released = 1'b1;
    $display("reset unknown: rst_n released after %0d clk cycles at %0t", CLK_RESET_CYCLES, $time);
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("reset unknown: reg_rst_n released after %0d reg_clk cycles at %0t", REG_RESET_CYCLES, $time);
  end

  // outputs on clk from the end of their reset
  always @(negedge clk) begin
    if (clk_released) begin
      for (int index = 0; index < CONTROLS - 1; index++) begin
        samples[index]++;
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) $display("reset unknown: %s is %b at %0t", names[index], controls[index], $time);
          unknown[index]++;
        end
      end
    end
  end

  // reg_ack from the end of its reset
  always @(negedge reg_clk) begin
    if (reg_released) begin
      samples[CONTROLS-1]++;
      if ($isunknown(reg_ack)) begin
        if (unknown[CONTROLS-1] == 0) $display("reset unknown: reg_ack is %b at %0t", reg_ack, $time);
        unknown[CONTROLS-1]++;
      end
    end
  end

  // input samples, and one register read so that reg_ack moves
  initial begin
    automatic int seed = 1;
    automatic int failures = 0;
    void'($urandom(seed));
    wait (clk_released && reg_released);
    fork
      begin
        repeat (CYCLES) begin
          @(negedge clk);
          fe_valid = 1'b1;
          {fe_i0, fe_q0, fe_i1, fe_q1} = $urandom();
        end
      end
      begin
        repeat (4) @(negedge reg_clk);
        reg_req = 1'b1;
        fork
          wait (reg_ack === 1'b1);
          repeat (40) @(negedge reg_clk);
        join_any
        disable fork;
        $display("reset unknown: register read %s at %0t", reg_ack === 1'b1 ? "acknowledged" : "not acknowledged", $time);
        @(negedge reg_clk);
        reg_req = 1'b0;
      end
    join

    for (int index = 0; index < CONTROLS; index++) begin
      $display("reset unknown: %0s, %0d samples, %0d unknown", names[index], samples[index], unknown[index]);
      if (unknown[index] != 0 || samples[index] == 0) failures++;
    end
    if (failures != 0) begin
      $error("RESET FAIL: %0d control outputs unknown after reset", failures);
      $fatal(1);
    end
    $display("RESET PASS");
    $finish;
  end

endmodule
