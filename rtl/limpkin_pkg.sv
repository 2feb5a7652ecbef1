// Limpkin-CHN constants
package limpkin_pkg;

  // pipeline latencies in clk cycles
  localparam int PFB_LATENCY = 35;
  localparam int FFT_LATENCY = 12;
  localparam int PERM_LATENCY = 6;
  localparam int TRANSPORT_LATENCY = 3;
  localparam int DELAY_LATENCY = 256;
  localparam int TRACK_LATENCY = 8;
  localparam int TOTAL_LATENCY = 320;

  // lane input cycle of slot s in frame m is 4m + s + LANE_INPUT_OFFSET
  localparam int LANE_INPUT_OFFSET = PFB_LATENCY + FFT_LATENCY + PERM_LATENCY + TRANSPORT_LATENCY;

  // acquisition event follows the lane input cycle of frame best+4 by this much
  localparam int ACQ_EVENT_LATENCY = 8;

  // burst control
  localparam int DELAY_FRAMES = 64;
  localparam int PREAMBLE_DIFFS = 16;
  localparam int WINDOW_OPEN = 8;
  localparam int WINDOW_CLOSE = 24;
  localparam int CONFIRM_FRAMES = 4;
  localparam int GRANT_LEAD = 128;
  localparam int GRANT_DEPTH = 128;
  localparam int REPORT_DEPTH = 16;

  // report status codes
  localparam logic [1:0] STATUS_DETECTED = 2'd0;
  localparam logic [1:0] STATUS_STALE = 2'd1;
  localparam logic [1:0] STATUS_MISSED = 2'd2;
  localparam logic [1:0] STATUS_NOT_DETECTED = 2'd3;

  // register addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0001;
  localparam logic [15:0] ADDR_LOOP = 16'h0002;
  localparam logic [15:0] ADDR_PERM_LO = 16'h0003;
  localparam logic [15:0] ADDR_PERM_HI = 16'h0004;
  localparam logic [15:0] ADDR_PERM_APPLY = 16'h0005;
  localparam logic [15:0] ADDR_PERM_STATUS = 16'h0006;
  localparam logic [15:0] ADDR_TIMEBASE = 16'h0007;
  localparam logic [15:0] ADDR_DROPPED = 16'h0008;
  localparam logic [15:0] ADDR_QUEUE = 16'h0009;
  localparam logic [15:0] ADDR_REC_CMD = 16'h0010;
  localparam logic [15:0] ADDR_REC_STATUS = 16'h0011;
  localparam logic [15:0] ADDR_REC_DATA0 = 16'h0012;
  localparam logic [31:0] ID_VALUE = 32'h4C4B4348;

  // register reset values
  localparam logic [4:0] THRESHOLD_RESET = 5'd10;
  localparam logic [3:0] KP_RESET = 4'd7;
  localparam logic [3:0] KI_RESET = 4'd2;

endpackage
