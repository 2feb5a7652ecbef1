// Scan shift testbench
`timescale 1ps/1ps

module scan_shift_tb;

  // CHAINS, LONGEST and chain_length(), written from the stitching record
  `include "chain_lengths.svh"

  localparam int PERIOD = 5000;
  localparam int MARGIN = 64;
  localparam int CYCLES = LONGEST + MARGIN;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];

  // both clocks at the shift period
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // every other input held, resets asserted, scan enable high
  limpkin dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b0),
    .fe_valid     (1'b0),
    .fe_i0        (8'd0),
    .fe_q0        (8'd0),
    .fe_i1        (8'd0),
    .fe_q1        (8'd0),
    .grant_valid  (1'b0),
    .grant_data   (64'd0),
    .report_ready (1'b0),
    .reg_req      (1'b0),
    .reg_we       (1'b0),
    .reg_addr     (16'd0),
    .reg_wdata    (32'd0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int failures = 0;
  int seed = 1;
  logic expected;

  initial begin
    void'($urandom(seed));
    $display("scan shift: %0d chains, %0d cycles of %0d ps", CHAINS, CYCLES, PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // compare each chain's output with the bit sent its length earlier, inverted once for each flop
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          expected = sent[cycle - chain_length(chain)][chain] ^ (chain_length(chain) % 2);
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
      end

      // A random head of MARGIN bits, then zeros, so that only the head moves the logic as it shifts through
      sent[cycle] = cycle < MARGIN ? CHAINS'($urandom()) : '0;
      scan_in = sent[cycle];
      if (cycle % 500 == 0) $display("scan shift: cycle %0d", cycle);
    end

    // one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d, %4d flops, %3d bits checked, %3d wrong, %3d unknown",
               chain, chain_length(chain), checked[chain], wrong[chain], unknown[chain]);
      if (checked[chain] < MARGIN || wrong[chain] != 0 || unknown[chain] != 0) failures++;
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d chains do not shift their pattern through", failures);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
