// Limpkin-CHN top-level testbench
`timescale 1ns/1fs

module limpkin_tb;

  // limits
  localparam int MESSAGE_LIMIT = 12;
  localparam int ACK_TIMEOUT = 64;
  localparam int POLL_LIMIT = 256;
  localparam int RECORD_CANDIDATES = 8;
  localparam int TAIL_CYCLES = 340;
  localparam int PROGRESS_CYCLES = 4000;
  localparam int LATENCY = 320;
  localparam int MISMATCH_LOG_LIMIT = 100000;

  // A grant held this long at the port has met a full grant queue, not the link's own pacing.
  localparam int FULL_QUEUE_CYCLES = 16;

  // The register clock starts at an offset that is not a whole picosecond,
  // so its edges never meet a clk edge and the bench has no same-time races.
  localparam real REGISTER_HALF_PERIOD_NS = 2.5;
  localparam real REGISTER_PHASE_NS = 1.732051;
  localparam real HOST_DELAY_NS = 0.001;

  // record access registers
  localparam logic [15:0] ADDRESS_REC_CMD = 16'h0010;
  localparam logic [15:0] ADDRESS_REC_STATUS = 16'h0011;
  localparam logic [15:0] ADDRESS_REC_DATA0 = 16'h0012;

  // error categories
  localparam int CATEGORY_EQ = 0;
  localparam int CATEGORY_REPORT = 1;
  localparam int CATEGORY_REGISTER = 2;
  localparam int CATEGORY_RECORD = 3;
  localparam int CATEGORY_PROTOCOL = 4;
  localparam int CATEGORY_CASE = 5;
  localparam int CATEGORIES = 6;

  // reset kinds
  localparam int RESET_CLOCK = 0;
  localparam int RESET_REGISTER = 1;
  localparam int RESET_BOTH = 2;

  // register operation start conditions
  localparam int WHEN_CYCLE = 0;
  localparam int WHEN_REGISTER_RELEASE = 1;
  localparam int WHEN_NEXT = 2;

  // transfer results
  localparam int TRANSFER_DONE = 0;
  localparam int TRANSFER_ABANDONED = 1;
  localparam int TRANSFER_TIMEOUT = 2;

  // clocks, resets and ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;

  logic fe_valid = 1'b0;
  logic [7:0] fe_i0 = '0;
  logic [7:0] fe_q0 = '0;
  logic [7:0] fe_i1 = '0;
  logic [7:0] fe_q1 = '0;

  logic [3:0] eq_valid;
  logic [11:0] eq_i [4];
  logic [11:0] eq_q [4];
  logic [3:0] eq_chan [4];
  logic [3:0] eq_start;
  logic [7:0] eq_onu [4];

  logic grant_valid = 1'b0;
  logic grant_ready;
  logic [63:0] grant_data = '0;

  logic report_valid;
  logic report_ready = 1'b0;
  logic [63:0] report_data;

  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // design under test
  limpkin dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .fe_valid     (fe_valid),
    .fe_i0        (fe_i0),
    .fe_q0        (fe_q0),
    .fe_i1        (fe_i1),
    .fe_q1        (fe_q1),
    .eq0_valid    (eq_valid[0]),
    .eq0_i        (eq_i[0]),
    .eq0_q        (eq_q[0]),
    .eq0_chan     (eq_chan[0]),
    .eq0_start    (eq_start[0]),
    .eq0_onu      (eq_onu[0]),
    .eq1_valid    (eq_valid[1]),
    .eq1_i        (eq_i[1]),
    .eq1_q        (eq_q[1]),
    .eq1_chan     (eq_chan[1]),
    .eq1_start    (eq_start[1]),
    .eq1_onu      (eq_onu[1]),
    .eq2_valid    (eq_valid[2]),
    .eq2_i        (eq_i[2]),
    .eq2_q        (eq_q[2]),
    .eq2_chan     (eq_chan[2]),
    .eq2_start    (eq_start[2]),
    .eq2_onu      (eq_onu[2]),
    .eq3_valid    (eq_valid[3]),
    .eq3_i        (eq_i[3]),
    .eq3_q        (eq_q[3]),
    .eq3_chan     (eq_chan[3]),
    .eq3_start    (eq_start[3]),
    .eq3_onu      (eq_onu[3]),
    .grant_valid  (grant_valid),
    .grant_ready  (grant_ready),
    .grant_data   (grant_data),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // case contents
  typedef struct {
    int segment;
    int cycle;
    logic [63:0] word;
    bit may_wait;
  } grant_t;

  typedef struct {
    logic [127:0] mask;
    logic [127:0] value [RECORD_CANDIDATES];
    int count;
  } record_expect_t;

  typedef struct {
    int segment;
    int when;
    int cycle;
    byte kind;
    logic [15:0] address;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] third_value;
    record_expect_t record;
    int line;
  } operation_t;

  typedef struct {
    int kind;
    bit anchored;
    int segment;
    int cycle;
    int operation;
    int offset;
    int clock_length;
    int register_length;
  } reset_t;

  typedef struct {
    int onu;
    record_expect_t record;
  } record_t;

  typedef struct {
    int segment;
    int channel;
    int onu;
    int first;
    int last;
  } swap_t;

  typedef struct {
    int segment;
    int cycle;
    int channel;
  } mismatch_t;

  string test_name = "";
  string case_folder = "";
  real period_ns = 0.889;
  real clock_high_ns = 0.444;
  real clock_low_ns = 0.445;

  int taps = 4;
  int power_on_reset = 1;
  int power_on_clock_cycles = 40;
  int power_on_register_cycles = 8;

  // clk cycles at power-on in which the block's state is not yet reset
  int power_on_settle = 0;
  int clock_period_ps = 889;
  int checked_from = 0;
  int cycle_limit = 100000;
  int figures = 0;
  int report_stall = 0;

  logic [32:0] cycle_word [$];
  int segment_first [$];
  int segment_length [$];
  grant_t grants [$];
  operation_t operations [$];
  reset_t resets [$];
  logic [36:0] expected_eq [longint];
  logic [63:0] expected_report [16][$];
  int expected_report_segment [16][$];
  record_t final_records [$];
  swap_t swaps [$];
  bit case_loaded = 1'b0;

  // error bookkeeping
  int error_count [CATEGORIES];
  string category_name [CATEGORIES];
  mismatch_t eq_mismatches [$];
  int report_mismatch_channel [16];
  int record_checks [256];
  int record_failures [256];
  int abandoned_operations = 0;

  // acknowledge of an anchored transfer against its clk reset
  int anchor_operation = -1;
  bit anchor_acknowledged = 1'b0;
  bit anchor_reset_after_ack = 1'b0;

  // clk side state
  int clock_segment = 0;
  int compare_segment = 0;
  int drain_segment = 0;
  int drain_base = 0;
  int edges_high = 0;
  int edges_low = 0;
  bit clock_running = 1'b0;
  int clock_cycle = -4;
  bit clock_reset_seen = 1'b0;
  bit clock_reset_active = 1'b0;
  int clock_reset_length = 0;
  bit clock_anchor_active = 1'b0;
  int clock_anchor_count = 0;
  int clock_anchor_kind = 0;
  int clock_anchor_register_length = 0;
  bit clock_data_done = 1'b0;
  longint total_ticks = 0;
  longint eq_compared = 0;
  longint eq_valid_seen = 0;
  longint expected_eq_reached = 0;
  int grant_index = 0;
  bit grant_ready_previous = 1'b0;
  int grants_waiting = 0;
  int grant_held_cycles = 0;
  int grant_held_longest = 0;
  bit report_valid_previous = 1'b0;
  logic [63:0] report_data_previous = '0;
  int reports_received = 0;
  int reports_expected = 0;
  int stall_run = 0;
  logic [31:0] stall_state = 32'h1234_5678;
  logic [31:0] junk_state = 32'h9e37_79b9;

  // reset sequencing
  int reset_index = 0;
  bit reset_line_started = 1'b0;
  int reset_parts_pending = 0;

  // reg side state
  int reg_edges_high = 0;
  int reg_edges_low = 0;
  bit register_reset_seen = 1'b0;
  bit register_reset_active = 1'b0;
  int register_reset_length = 0;
  bit register_anchor_active = 1'b0;
  int register_anchor_count = 0;
  int register_anchor_length = 0;
  int register_release_count = 0;
  bit ack_previous = 1'b0;
  int operation_index = 0;
  int transfers_done = 0;
  real transfer_shortest_ns = 1.0e9;
  real transfer_longest_ns = 0.0;
  bit host_done = 1'b0;

  // latency measurement
  int last_valid_cycle [16];
  int last_invalid_input = -1;
  bit previous_frame_valid = 1'b0;
  int rise_frames [$];
  int start_cycles [16][$];
  int detection_frames [16][$];
  int latency_count = 0;
  int latency_min = 0;
  int latency_max = 0;
  int slot_first_frame [16];
  int slot_first_cycle [16];
  int slot_last_frame [16];
  int slot_last_cycle [16];
  int slot_measurements [16];
  realtime traffic_from_ns = 0.0;
  realtime traffic_to_ns = 0.0;

  // error reporting
  function automatic void fail(int category, string message);
    error_count[category]++;
    if (error_count[category] <= MESSAGE_LIMIT) begin
      $display("ERROR %s: %s", category_name[category], message);
    end
    if (error_count[category] == MESSAGE_LIMIT) begin
      $display("ERROR %s: further messages of this kind are counted only", category_name[category]);
    end
  endfunction

  function automatic int total_errors();
    int sum = 0;
    for (int category = 0; category < CATEGORIES; category++) begin
      sum += error_count[category];
    end
    return sum;
  endfunction

  // case file reading
  function automatic int open_case_file(string name);
    int handle = $fopen({case_folder, name}, "r");
    if (handle == 0) begin
      fail(CATEGORY_CASE, $sformatf("cannot open %s%s", case_folder, name));
    end
    return handle;
  endfunction

  // next data line
  function automatic bit next_line(int handle, output string line);
    int length;
    line = "";
    while (1) begin
      length = $fgets(line, handle);
      if (length == 0) begin
        return 1'b0;
      end
      if (line.len() > 0 && line[0] != "#" && line[0] != "\n" && line[0] != " ") begin
        return 1'b1;
      end
    end
  endfunction

  function automatic void unparsed(string name, string line);
    fail(CATEGORY_CASE, $sformatf("%s: cannot read line '%s'", name, line.substr(0, line.len() - 2)));
  endfunction

  task automatic load_info();
    int handle = open_case_file("info.txt");
    string line;
    string key;
    int value;
    if (handle == 0) begin
      return;
    end
    while (next_line(handle, line)) begin
      if ($sscanf(line, "%s %d", key, value) != 2) begin
        unparsed("info.txt", line);
        continue;
      end
      case (key)
        "taps": taps = value;
        "power_on_reset": power_on_reset = value;
        "power_on_clk_cycles": power_on_clock_cycles = value;
        "power_on_reg_cycles": power_on_register_cycles = value;
        "clock_period_ps": clock_period_ps = value;
        "checked_from": checked_from = value;
        "cycle_limit": cycle_limit = value;
        "figures": figures = value;
        "report_stall": report_stall = value;
        default: unparsed("info.txt", line);
      endcase
    end
    $fclose(handle);
  endtask

  task automatic load_cycles();
    int handle = open_case_file("cycles.txt");
    string line;
    int segment;
    logic [7:0] fields [5];
    if (handle == 0) begin
      return;
    end
    while (next_line(handle, line)) begin
      if (line[0] == "@") begin
        if ($sscanf(line, "@ %d", segment) != 1 || segment != segment_first.size()) begin
          unparsed("cycles.txt", line);
        end
        segment_first.push_back(cycle_word.size());
        segment_length.push_back(0);
        continue;
      end
      if (segment_first.size() == 0 || $sscanf(line, "%h %h %h %h %h", fields[0], fields[1], fields[2], fields[3], fields[4]) != 5) begin
        unparsed("cycles.txt", line);
        continue;
      end
      cycle_word.push_back({fields[0][0], fields[1], fields[2], fields[3], fields[4]});
      segment_length[segment_length.size() - 1]++;
    end
    $fclose(handle);
    if (segment_first.size() == 0) begin
      fail(CATEGORY_CASE, "cycles.txt has no segment");
    end
  endtask

  task automatic load_grants();
    int handle = open_case_file("grants.txt");
    string line;
    grant_t grant;
    logic [31:0] segment;
    logic [31:0] cycle;
    int may_wait;
    int spaces;
    bit parsed;
    if (handle == 0) begin
      return;
    end
    while (next_line(handle, line)) begin
      // a fourth field marks a grant that may wait for queue space
      spaces = 0;
      for (int index = 0; index < line.len(); index++) begin
        spaces += (line[index] == " ") ? 1 : 0;
      end
      may_wait = 0;
      if (spaces == 2) begin
        parsed = $sscanf(line, "%h %h %h", segment, cycle, grant.word) == 3;
      end else if (spaces == 3) begin
        parsed = $sscanf(line, "%h %h %h %d", segment, cycle, grant.word, may_wait) == 4 && may_wait == 1;
      end else begin
        parsed = 1'b0;
      end
      if (!parsed) begin
        unparsed("grants.txt", line);
        continue;
      end
      grant.segment = int'(segment);
      grant.cycle = int'(signed'(cycle));
      grant.may_wait = may_wait == 1;
      grants_waiting += grant.may_wait ? 1 : 0;
      grants.push_back(grant);
    end
    $fclose(handle);
  endtask

  task automatic load_operations();
    int handle = open_case_file("regops.txt");
    string line;
    string when_token;
    string kind_token;
    logic [31:0] segment;
    logic [31:0] cycle;
    logic [31:0] values [4];
    operation_t operation;
    int count;
    int line_number = 0;
    if (handle == 0) begin
      return;
    end
    while (next_line(handle, line)) begin
      line_number++;
      count = $sscanf(line, "%h %s %s", segment, when_token, kind_token);
      if (count != 3 || kind_token.len() != 1) begin
        unparsed("regops.txt", line);
        continue;
      end
      operation = '{default: 0};
      operation.segment = int'(segment);
      operation.kind = kind_token[0];
      operation.line = line_number;
      if (when_token == "reg_release") begin
        operation.when = WHEN_REGISTER_RELEASE;
      end else if (when_token == "next") begin
        operation.when = WHEN_NEXT;
      end else if ($sscanf(when_token, "%h", cycle) == 1) begin
        operation.when = WHEN_CYCLE;
        operation.cycle = int'(signed'(cycle));
      end else begin
        unparsed("regops.txt", line);
        continue;
      end
      case (operation.kind)
        "W": count = $sscanf(line, "%h %s %s %h %h", segment, when_token, kind_token, values[0], values[1]) - 3;
        "R", "P", "B": count = $sscanf(line, "%h %s %s %h %h %h", segment, when_token, kind_token, values[0], values[1], values[2]) - 4;
        "E": count = $sscanf(line, "%h %s %s %h %h %h %h", segment, when_token, kind_token, values[0], values[1], values[2], values[3]) - 5;
        "K": begin
          count = $sscanf(line, "%h %s %s %h", segment, when_token, kind_token, values[0]) - 2;
          if (!parse_record(line, 4, operation.record)) begin
            count = 0;
          end
        end
        "F": count = 2;
        default: count = 0;
      endcase
      if (count != 2) begin
        unparsed("regops.txt", line);
        continue;
      end
      case (operation.kind)
        "W": begin
          operation.address = values[0][15:0];
          operation.first_value = values[1];
        end
        "R", "P", "B": begin
          operation.address = values[0][15:0];
          operation.first_value = values[1];
          operation.second_value = values[2];
        end
        "E": begin
          operation.address = values[0][15:0];
          operation.first_value = values[1];
          operation.second_value = values[2];
          operation.third_value = values[3];
        end
        "K": begin
          operation.first_value = values[0];
        end
        default: begin
        end
      endcase
      operations.push_back(operation);
    end
    $fclose(handle);
  endtask

  task automatic load_resets();
    int handle = open_case_file("resets.txt");
    string line;
    string kind_token;
    logic [31:0] values [4];
    reset_t item;
    int count;
    if (handle == 0) begin
      return;
    end
    while (next_line(handle, line)) begin
      count = $sscanf(line, "%h %h %s", values[0], values[1], kind_token);
      item = '{default: 0};
      case (kind_token)
        "clk", "clk_transfer": item.kind = RESET_CLOCK;
        "reg", "reg_transfer": item.kind = RESET_REGISTER;
        "both", "both_transfer": item.kind = RESET_BOTH;
        default: count = 0;
      endcase
      if (count == 3 && item.kind == RESET_BOTH) begin
        count = $sscanf(line, "%h %h %s %h %h", values[0], values[1], kind_token, values[2], values[3]);
      end else if (count == 3) begin
        count = $sscanf(line, "%h %h %s %h", values[0], values[1], kind_token, values[2]) + 1;
      end
      if (count != 5) begin
        unparsed("resets.txt", line);
        continue;
      end
      item.anchored = (kind_token.len() > 4);
      if (item.anchored) begin
        item.operation = int'(values[0]);
        item.offset = int'(values[1]);
      end else begin
        item.segment = int'(values[0]);
        item.cycle = int'(values[1]);
      end
      item.clock_length = (item.kind == RESET_REGISTER) ? 0 : int'(values[2]);
      item.register_length = (item.kind == RESET_CLOCK) ? 0 : int'(values[(item.kind == RESET_BOTH) ? 3 : 2]);
      resets.push_back(item);
    end
    $fclose(handle);
  endtask

  // next word of a line from a position, empty at the end
  function automatic string next_word(string line, inout int position);
    int first;
    while (position < line.len() && (line[position] == " " || line[position] == "\n")) begin
      position++;
    end
    first = position;
    while (position < line.len() && line[position] != " " && line[position] != "\n") begin
      position++;
    end
    return (position > first) ? line.substr(first, position - 1) : "";
  endfunction

  // RECORD alone, or MASK followed by whole candidate values, after the first fields words
  function automatic bit parse_record(string line, int fields, output record_expect_t wanted);
    logic [127:0] values [RECORD_CANDIDATES + 1];
    string word;
    int position = 0;
    int count = 0;
    wanted.mask = '1;
    wanted.count = 0;
    foreach (wanted.value[index]) begin
      wanted.value[index] = '0;
    end
    for (int field = 0; field < fields; field++) begin
      void'(next_word(line, position));
    end
    while (1) begin
      word = next_word(line, position);
      if (word.len() == 0) begin
        break;
      end
      if (count > RECORD_CANDIDATES || $sscanf(word, "%h", values[count]) != 1) begin
        return 1'b0;
      end
      count++;
    end
    if (count == 1) begin
      wanted.value[0] = values[0];
      wanted.count = 1;
      return 1'b1;
    end
    if (count < 2) begin
      return 1'b0;
    end
    wanted.mask = values[0];
    for (int index = 1; index < count; index++) begin
      wanted.value[index - 1] = values[index];
    end
    wanted.count = count - 1;
    return 1'b1;
  endfunction

  function automatic longint eq_key(int segment, int cycle, int lane);
    return (longint'(segment) <<< 40) | (longint'(cycle) <<< 2) | longint'(lane);
  endfunction

  task automatic load_expected();
    int handle;
    string line;
    logic [31:0] values [8];
    logic [63:0] word;
    record_t final_record;
    swap_t swap;

    // equalizer outputs
    handle = open_case_file("expect_eq.txt");
    if (handle != 0) begin
      while (next_line(handle, line)) begin
        if ($sscanf(line, "%h %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7]) != 8) begin
          unparsed("expect_eq.txt", line);
          continue;
        end
        expected_eq[eq_key(int'(values[0]), int'(values[1]), int'(values[2]))] = {values[3][11:0], values[4][11:0], values[5][3:0], values[6][0], values[7][7:0]};
      end
      $fclose(handle);
    end

    // reports
    handle = open_case_file("expect_reports.txt");
    if (handle != 0) begin
      while (next_line(handle, line)) begin
        if ($sscanf(line, "%h %h %h", values[0], values[1], word) != 3 || values[1] > 15 || word[3:0] != values[1][3:0]) begin
          unparsed("expect_reports.txt", line);
          continue;
        end
        expected_report[values[1]].push_back(word);
        expected_report_segment[values[1]].push_back(int'(values[0]));
        reports_expected++;
      end
      $fclose(handle);
    end

    // final records
    handle = open_case_file("expect_records.txt");
    if (handle != 0) begin
      while (next_line(handle, line)) begin
        if ($sscanf(line, "%h", values[0]) != 1 || values[0] > 255
            || !parse_record(line, 1, final_record.record)) begin
          unparsed("expect_records.txt", line);
          continue;
        end
        final_record.onu = int'(values[0]);
        final_records.push_back(final_record);
      end
      $fclose(handle);
    end

    // guard swaps
    handle = open_case_file("swaps.txt");
    if (handle != 0) begin
      while (next_line(handle, line)) begin
        if ($sscanf(line, "%h %h %h %h %h", values[0], values[1], values[2], values[3], values[4]) != 5) begin
          unparsed("swaps.txt", line);
          continue;
        end
        swap.segment = int'(values[0]);
        swap.channel = int'(values[1]);
        swap.onu = int'(values[2]);
        swap.first = int'(values[3]);
        swap.last = int'(values[4]);
        swaps.push_back(swap);
      end
      $fclose(handle);
    end
  endtask

  // set-up
  initial begin : setup
    category_name[CATEGORY_EQ] = "eq";
    category_name[CATEGORY_REPORT] = "report";
    category_name[CATEGORY_REGISTER] = "register";
    category_name[CATEGORY_RECORD] = "record";
    category_name[CATEGORY_PROTOCOL] = "protocol";
    category_name[CATEGORY_CASE] = "case";
    for (int category = 0; category < CATEGORIES; category++) begin
      error_count[category] = 0;
    end
    for (int index = 0; index < 256; index++) begin
      record_checks[index] = 0;
      record_failures[index] = 0;
    end
    for (int slot = 0; slot < 16; slot++) begin
      report_mismatch_channel[slot] = 0;
      last_valid_cycle[slot] = -1000;
      slot_measurements[slot] = 0;
      slot_first_frame[slot] = 0;
      slot_first_cycle[slot] = 0;
      slot_last_frame[slot] = 0;
      slot_last_cycle[slot] = 0;
    end

    // plusargs
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR case: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    case_folder = {"tests/cases/", test_name, "/"};

    // case files
    load_info();
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = real'(clock_period_ps) / 1000.0;
    end
    clock_high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clock_low_ns = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - clock_high_ns;
    load_cycles();
    load_grants();
    load_operations();
    load_resets();
    load_expected();
    $display("case %s: %0d segments, %0d input cycles, %0d grants, %0d register operations, %0d resets",
             test_name, segment_first.size(), cycle_word.size(), grants.size(), operations.size(), resets.size());
    $display("case %s: %0d expected outputs, %0d reports, %0d records, clk period %0.3f ns",
             test_name, expected_eq.num(), reports_expected, final_records.size(), clock_high_ns + clock_low_ns);
    if (total_errors() != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    // power-on state
    if (power_on_reset != 0) begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      clock_reset_seen = 1'b1;
      clock_reset_active = 1'b1;
      clock_reset_length = power_on_clock_cycles;
      drain_base = -1000;
      register_reset_seen = 1'b1;
      register_reset_active = 1'b1;
      register_reset_length = power_on_register_cycles;
      power_on_settle = 8;
    end
    case_loaded = 1'b1;
  end

  // clocks
  initial begin : clock_generator
    wait (case_loaded);
    forever begin
      #(clock_low_ns);
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  initial begin : register_clock_generator
    wait (case_loaded);
    #(REGISTER_PHASE_NS);
    forever begin
      reg_clk = 1'b1;
      #(REGISTER_HALF_PERIOD_NS);
      reg_clk = 1'b0;
      #(REGISTER_HALF_PERIOD_NS);
    end
  end

  // segment checks
  function automatic bit segment_checked(int segment);
    return segment >= checked_from;
  endfunction

  function automatic bit time_reached(int segment, int cycle);
    return (clock_segment > segment) || (clock_segment == segment && clock_running && clock_cycle >= cycle);
  endfunction

  // compare one output cycle
  task automatic compare_outputs(int segment, int cycle);
    logic [36:0] observed;
    logic [36:0] expected;
    bit expected_valid;
    longint key;
    for (int lane = 0; lane < 4; lane++) begin
      key = eq_key(segment, cycle, lane);
      expected_valid = expected_eq.exists(key);
      expected = expected_valid ? expected_eq[key] : '0;
      observed = {eq_i[lane], eq_q[lane], eq_chan[lane], eq_start[lane], eq_onu[lane]};
      eq_compared++;
      if (expected_valid) begin
        expected_eq_reached++;
      end
      if (eq_valid[lane] !== expected_valid || observed !== expected) begin
        fail(CATEGORY_EQ, $sformatf("segment %0d cycle %0d lane %0d: got %0d %h %h %h %0d %h, expected %0d %h %h %h %0d %h",
                                    segment, cycle, lane,
                                    eq_valid[lane], eq_i[lane], eq_q[lane], eq_chan[lane], eq_start[lane], eq_onu[lane],
                                    expected_valid, expected[36:25], expected[24:13], expected[12:9], expected[8], expected[7:0]));
        if (eq_mismatches.size() < MISMATCH_LOG_LIMIT) begin
          eq_mismatches.push_back('{segment, cycle, expected_valid ? int'(expected[12:9]) : int'(eq_chan[lane])});
        end
      end
      if (eq_valid[lane] === 1'b1) begin
        if (eq_valid_seen == 0) begin
          traffic_from_ns = $realtime;
        end
        traffic_to_ns = $realtime;
        eq_valid_seen++;
        if (figures != 0) begin
          measure_output(lane, cycle);
        end
      end
    end
  endtask

  // latency at valid run starts
  task automatic measure_output(int lane, int cycle);
    int channel = int'(eq_chan[lane]);
    int position = channel - 4 * lane;
    bit rise;
    if (position < 0 || position > 3) begin
      return;
    end
    rise = last_valid_cycle[channel] < cycle - 4;
    last_valid_cycle[channel] = cycle;
    if (!rise) begin
      return;
    end
    if (eq_start[lane] === 1'b1) begin
      start_cycles[channel].push_back(cycle);
      pair_start(channel);
      return;
    end
    for (int index = rise_frames.size() - 1; index >= 0; index--) begin
      if (cycle - (4 * rise_frames[index] + position) >= 160) begin
        record_latency(channel, rise_frames[index], cycle);
        return;
      end
    end
  endtask

  task automatic pair_start(int channel);
    while (start_cycles[channel].size() > 0 && detection_frames[channel].size() > 0) begin
      record_latency(channel, detection_frames[channel].pop_front() - 16, start_cycles[channel].pop_front());
    end
  endtask

  task automatic record_latency(int slot, int frame, int cycle);
    int latency = cycle - (4 * frame + slot % 4);
    if (latency != LATENCY) begin
      fail(CATEGORY_PROTOCOL, $sformatf("slot %0d frame %0d appeared %0d cycles after its input", slot, frame, latency));
    end
    if (latency_count == 0 || latency < latency_min) begin
      latency_min = latency;
    end
    if (latency_count == 0 || latency > latency_max) begin
      latency_max = latency;
    end
    latency_count++;
    if (slot_measurements[slot] == 0) begin
      slot_first_frame[slot] = frame;
      slot_first_cycle[slot] = cycle;
    end
    slot_last_frame[slot] = frame;
    slot_last_cycle[slot] = cycle;
    slot_measurements[slot]++;
  endtask

  // outputs held low by reset
  task automatic check_held_low(string phase);
    if (eq_valid !== 4'b0000) begin
      fail(CATEGORY_PROTOCOL, $sformatf("eq valid %b %s", eq_valid, phase));
    end
    if (grant_ready !== 1'b0) begin
      fail(CATEGORY_PROTOCOL, $sformatf("grant_ready high %s", phase));
    end
    if (report_valid !== 1'b0) begin
      fail(CATEGORY_PROTOCOL, $sformatf("report_valid high %s", phase));
    end
  endtask

  task automatic receive_report(logic [63:0] word);
    int channel = int'(word[3:0]);
    reports_received++;
    if (!segment_checked(compare_segment)) begin
      return;
    end
    if (expected_report[channel].size() == 0 || expected_report_segment[channel][0] != compare_segment) begin
      fail(CATEGORY_REPORT, $sformatf("unexpected report %h on channel %0d", word, channel));
      report_mismatch_channel[channel]++;
      return;
    end
    if (word !== expected_report[channel][0]) begin
      fail(CATEGORY_REPORT, $sformatf("channel %0d report %h, expected %h", channel, word, expected_report[channel][0]));
      report_mismatch_channel[channel]++;
    end else if (figures != 0 && word[13:12] <= 2'd1) begin
      detection_frames[channel].push_back(int'(word[37:14]));
      pair_start(channel);
    end
    void'(expected_report[channel].pop_front());
    void'(expected_report_segment[channel].pop_front());
  endtask

  task automatic check_reports_done(int segment, string moment);
    for (int channel = 0; channel < 16; channel++) begin
      while (expected_report_segment[channel].size() > 0 && expected_report_segment[channel][0] <= segment) begin
        if (segment_checked(expected_report_segment[channel][0])) begin
          fail(CATEGORY_REPORT, $sformatf("channel %0d report %h missing %s", channel, expected_report[channel][0], moment));
          report_mismatch_channel[channel]++;
        end
        void'(expected_report[channel].pop_front());
        void'(expected_report_segment[channel].pop_front());
      end
    end
  endtask

  // reset assertion and line bookkeeping
  function automatic void reset_part_done();
    if (reset_line_started && reset_parts_pending > 0) begin
      reset_parts_pending--;
      if (reset_parts_pending == 0) begin
        reset_line_started = 1'b0;
        reset_index++;
      end
    end
  endfunction

  function automatic void start_reset_line(int kind);
    reset_line_started = 1'b1;
    reset_parts_pending = (kind == RESET_BOTH) ? 2 : 1;
  endfunction

  function automatic void assert_register_reset(int length);
    reg_rst_n = 1'b0;
    register_reset_seen = 1'b1;
    register_reset_active = 1'b1;
    register_reset_length = length;
  endfunction

  // Call only from the clk tick, which owns rst_n and the segment count.
  task automatic assert_clock_reset(int length);
    rst_n = 1'b0;
    clock_reset_seen = 1'b1;
    clock_reset_active = 1'b1;
    clock_reset_length = length;
    drain_segment = clock_segment;
    drain_base = edges_high - 5;
    edges_low = 0;
    clock_segment++;
    if (grant_valid) begin
      if (segment_checked(drain_segment)) begin
        fail(CATEGORY_CASE, $sformatf("grant %0d still waiting at a clk reset", grant_index));
      end
      grant_valid = 1'b0;
      grant_index++;
    end
  endtask

  task automatic start_reset(int kind, int clock_length, int register_length);
    if (kind != RESET_REGISTER) begin
      assert_clock_reset(clock_length);
    end
    if (kind != RESET_CLOCK) begin
      assert_register_reset(register_length);
    end
  endtask

  // input drive of one cycle
  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  task automatic drive_inputs();
    logic [32:0] word;
    int cycle = clock_cycle;
    int frame;
    bit frame_valid;
    if (clock_running && cycle >= 0 && clock_segment < segment_first.size() && cycle < segment_length[clock_segment]) begin
      word = cycle_word[segment_first[clock_segment] + cycle];
    end else if (clock_running && cycle >= 0) begin
      word = '0;
    end else begin
      junk_state = next_random(junk_state);
      word = {junk_state[31], junk_state};
    end
    fe_valid = word[32];
    fe_i0 = word[31:24];
    fe_q0 = word[23:16];
    fe_i1 = word[15:8];
    fe_q1 = word[7:0];

    // frame validity for latency
    if (figures != 0 && clock_running && cycle >= 0) begin
      if (!word[32]) begin
        last_invalid_input = cycle;
      end
      if (cycle % 4 == 3) begin
        frame = cycle / 4;
        frame_valid = last_invalid_input < 4 * frame + 4 - 8 * taps;
        if (frame_valid && !previous_frame_valid) begin
          rise_frames.push_back(frame);
        end
        previous_frame_valid = frame_valid;
      end
    end
  endtask

  // grant handshake at last edge
  task automatic accept_grant(int edge_number);
    int expected_frame;
    int accepted_frame;
    if (grant_valid && !grant_ready_previous && edge_number >= 5) begin
      grant_held_cycles++;
      if (grant_held_cycles > grant_held_longest) begin
        grant_held_longest = grant_held_cycles;
      end
    end else begin
      grant_held_cycles = 0;
    end
    if (grant_valid && grant_ready_previous) begin
      if (!segment_checked(grants[grant_index].segment)) begin
      end else if (edge_number < 5) begin
        fail(CATEGORY_CASE, $sformatf("grant %0d accepted while rst_n was in effect", grant_index));
      end else begin
        expected_frame = (grants[grant_index].cycle < 0) ? 0 : grants[grant_index].cycle / 4;
        accepted_frame = (edge_number - 5) / 4;
        if (grants[grant_index].may_wait && accepted_frame < expected_frame) begin
          fail(CATEGORY_PROTOCOL, $sformatf("grant %0d accepted in frame %0d, before frame %0d", grant_index, accepted_frame, expected_frame));
        end else if (!grants[grant_index].may_wait && accepted_frame != expected_frame) begin
          fail(CATEGORY_PROTOCOL, $sformatf("grant %0d accepted in frame %0d, expected in frame %0d", grant_index, accepted_frame, expected_frame));
        end
      end
      grant_valid = 1'b0;
      grant_index++;
    end
  endtask

  task automatic present_grant();
    while (!grant_valid && grant_index < grants.size() && grants[grant_index].segment < clock_segment) begin
      if (segment_checked(grants[grant_index].segment)) begin
        fail(CATEGORY_CASE, $sformatf("grant %0d of segment %0d never presented", grant_index, grants[grant_index].segment));
      end
      grant_index++;
    end
    if (!grant_valid && grant_index < grants.size() && time_reached(grants[grant_index].segment, grants[grant_index].cycle)) begin
      grant_valid = 1'b1;
      grant_data = grants[grant_index].word;
    end
    grant_ready_previous = grant_ready;
  endtask

  task automatic drive_reports();
    // Take no report until the power-on reset has acted
    // The reset reaches the logic four clk edges after rst_n falls, and until then the link shows
    // whatever state the block powered up in.
    if (power_on_settle > 0) begin
      power_on_settle--;
      report_ready = 1'b0;
      report_valid_previous = 1'b0;
      return;
    end
    if (report_valid_previous && report_ready) begin
      receive_report(report_data_previous);
    end
    report_valid_previous = report_valid;
    report_data_previous = report_data;

    // report_ready stalls
    stall_state = next_random(stall_state);
    if (report_stall > 0 && int'(stall_state[15:0]) % 100 < report_stall && stall_run < 3) begin
      report_ready = 1'b0;
      stall_run++;
    end else begin
      report_ready = 1'b1;
      stall_run = 0;
    end
  endtask

  // clk tick
  always @(negedge clk) begin : clock_tick
    int output_cycle;
    int edge_number;

    // Only this block drives rst_n, so its level now is the level the last edge sampled.
    if (rst_n) begin
      edges_high++;
      edges_low = 0;
    end else begin
      edges_low++;
    end
    edge_number = rst_n ? edges_high : -1;
    total_ticks++;

    // watchdog
    if (total_ticks > longint'(cycle_limit)) begin
      $display("ERROR watchdog: %0d clk cycles without finishing (register operation %0d of %0d)", total_ticks, operation_index, operations.size());
      $display("BENCH FAIL");
      $finish;
    end

    // output checks by reset phase
    if (rst_n) begin
      if (clock_reset_seen && edges_high <= 4) begin
        if (segment_checked(clock_segment)) begin
          check_held_low("in the four cycles after rst_n");
        end
      end else if (edges_high >= 5) begin
        compare_segment = clock_segment;
        output_cycle = edges_high - 5;
        if (segment_checked(compare_segment)) begin
          compare_outputs(compare_segment, output_cycle);
        end
      end
    end else if (edges_low <= 4) begin
      compare_segment = drain_segment;
      output_cycle = drain_base + edges_low;
      if (output_cycle >= 0 && segment_checked(compare_segment)) begin
        compare_outputs(compare_segment, output_cycle);
      end
    end else begin
      compare_segment = clock_segment;
      if (segment_checked(clock_segment)) begin
        check_held_low("while rst_n is asserted");
      end
    end

    // links
    drive_reports();
    if (!rst_n && edges_low == 5 && clock_segment != drain_segment) begin
      check_reports_done(drain_segment, "at the clk reset");
    end
    accept_grant(edge_number);

    // reset release
    if (clock_reset_active && !rst_n && edges_low >= clock_reset_length) begin
      rst_n = 1'b1;
      clock_reset_active = 1'b0;
      edges_high = 0;
      reset_part_done();
    end

    // reset assertion
    if (reset_index < resets.size() && !reset_line_started && !resets[reset_index].anchored && rst_n
        && (clock_segment > resets[reset_index].segment
            || (clock_segment == resets[reset_index].segment && edges_high - 4 >= resets[reset_index].cycle))) begin
      if (clock_segment != resets[reset_index].segment || edges_high - 4 != resets[reset_index].cycle) begin
        fail(CATEGORY_CASE, $sformatf("reset line %0d applied late, in segment %0d cycle %0d", reset_index, clock_segment, edges_high - 4));
      end
      start_reset_line(resets[reset_index].kind);
      anchor_reset_after_ack = 1'b0;
      start_reset(resets[reset_index].kind, resets[reset_index].clock_length, resets[reset_index].register_length);
    end
    if (clock_anchor_active) begin
      if (clock_anchor_count == 0) begin
        clock_anchor_active = 1'b0;
        anchor_reset_after_ack = anchor_acknowledged;
        start_reset(clock_anchor_kind, clock_reset_length, clock_anchor_register_length);
      end else begin
        clock_anchor_count--;
      end
    end

    // input cycle driven now
    clock_running = rst_n;
    clock_cycle = rst_n ? edges_high - 4 : -4;
    drive_inputs();
    present_grant();

    // end of data
    if (rst_n && clock_segment == segment_first.size() - 1 && reset_index >= resets.size()
        && clock_cycle >= segment_length[clock_segment] + TAIL_CYCLES) begin
      clock_data_done = 1'b1;
    end

    // progress
    if (total_ticks % longint'(PROGRESS_CYCLES) == 0) begin
      $display("progress: clk cycle %0d, segment %0d, input cycle %0d, outputs %0d valid of %0d, reports %0d of %0d, register operations %0d of %0d, errors %0d",
               total_ticks, clock_segment, clock_cycle, eq_valid_seen, eq_compared, reports_received, reports_expected,
               operation_index, operations.size(), total_errors());
    end
  end

  // reg_rst_n edge counts
  always @(posedge reg_clk) begin : register_edge_count
    if (reg_rst_n) begin
      reg_edges_high++;
      reg_edges_low = 0;
    end else begin
      reg_edges_low++;
      reg_edges_high = 0;
    end
  end

  // reg tick
  always @(negedge reg_clk) begin : register_tick
    bit checked;
    checked = segment_checked(clock_segment);

    // acknowledge rules
    if (reg_edges_low >= 5 || (register_reset_seen && reg_rst_n && reg_edges_high <= 4 && reg_edges_low == 0)) begin
      if (checked && reg_ack !== 1'b0) begin
        fail(CATEGORY_PROTOCOL, "reg_ack high while reg_rst_n is in effect");
      end
    end else if (reg_rst_n && reg_edges_low == 0 && checked) begin
      if (reg_ack === 1'b1 && !ack_previous && !reg_req) begin
        fail(CATEGORY_PROTOCOL, "reg_ack rose without reg_req");
      end
      if (reg_ack === 1'b0 && ack_previous && reg_req) begin
        fail(CATEGORY_PROTOCOL, "reg_ack fell while reg_req was high");
      end
    end
    ack_previous = (reg_ack === 1'b1);

    // release
    if (register_reset_active && !reg_rst_n && reg_edges_low >= register_reset_length) begin
      reg_rst_n = 1'b1;
      register_reset_active = 1'b0;
      register_release_count++;
      reset_part_done();
    end

    // assertion after a transfer
    if (register_anchor_active) begin
      if (register_anchor_count == 0) begin
        register_anchor_active = 1'b0;
        assert_register_reset(register_anchor_length);
      end else begin
        register_anchor_count--;
      end
    end
  end

  // host step
  task automatic host_wait();
    @(negedge reg_clk);
    #(HOST_DELAY_NS);
  endtask

  // arm an anchored reset
  function automatic void anchor_reset(int number);
    if (reset_index >= resets.size() || reset_line_started || !resets[reset_index].anchored || resets[reset_index].operation != number) begin
      return;
    end
    start_reset_line(resets[reset_index].kind);
    anchor_operation = number;
    anchor_acknowledged = 1'b0;
    if (resets[reset_index].kind == RESET_REGISTER) begin
      register_anchor_active = 1'b1;
      register_anchor_count = resets[reset_index].offset;
      register_anchor_length = resets[reset_index].register_length;
    end else begin
      clock_anchor_active = 1'b1;
      clock_anchor_count = resets[reset_index].offset;
      clock_anchor_kind = resets[reset_index].kind;
      clock_reset_length = resets[reset_index].clock_length;
      clock_anchor_register_length = resets[reset_index].register_length;
    end
  endfunction

  // four-phase transfer
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] data, input int number,
                          input bit first, output logic [31:0] read_data, output int result);
    int waited = 0;
    realtime started;
    read_data = '0;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    reg_req = 1'b1;
    started = $realtime;
    if (first) begin
      anchor_reset(number);
    end

    // request phase
    while (1) begin
      host_wait();
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        result = TRANSFER_ABANDONED;
        return;
      end
      if (reg_ack === 1'b1) begin
        if (number == anchor_operation) begin
          anchor_acknowledged = 1'b1;
        end
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        if (segment_checked(clock_segment)) begin
          fail(CATEGORY_REGISTER, $sformatf("no reg_ack within %0d reg_clk cycles (address %h)", ACK_TIMEOUT, address));
        end
        reg_req = 1'b0;
        result = TRANSFER_TIMEOUT;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    // release phase
    waited = 0;
    while (1) begin
      host_wait();
      if (!reg_rst_n || reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > ACK_TIMEOUT) begin
        if (segment_checked(clock_segment)) begin
          fail(CATEGORY_REGISTER, $sformatf("reg_ack stayed high for %0d reg_clk cycles (address %h)", ACK_TIMEOUT, address));
        end
        result = TRANSFER_TIMEOUT;
        return;
      end
    end
    transfers_done++;
    if ($realtime - started < transfer_shortest_ns) begin
      transfer_shortest_ns = $realtime - started;
    end
    if ($realtime - started > transfer_longest_ns) begin
      transfer_longest_ns = $realtime - started;
    end
    result = TRANSFER_DONE;
  endtask

  // record read check: every word with a nonzero mask, against each candidate
  task automatic check_record(int onu, record_expect_t wanted, int number, output int result);
    logic [31:0] data;
    logic [31:0] mask;
    int polls = 0;
    bit checked = segment_checked(clock_segment);
    bit failed = 1'b0;
    bit [RECORD_CANDIDATES-1:0] matching = '0;
    for (int index = 0; index < wanted.count; index++) begin
      matching[index] = 1'b1;
    end
    transfer(1'b1, ADDRESS_REC_CMD, 32'(onu), number, 1'b1, data, result);
    if (result != TRANSFER_DONE) begin
      return;
    end
    while (1) begin
      transfer(1'b0, ADDRESS_REC_STATUS, '0, number, 1'b0, data, result);
      if (result != TRANSFER_DONE) begin
        return;
      end
      if ((data & 32'h0000_ff07) == ((32'(onu) << 8) | 32'h2)) begin
        break;
      end
      polls++;
      if (polls > POLL_LIMIT) begin
        if (checked) begin
          fail(CATEGORY_RECORD, $sformatf("record %0d read never completed (REC_STATUS %h)", onu, data));
        end
        failed = 1'b1;
        break;
      end
    end
    for (int word = 0; word < 4 && !failed; word++) begin
      mask = wanted.mask[32 * word +: 32];
      if (mask == '0) begin
        continue;
      end
      transfer(1'b0, ADDRESS_REC_DATA0 + 16'(word), '0, number, 1'b0, data, result);
      if (result != TRANSFER_DONE) begin
        return;
      end
      for (int index = 0; index < wanted.count; index++) begin
        if ((data & mask) !== (wanted.value[index][32 * word +: 32] & mask)) begin
          matching[index] = 1'b0;
        end
      end
      if (matching == '0) begin
        if (checked) begin
          if (wanted.count == 1) begin
            fail(CATEGORY_RECORD, $sformatf("record %0d word %0d %h, expected %h under mask %h",
                                            onu, word, data, wanted.value[0][32 * word +: 32] & mask, mask));
          end else begin
            fail(CATEGORY_RECORD, $sformatf("record %0d word %0d %h under mask %h matches none of its %0d candidates",
                                            onu, word, data & mask, mask, wanted.count));
          end
        end
        failed = 1'b1;
      end
    end
    if (checked) begin
      record_checks[onu]++;
      if (failed) begin
        record_failures[onu]++;
      end
    end
  endtask

  task automatic run_operation(int number, int previous_release_count);
    operation_t operation = operations[number];
    logic [31:0] data;
    int result = TRANSFER_DONE;
    int polls = 0;
    bit checked;
    string where;

    // start condition
    if (operation.kind == "F") begin
      if (time_reached(operation.segment, operation.cycle + 1)) begin
        fail(CATEGORY_REGISTER, $sformatf("regops line %0d: earlier operations finished after segment %0d cycle %0d",
                                          operation.line, operation.segment, operation.cycle));
      end
      return;
    end
    while (1) begin
      if (reg_rst_n) begin
        if (operation.when == WHEN_NEXT) begin
          break;
        end
        if (operation.when == WHEN_REGISTER_RELEASE && register_release_count > previous_release_count) begin
          break;
        end
        if (operation.when == WHEN_CYCLE && time_reached(operation.segment, operation.cycle)) begin
          break;
        end
      end
      host_wait();
    end
    checked = segment_checked(clock_segment);
    where = $sformatf("regops line %0d", operation.line);

    // skip ended segments; a next operation follows its predecessor across a clk reset
    if (operation.when != WHEN_NEXT && operation.segment < clock_segment) begin
      if (segment_checked(operation.segment)) begin
        fail(CATEGORY_CASE, $sformatf("%s: not started before its segment ended", where));
      end
      return;
    end

    // transfers
    case (operation.kind)
      "W": begin
        transfer(1'b1, operation.address, operation.first_value, number, 1'b1, data, result);
      end
      "R": begin
        transfer(1'b0, operation.address, '0, number, 1'b1, data, result);
        if (result == TRANSFER_DONE && checked && (data & operation.second_value) !== operation.first_value) begin
          fail(CATEGORY_REGISTER, $sformatf("%s: address %h read %h, expected %h under mask %h",
                                            where, operation.address, data, operation.first_value, operation.second_value));
        end
      end
      "E": begin
        // only the first value once the anchored transfer was acknowledged before its clk reset
        transfer(1'b0, operation.address, '0, number, 1'b1, data, result);
        if (result == TRANSFER_DONE && checked) begin
          if (anchor_reset_after_ack && (data & operation.third_value) !== operation.first_value) begin
            fail(CATEGORY_REGISTER, $sformatf("%s: address %h read %h, expected %h under mask %h, because the reset followed the acknowledge",
                                              where, operation.address, data, operation.first_value, operation.third_value));
          end else if ((data & operation.third_value) !== operation.first_value && (data & operation.third_value) !== operation.second_value) begin
            fail(CATEGORY_REGISTER, $sformatf("%s: address %h read %h, expected %h or %h under mask %h",
                                              where, operation.address, data, operation.first_value, operation.second_value, operation.third_value));
          end
        end
      end
      "B": begin
        transfer(1'b0, operation.address, '0, number, 1'b1, data, result);
        if (result == TRANSFER_DONE && checked && (data < operation.first_value || data > operation.second_value)) begin
          fail(CATEGORY_REGISTER, $sformatf("%s: address %h read %h, expected %h to %h",
                                            where, operation.address, data, operation.first_value, operation.second_value));
        end
      end
      "P": begin
        while (1) begin
          transfer(1'b0, operation.address, '0, number, polls == 0, data, result);
          if (result != TRANSFER_DONE || (data & operation.second_value) === operation.first_value) begin
            break;
          end
          polls++;
          if (polls > POLL_LIMIT) begin
            if (checked) begin
              fail(CATEGORY_REGISTER, $sformatf("%s: address %h still %h after %0d reads, waiting for %h under mask %h",
                                                where, operation.address, data, POLL_LIMIT, operation.first_value, operation.second_value));
            end
            break;
          end
        end
      end
      "K": begin
        check_record(int'(operation.first_value), operation.record, number, result);
      end
      default: begin
        fail(CATEGORY_CASE, $sformatf("%s: unknown operation", where));
      end
    endcase
    if (result == TRANSFER_ABANDONED) begin
      abandoned_operations++;
      $display("note: %s abandoned at reg_rst_n", where);
    end
  endtask

  initial begin : host
    int previous_release_count;
    int result;
    wait (case_loaded);
    host_wait();
    previous_release_count = register_release_count;
    for (operation_index = 0; operation_index < operations.size(); operation_index++) begin
      run_operation(operation_index, previous_release_count);
      previous_release_count = register_release_count;
    end

    // final record reads
    while (!clock_data_done) begin
      host_wait();
    end
    while (!reg_rst_n) begin
      host_wait();
    end
    foreach (final_records[index]) begin
      check_record(final_records[index].onu, final_records[index].record, -1, result);
    end
    host_done = 1'b1;
  end

  // final verdict
  function automatic int swap_channels();
    int count = 0;
    bit matched;
    int expected_outputs;
    foreach (swaps[index]) begin
      matched = record_checks[swaps[index].onu] > 0 && record_failures[swaps[index].onu] == 0
                && report_mismatch_channel[swaps[index].channel] == 0;
      foreach (eq_mismatches[entry]) begin
        if (eq_mismatches[entry].segment == swaps[index].segment && eq_mismatches[entry].channel == swaps[index].channel
            && eq_mismatches[entry].cycle >= swaps[index].first && eq_mismatches[entry].cycle <= swaps[index].last) begin
          matched = 1'b0;
        end
      end
      expected_outputs = 0;
      for (int cycle = swaps[index].first; cycle <= swaps[index].last; cycle++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (expected_eq.exists(eq_key(swaps[index].segment, cycle, lane))
              && int'(expected_eq[eq_key(swaps[index].segment, cycle, lane)][12:9]) == swaps[index].channel) begin
            expected_outputs++;
          end
        end
      end
      if (expected_outputs == 0) begin
        matched = 1'b0;
      end
      if (matched) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string decimal(real value);
    if (value == real'($rtoi(value))) begin
      return $sformatf("%0d", $rtoi(value));
    end
    return $sformatf("%0.3f", value);
  endfunction

  initial begin : verdict
    longint spacing_cycles;
    longint spacing_frames;
    int checked_records;
    spacing_cycles = 0;
    spacing_frames = 0;
    checked_records = 0;
    wait (case_loaded);
    wait (host_done);

    // completeness
    check_reports_done(clock_segment, "at the end");
    if (grant_index < grants.size() || grant_valid) begin
      fail(CATEGORY_CASE, $sformatf("%0d of %0d grants accepted", grant_index, grants.size()));
    end
    if (grants_waiting > 0 && grant_held_longest < FULL_QUEUE_CYCLES) begin
      fail(CATEGORY_CASE, $sformatf("%0d grants may wait for queue space, but none waited %0d cycles", grants_waiting, FULL_QUEUE_CYCLES));
    end
    if (expected_eq_reached != longint'(expected_eq.num())) begin
      fail(CATEGORY_CASE, $sformatf("%0d of %0d expected outputs reached", expected_eq_reached, expected_eq.num()));
    end
    if (reset_index < resets.size()) begin
      fail(CATEGORY_CASE, $sformatf("%0d of %0d resets applied", reset_index, resets.size()));
    end
    for (int onu = 0; onu < 256; onu++) begin
      checked_records += record_checks[onu];
    end

    // summary
    $display("summary: %0d clk cycles, %0d output cycles compared, %0d valid outputs, %0d reports, %0d record reads",
             total_ticks, eq_compared / 4, eq_valid_seen, reports_received, checked_records);
    $display("summary: %0d register transfers of %0.1f to %0.1f ns, %0d operations abandoned at reg_rst_n",
             transfers_done, transfers_done > 0 ? transfer_shortest_ns : 0.0, transfer_longest_ns, abandoned_operations);
    $display("summary: %0d grants, longest wait at the port %0d cycles", grants.size(), grant_held_longest);

    // figures of the sustained workload
    if (figures != 0) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (slot_measurements[slot] > 1) begin
          spacing_cycles += longint'(slot_last_cycle[slot]) - longint'(slot_first_cycle[slot]);
          spacing_frames += longint'(slot_last_frame[slot]) - longint'(slot_first_frame[slot]);
        end
      end
      if (latency_count == 0 || spacing_frames == 0) begin
        fail(CATEGORY_CASE, "no latency measured");
      end else begin
        $display("summary: latency measured %0d times on every slot with a valid run", latency_count);
        $display("FIGURE frame_cycles %s", decimal(real'(spacing_cycles) / real'(spacing_frames)));
        $display("FIGURE latency_min_cycles %0d", latency_min);
        $display("FIGURE latency_max_cycles %0d", latency_max);
      end
      $display("FIGURE swap_channels %0d", swap_channels());

      // traffic window for power
      $display("FIGURE traffic_from_ns %0d", $rtoi(traffic_from_ns));
      $display("FIGURE traffic_to_ns %0d", $rtoi(traffic_to_ns));
    end

    for (int category = 0; category < CATEGORIES; category++) begin
      if (error_count[category] != 0) begin
        $display("summary: %0d %s errors", error_count[category], category_name[category]);
      end
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
