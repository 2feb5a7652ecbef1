// Channel to slot permutation network
module perm (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_data,
  input  logic [63:0]  slot_table,
  output logic         out_valid,
  output logic         out_first,
  output logic [127:0] out_data
);

  localparam int LATENCY = limpkin_pkg::PERM_LATENCY;

  // frame flags, delayed to the output
  logic [LATENCY:1] valid_delay;
  logic [LATENCY:1] first_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      first_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-1:1], in_valid};
      first_delay <= {first_delay[LATENCY-1:1], in_first};
    end
  end

  assign out_valid = valid_delay[LATENCY];
  assign out_first = first_delay[LATENCY];

  // Input register and three cycles of delay, so that the whole frame is at hand when its cycle 0 leaves.
  // The flops have only an inverted output, so stages 0 and 2 and the store hold the complement, and no
  // stage needs an inverter in front of the next.
  logic [127:0] arrival [4];

  always_ff @(posedge clk) begin
    arrival[0] <= ~in_data;
    arrival[1] <= ~arrival[0];
    arrival[2] <= ~arrival[1];
    arrival[3] <= ~arrival[2];
  end

  // frame store by bin, loaded as a whole frame while the previous frame's last slots are read
  logic        load;
  logic [31:0] store_n [16];

  assign load = first_delay[4];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int k = 0; k < 4; k++) begin
        for (int j = 0; j < 4; j++) begin
          if (k % 2 == 1) begin
            store_n[k + 4*j] <= arrival[3-k][32*j +: 32];
          end else begin
            store_n[k + 4*j] <= ~arrival[3-k][32*j +: 32];
          end
        end
      end
    end
  end

  // table sampled with cycle 0 of the frame, then one row of four lanes per cycle
  logic [63:0]           table_held;
  logic [3:0][3:0][3:0]  order;

  always_ff @(posedge clk) begin
    if (in_first) begin
      table_held <= slot_table;
    end
  end

  // the last row is only read right after the load, so it needs no hold
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int s = 0; s < 3; s++) begin
        order[s][lane] <= load ? table_held[4*(4*lane + s) +: 4] : order[s+1][lane];
      end
      order[3][lane] <= table_held[4*(4*lane + 3) +: 4];
    end
  end

  // lane L reads in cycle s the bin of slot 4 L + s
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      out_data[32*lane +: 32] <= ~store_n[order[0][lane]];
    end
  end

endmodule
