// Lane unit testbench
module lane_tb;

  // one stimulus line and one expected line per cycle
  typedef struct {
    logic        reset;
    logic        open;
    logic        valid;
    logic        first;
    logic [1:0]  slot;
    logic [31:0] data;
    logic        check;
    logic        burst;
    logic        start;
    logic [7:0]  onu;
    logic [3:0]  chan;
    logic [23:0] phase;
    logic [23:0] freq;
    logic [11:0] gain;
    logic [3:0]  kp;
    logic [3:0]  ki;
  } stimulus_t;

  typedef struct {
    logic        valid;
    logic [11:0] i;
    logic [11:0] q;
    logic [3:0]  chan;
    logic        start;
    logic [7:0]  onu;
    logic        wb_valid;
    logic [1:0]  wb_slot;
    logic [23:0] wb_phase;
    logic [23:0] wb_freq;
    logic [11:0] wb_gain;
  } expect_t;

  // a lane port sample leaves the delay line this many cycles later
  localparam int DELAY_OUT = 259;

  stimulus_t stimulus [$];
  expect_t   expected [$];

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // unit under test
  logic        rst;
  logic        lane_open;
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic        trk_burst;
  logic        trk_first;
  logic [7:0]  trk_onu;
  logic [3:0]  trk_chan;
  logic [23:0] trk_phase;
  logic [23:0] trk_freq;
  logic [11:0] trk_gain;
  logic        det_valid;
  logic [1:0]  det_slot;
  logic [8:0]  det_peak;
  logic [15:0] det_freq;
  logic        wb_valid;
  logic [1:0]  wb_slot;
  logic [23:0] wb_phase;
  logic [23:0] wb_freq;
  logic [11:0] wb_gain;
  logic        eq_valid;
  logic [11:0] eq_i;
  logic [11:0] eq_q;
  logic [3:0]  eq_chan;
  logic        eq_start;
  logic [7:0]  eq_onu;

  lane u_lane (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .lane_open (lane_open),
    .threshold (5'd10),
    .loop_kp   (loop_kp),
    .loop_ki   (loop_ki),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .acq_arm   (1'b0),
    .det_valid (det_valid),
    .det_slot  (det_slot),
    .det_peak  (det_peak),
    .det_freq  (det_freq),
    .trk_burst (trk_burst),
    .trk_first (trk_first),
    .trk_onu   (trk_onu),
    .trk_chan  (trk_chan),
    .trk_phase (trk_phase),
    .trk_freq  (trk_freq),
    .trk_gain  (trk_gain),
    .wb_valid  (wb_valid),
    .wb_slot   (wb_slot),
    .wb_phase  (wb_phase),
    .wb_freq   (wb_freq),
    .wb_gain   (wb_gain),
    .eq_valid  (eq_valid),
    .eq_i      (eq_i),
    .eq_q      (eq_q),
    .eq_chan   (eq_chan),
    .eq_start  (eq_start),
    .eq_onu    (eq_onu)
  );

  // read the case files
  task automatic load(input string stimulus_file, input string expect_file);
    int          fd;
    int          count;
    stimulus_t   line;
    expect_t     item;
    logic [31:0] fields [16];

    fd = $fopen(stimulus_file, "r");
    if (fd == 0) begin
      $fatal(1, "lane_tb: cannot open %s", stimulus_file);
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", fields[0], fields[1], fields[2],
                      fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10],
                      fields[11], fields[12], fields[13], fields[14], fields[15]);
      if (count == 16) begin
        line.reset = fields[0][0];
        line.open = fields[1][0];
        line.valid = fields[2][0];
        line.first = fields[3][0];
        line.slot = fields[4][1:0];
        line.data = fields[5];
        line.check = fields[6][0];
        line.burst = fields[7][0];
        line.start = fields[8][0];
        line.onu = fields[9][7:0];
        line.chan = fields[10][3:0];
        line.phase = fields[11][23:0];
        line.freq = fields[12][23:0];
        line.gain = fields[13][11:0];
        line.kp = fields[14][3:0];
        line.ki = fields[15][3:0];
        stimulus.push_back(line);
      end else if (count > 0) begin
        $fatal(1, "lane_tb: unreadable line %0d in %s", stimulus.size() + 1, stimulus_file);
      end
    end
    $fclose(fd);

    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      $fatal(1, "lane_tb: cannot open %s", expect_file);
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h\n", fields[0], fields[1], fields[2], fields[3],
                      fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], fields[10]);
      if (count == 11) begin
        item.valid = fields[0][0];
        item.i = fields[1][11:0];
        item.q = fields[2][11:0];
        item.chan = fields[3][3:0];
        item.start = fields[4][0];
        item.onu = fields[5][7:0];
        item.wb_valid = fields[6][0];
        item.wb_slot = fields[7][1:0];
        item.wb_phase = fields[8][23:0];
        item.wb_freq = fields[9][23:0];
        item.wb_gain = fields[10][11:0];
        expected.push_back(item);
      end else if (count > 0) begin
        $fatal(1, "lane_tb: unreadable line %0d in %s", expected.size() + 1, expect_file);
      end
    end
    $fclose(fd);
  endtask

  // drive one stimulus line for the whole cycle
  task automatic drive(input stimulus_t line);
    rst = line.reset;
    lane_open = line.open;
    in_valid = line.valid;
    in_first = line.first;
    in_data = line.data;
    loop_kp = line.kp;
    loop_ki = line.ki;
    trk_burst = line.burst;
    trk_first = line.start;
    trk_onu = line.onu;
    trk_chan = line.chan;
    trk_phase = line.phase;
    trk_freq = line.freq;
    trk_gain = line.gain;
  endtask

  // tallies
  int outputs = 0;
  int output_errors = 0;
  int writebacks = 0;
  int writeback_errors = 0;
  int delayed = 0;
  int delay_errors = 0;
  int detections = 0;
  int quiet = 0;

  // compare the outputs of cycle c, registered at the edge that opened it
  task automatic check(input int c);
    expect_t   want;
    stimulus_t source;
    want = expected[c];

    if (eq_valid !== want.valid || (want.valid && (eq_i !== want.i || eq_q !== want.q || eq_chan !== want.chan
        || eq_start !== want.start || eq_onu !== want.onu))
        || (!want.valid && (eq_i !== '0 || eq_q !== '0 || eq_chan !== '0 || eq_start !== 1'b0
        || eq_onu !== '0))) begin
      output_errors++;
      if (output_errors <= 10) begin
        $display("lane_tb: OUTPUT cycle %0d: got %b %h %h %h %b %h, expected %b %h %h %h %b %h", c, eq_valid, eq_i,
                 eq_q, eq_chan, eq_start, eq_onu, want.valid, want.i, want.q, want.chan, want.start, want.onu);
      end
    end else if (want.valid) begin
      outputs++;
    end else begin
      quiet++;
    end

    if (wb_valid !== want.wb_valid || (want.wb_valid && (wb_slot !== want.wb_slot || wb_phase !== want.wb_phase
        || wb_freq !== want.wb_freq || wb_gain !== want.wb_gain))) begin
      writeback_errors++;
      if (writeback_errors <= 10) begin
        $display("lane_tb: WRITEBACK cycle %0d: got %b %h %h %h %h, expected %b %h %h %h %h", c, wb_valid, wb_slot,
                 wb_phase, wb_freq, wb_gain, want.wb_valid, want.wb_slot, want.wb_phase, want.wb_freq,
                 want.wb_gain);
      end
    end else if (want.wb_valid) begin
      writebacks++;
    end

    // the delay line output against the lane port sample 259 cycles before
    if (c >= DELAY_OUT && stimulus[c - DELAY_OUT].check) begin
      source = stimulus[c - DELAY_OUT];
      if (u_lane.u_delay.out_data !== source.data || u_lane.u_delay.out_valid !== source.valid
          || u_lane.u_delay.out_slot !== source.slot) begin
        delay_errors++;
        if (delay_errors <= 10) begin
          $display("lane_tb: DELAY cycle %0d: got %h %b %0d, expected %h %b %0d", c, u_lane.u_delay.out_data,
                   u_lane.u_delay.out_valid, u_lane.u_delay.out_slot, source.data, source.valid, source.slot);
        end
      end else begin
        delayed++;
      end
    end

    // no window is armed, so acquisition stays silent
    if (c >= 16 && det_valid !== 1'b0) begin
      detections++;
    end
  endtask

  // run the case
  initial begin
    string stimulus_file;
    string expect_file;
    int    errors;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "lane_tb: give +stimulus=FILE and +expect=FILE");
    end
    load(stimulus_file, expect_file);
    if (stimulus.size() == 0 || stimulus.size() != expected.size()) begin
      $fatal(1, "lane_tb: %0d stimulus lines against %0d expected lines", stimulus.size(), expected.size());
    end
    $display("lane_tb: %0d cycles", stimulus.size());

    // line c is applied in the middle of cycle c, the first one also before edge 0
    drive(stimulus[0]);
    for (int c = 0; c < stimulus.size(); c++) begin
      @(negedge clk);
      check(c);
      drive(stimulus[c]);
      if (c % 500 == 0) begin
        $display("lane_tb: cycle %0d, %0d outputs, %0d write-backs, %0d delay samples matched", c, outputs,
                 writebacks, delayed);
      end
    end

    errors = output_errors + writeback_errors + delay_errors + detections;
    $display("lane_tb: outputs %0d matched, %0d wrong; quiet cycles %0d", outputs, output_errors, quiet);
    $display("lane_tb: write-backs %0d matched, %0d wrong", writebacks, writeback_errors);
    $display("lane_tb: delay line samples %0d matched, %0d wrong", delayed, delay_errors);
    $display("lane_tb: detections without a window %0d", detections);
    if (errors != 0 || outputs == 0 || writebacks == 0 || delayed == 0) begin
      $fatal(1, "lane_tb: FAIL");
    end
    $display("lane_tb: PASS");
    $finish;
  end

endmodule
