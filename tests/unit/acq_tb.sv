// Acquisition unit testbench
module acq_tb;

  // one stimulus line per cycle, one expected event per line
  typedef struct {
    logic        reset;
    logic        gate;
    logic        first;
    logic        valid;
    logic        arm;
    logic [4:0]  threshold;
    logic [31:0] data;
  } stimulus_t;

  typedef struct {
    int          cycle;
    logic [1:0]  slot;
    logic [8:0]  peak;
    logic [15:0] freq;
  } event_t;

  stimulus_t stimulus [$];
  event_t    expected [$];

  // ports of the unit
  logic        rst;
  logic        gate;
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;
  logic [4:0]  threshold;
  logic        arm;
  logic        det_valid;
  logic [1:0]  det_slot;
  logic [8:0]  det_peak;
  logic [15:0] det_freq;

  // free clock, and the gated clock that the unit runs on
  logic clk = 1'b0;
  logic gate_latched;
  logic unit_clk;

  always #0.5 clk = ~clk;

  // transparent while the clock is low, as a clock gate cell
  always_latch begin
    if (!clk) begin
      gate_latched = gate;
    end
  end

  assign unit_clk = clk & gate_latched;

  // unit under test
  acq u_acq (
    .clk       (unit_clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .threshold (threshold),
    .arm       (arm),
    .det_valid (det_valid),
    .det_slot  (det_slot),
    .det_peak  (det_peak),
    .det_freq  (det_freq)
  );

  // read the case files
  task automatic load(input string stimulus_file, input string expect_file);
    int          fd;
    int          count;
    stimulus_t   line;
    event_t      item;
    logic [31:0] fields [7];

    fd = $fopen(stimulus_file, "r");
    if (fd == 0) begin
      $fatal(1, "acq_tb: cannot open %s", stimulus_file);
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h\n", fields[0], fields[1], fields[2], fields[3], fields[4],
                      fields[5], fields[6]);
      if (count == 7) begin
        line.reset = fields[0][0];
        line.gate = fields[1][0];
        line.first = fields[2][0];
        line.valid = fields[3][0];
        line.arm = fields[4][0];
        line.threshold = fields[5][4:0];
        line.data = fields[6];
        stimulus.push_back(line);
      end else if (count > 0) begin
        $fatal(1, "acq_tb: unreadable line %0d in %s", stimulus.size() + 1, stimulus_file);
      end
    end
    $fclose(fd);

    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      $fatal(1, "acq_tb: cannot open %s", expect_file);
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h\n", fields[0], fields[1], fields[2], fields[3]);
      if (count == 4) begin
        item.cycle = int'(fields[0]);
        item.slot = fields[1][1:0];
        item.peak = fields[2][8:0];
        item.freq = fields[3][15:0];
        expected.push_back(item);
      end else if (count > 0) begin
        $fatal(1, "acq_tb: unreadable line %0d in %s", expected.size() + 1, expect_file);
      end
    end
    $fclose(fd);
  endtask

  // drive line k in cycle k, from the clock edge that opens the cycle
  int   cycle = 0;
  int   last_cycle = 0;
  logic running = 1'b0;

  always @(posedge clk) begin
    if (running && cycle < last_cycle) begin
      rst <= stimulus[cycle + 1].reset;
      gate <= stimulus[cycle + 1].gate;
      in_first <= stimulus[cycle + 1].first;
      in_valid <= stimulus[cycle + 1].valid;
      arm <= stimulus[cycle + 1].arm;
      threshold <= stimulus[cycle + 1].threshold;
      in_data <= stimulus[cycle + 1].data;
      cycle <= cycle + 1;
    end
  end

  // tallies
  int expected_count = 0;
  int seen = 0;
  int matched = 0;
  int peak_agree = 0;
  int freq_agree = 0;
  int missed = 0;
  int spurious = 0;
  int errors = 0;

  // compare events in the middle of each cycle
  always @(negedge clk) begin
    while (expected.size() > 0 && expected[0].cycle < cycle) begin
      $display("acq_tb: MISSING event at cycle %0d slot %0d peak %0d freq %0d", expected[0].cycle,
               expected[0].slot, expected[0].peak, $signed(expected[0].freq));
      void'(expected.pop_front());
      missed++;
      errors++;
    end
    if (det_valid === 1'b1) begin
      seen++;
      if (expected.size() > 0 && expected[0].cycle == cycle && expected[0].slot == det_slot) begin
        matched++;
        if (det_peak == expected[0].peak) begin
          peak_agree++;
        end else begin
          errors++;
          $display("acq_tb: PEAK cycle %0d slot %0d: got %0d, expected %0d", cycle, det_slot, det_peak,
                   expected[0].peak);
        end
        if (det_freq == expected[0].freq) begin
          freq_agree++;
        end else begin
          errors++;
          $display("acq_tb: FREQ cycle %0d slot %0d: got %0d, expected %0d", cycle, det_slot,
                   $signed(det_freq), $signed(expected[0].freq));
        end
        void'(expected.pop_front());
      end else begin
        spurious++;
        errors++;
        $display("acq_tb: SPURIOUS event at cycle %0d slot %0d peak %0d freq %0d", cycle, det_slot, det_peak,
                 $signed(det_freq));
      end
    end else if (det_valid !== 1'b0 && cycle >= 16) begin
      errors++;
      $display("acq_tb: det_valid unknown at cycle %0d", cycle);
    end
  end

  // run the case
  initial begin
    string stimulus_file;
    string expect_file;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "acq_tb: give +stimulus=FILE and +expect=FILE");
    end
    load(stimulus_file, expect_file);
    expected.sort(item) with (item.cycle);
    expected_count = expected.size();
    if (stimulus.size() == 0) begin
      $fatal(1, "acq_tb: empty stimulus");
    end
    $display("acq_tb: %0d cycles, %0d expected events", stimulus.size(), expected_count);

    rst = stimulus[0].reset;
    gate = stimulus[0].gate;
    in_first = stimulus[0].first;
    in_valid = stimulus[0].valid;
    arm = stimulus[0].arm;
    threshold = stimulus[0].threshold;
    in_data = stimulus[0].data;
    last_cycle = stimulus.size() - 1;
    running = 1'b1;

    while (cycle < last_cycle) begin
      @(negedge clk);
      if (cycle % 2000 == 0) begin
        $display("acq_tb: cycle %0d, %0d events seen, %0d errors", cycle, seen, errors);
      end
    end
    @(negedge clk);

    missed += expected.size();
    errors += expected.size();
    $display("acq_tb: events expected %0d, seen %0d, matched %0d, missed %0d, spurious %0d", expected_count, seen,
             matched, missed, spurious);
    $display("acq_tb: peak agree %0d of %0d, freq agree %0d of %0d", peak_agree, matched, freq_agree, matched);
    if (errors != 0 || expected_count == 0) begin
      $fatal(1, "acq_tb: FAIL, %0d errors", errors);
    end
    $display("acq_tb: PASS");
    $finish;
  end

endmodule
