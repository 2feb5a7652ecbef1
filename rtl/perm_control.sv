// Permutation tables and apply
module perm_control #(
  parameter int TRACK_COUNT = 66,
  parameter int SWITCH_PHASE = 1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  phase,

  // register side
  input  logic [63:0] shadow_table,
  input  logic        apply_request,
  output logic [2:0]  status,

  // slot state
  input  logic [15:0] slot_idle,

  // tables
  output logic [63:0] active_table,
  output logic [63:0] track_table,
  output logic        table_change
);

  localparam logic [63:0] IDENTITY = 64'hFEDC_BA98_7654_3210;

  // One-to-one check of the shadow table, four slots per cycle over each frame. A request is
  // decided at the end of the first frame whose check began after it.
  logic [15:0] seen;
  logic [15:0] seen_next;
  logic        one_to_one;

  always_comb begin
    seen_next = (phase == 2'd0) ? 16'd0 : seen;
    for (int i = 0; i < 4; i++) begin
      for (int c = 0; c < 16; c++) begin
        if (shadow_table[16*phase + 4*i +: 4] == 4'(c)) begin
          seen_next[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    seen <= seen_next;
  end

  assign one_to_one = &seen_next;

  // slots whose channel changes must be idle
  logic [15:0] moved;
  logic        moved_idle;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      moved[i] = shadow_table[4*i +: 4] != active_table[4*i +: 4];
    end
  end

  assign moved_idle = (moved & ~slot_idle) == 16'd0;

  // The decision cycle is the last one before u_perm samples the table for the next acquisition frame.
  logic pending;
  logic checked;
  logic track_pending;
  logic boundary;
  logic accept;
  logic [6:0] track_countdown;
  logic refused;
  logic applied;

  assign boundary = pending & checked & (phase == 2'd3);
  assign accept = boundary & one_to_one & moved_idle & ~track_pending;
  assign table_change = accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      checked <= 1'b0;
      track_pending <= 1'b0;
      refused <= 1'b0;
      applied <= 1'b0;
      active_table <= IDENTITY;
      track_table <= IDENTITY;
    end else begin
      if (phase == 2'd0) begin
        checked <= pending;
      end
      if (boundary) begin
        pending <= 1'b0;
        checked <= 1'b0;
        refused <= ~accept;
        applied <= accept;
      end
      if (apply_request) begin
        pending <= 1'b1;
        checked <= 1'b0;
        refused <= 1'b0;
        applied <= 1'b0;
      end

      if (accept) begin
        active_table <= shadow_table;
        track_pending <= 1'b1;
      end

      if (track_pending & (phase == 2'(SWITCH_PHASE)) & (track_countdown == 7'd0)) begin
        track_table <= active_table;
        track_pending <= 1'b0;
      end
    end
  end

  // tracker side follows 64 frames later
  always_ff @(posedge clk) begin
    if (accept) begin
      track_countdown <= 7'(TRACK_COUNT);
    end else if (track_pending & (phase == 2'(SWITCH_PHASE))) begin
      track_countdown <= track_countdown - 7'd1;
    end
  end

  assign status = {applied, refused, pending | track_pending};

endmodule
