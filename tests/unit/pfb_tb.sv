// Filter unit testbench

module pfb_tb #(
  parameter int TAPS = 4
);

  typedef struct {
    logic         reset;
    logic         valid;
    logic [7:0]   i0;
    logic [7:0]   q0;
    logic [7:0]   i1;
    logic [7:0]   q1;
  } stimulus_t;

  typedef struct {
    logic [1:0]   check;
    logic         valid;
    logic         first;
    logic [127:0] data;
  } expect_t;

  stimulus_t stimulus [$];
  expect_t   expected [$];

  logic clk;

  initial clk = 1'b0;

  always #0.5 clk = ~clk;

  // unit under test
  logic         rst;
  logic         fe_valid;
  logic [7:0]   fe_i0;
  logic [7:0]   fe_q0;
  logic [7:0]   fe_i1;
  logic [7:0]   fe_q1;
  logic         out_valid;
  logic         out_first;
  logic [127:0] out_data;

  pfb #(
    .TAPS (TAPS)
  ) u_pfb (
    .clk       (clk),
    .rst       (rst),
    .fe_valid  (fe_valid),
    .fe_i0     (fe_i0),
    .fe_q0     (fe_q0),
    .fe_i1     (fe_i1),
    .fe_q1     (fe_q1),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_data  (out_data)
  );

  // read the case files
  task automatic load(input string stimulus_file, input string expect_file);
    int           fd;
    int           count;
    logic [127:0] fields [6];
    stimulus_t    line;
    expect_t      item;

    fd = $fopen(stimulus_file, "r");
    if (fd == 0) begin
      $fatal(1, "pfb_tb: cannot open %s", stimulus_file);
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h %h %h\n", fields[0], fields[1], fields[2], fields[3], fields[4],
                      fields[5]);
      if (count == 6) begin
        line.reset = fields[0][0];
        line.valid = fields[1][0];
        line.i0 = fields[2][7:0];
        line.q0 = fields[3][7:0];
        line.i1 = fields[4][7:0];
        line.q1 = fields[5][7:0];
        stimulus.push_back(line);
      end else if (count > 0) begin
        $fatal(1, "pfb_tb: unreadable line %0d in %s", stimulus.size() + 1, stimulus_file);
      end
    end
    $fclose(fd);

    fd = $fopen(expect_file, "r");
    if (fd == 0) begin
      $fatal(1, "pfb_tb: cannot open %s", expect_file);
    end
    while (!$feof(fd)) begin
      count = $fscanf(fd, "%h %h %h %h\n", fields[0], fields[1], fields[2], fields[3]);
      if (count == 4) begin
        item.check = fields[0][1:0];
        item.valid = fields[1][0];
        item.first = fields[2][0];
        item.data = fields[3];
        expected.push_back(item);
      end else if (count > 0) begin
        $fatal(1, "pfb_tb: unreadable line %0d in %s", expected.size() + 1, expect_file);
      end
    end
    $fclose(fd);
  endtask

  // one line per cycle: compare the outputs, then drive the inputs, both in the middle of the cycle
  int flag_checks;
  int data_checks;
  int element_checks;
  int element_errors;
  int errors;

  task automatic compare(input int cycle);
    if (expected[cycle].check[0]) begin
      flag_checks++;
      if (out_valid !== expected[cycle].valid || out_first !== expected[cycle].first) begin
        errors++;
        $display("pfb_tb: FLAGS cycle %0d: valid %b first %b, expected %b %b", cycle, out_valid, out_first,
                 expected[cycle].valid, expected[cycle].first);
      end
    end
    if (expected[cycle].check[1]) begin
      data_checks++;
      for (int j = 0; j < 4; j++) begin
        element_checks++;
        if (out_data[32*j +: 32] !== expected[cycle].data[32*j +: 32]) begin
          element_errors++;
          if (element_errors <= 20) begin
            $display("pfb_tb: DATA cycle %0d element %0d: got i %0d q %0d, expected i %0d q %0d", cycle, j,
                     $signed(out_data[32*j +: 16]), $signed(out_data[32*j+16 +: 16]),
                     $signed(expected[cycle].data[32*j +: 16]), $signed(expected[cycle].data[32*j+16 +: 16]));
          end
        end
      end
    end
  endtask

  // run the case
  initial begin
    string stimulus_file;
    string expect_file;

    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expect=%s", expect_file)) begin
      $fatal(1, "pfb_tb: give +stimulus=FILE and +expect=FILE");
    end
    load(stimulus_file, expect_file);
    if (stimulus.size() == 0 || stimulus.size() != expected.size()) begin
      $fatal(1, "pfb_tb: %0d stimulus lines against %0d expected lines", stimulus.size(), expected.size());
    end
    $display("pfb_tb: TAPS %0d, %0d cycles", TAPS, stimulus.size());

    flag_checks = 0;
    data_checks = 0;
    element_checks = 0;
    element_errors = 0;
    errors = 0;
    for (int cycle = 0; cycle < stimulus.size(); cycle++) begin
      @(negedge clk);
      compare(cycle);
      rst = stimulus[cycle].reset;
      fe_valid = stimulus[cycle].valid;
      fe_i0 = stimulus[cycle].i0;
      fe_q0 = stimulus[cycle].q0;
      fe_i1 = stimulus[cycle].i1;
      fe_q1 = stimulus[cycle].q1;
      if (cycle % 500 == 499) begin
        $display("pfb_tb: cycle %0d, %0d output cycles checked, %0d errors", cycle + 1, data_checks,
                 errors + element_errors);
      end
    end

    errors += element_errors;
    $display("pfb_tb: %0d flag checks, %0d output cycles, %0d of %0d branch outputs exact", flag_checks, data_checks,
             element_checks - element_errors, element_checks);
    if (errors != 0 || data_checks == 0) begin
      $fatal(1, "pfb_tb: FAIL, %0d errors", errors);
    end
    $display("pfb_tb: PASS");
    $finish;
  end

endmodule
