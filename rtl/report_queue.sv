// Report queue
module report_queue (
  input  logic        clk,
  input  logic        rst,

  // picked report
  input  logic        in_valid,
  input  logic [62:0] in_word,

  // head for the link
  output logic        out_valid,
  output logic [62:0] out_word,
  input  logic        out_take,

  output logic [15:0] dropped
);

  import limpkin_pkg::*;

  // storage
  logic [62:0] entry [REPORT_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  count;
  logic        full;
  logic        write;

  assign full = count == 5'(REPORT_DEPTH);
  assign write = in_valid & ~full;
  assign out_valid = count != 5'd0;
  assign out_word = entry[read_pointer];

  // out_take comes from report_ready late in the cycle, so it only selects between sums formed beforehand
  logic [3:0] read_pointer_next;
  logic [4:0] count_kept;
  logic [4:0] count_taken;

  assign read_pointer_next = read_pointer + 4'd1;
  assign count_kept = count + {4'd0, write};
  assign count_taken = count_kept - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 5'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, write};
      read_pointer <= out_take ? read_pointer_next : read_pointer;
      count <= out_take ? count_taken : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      entry[write_pointer] <= in_word;
    end
  end

  // dropped reports, saturating
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped <= 16'd0;
    end else if (in_valid & full & (dropped != 16'hFFFF)) begin
      dropped <= dropped + 16'd1;
    end
  end

endmodule
