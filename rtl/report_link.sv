// Report link sender
module report_link (
  input  logic        clk,
  input  logic        rst,

  // queue head
  input  logic        in_valid,
  input  logic [62:0] in_word,
  output logic        in_take,

  // port
  output logic        report_valid,
  input  logic        report_ready,
  output logic [63:0] report_data
);

  // The port register takes the next word when it is empty or when its word leaves at this edge. report_ready
  // is not registered at its pin, because the word must stay offered until it is taken. It passes one gate to
  // the load enables and selects the queue's next pointer and count.
  logic take;

  assign take = ~report_valid | report_ready;
  assign in_take = take & in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
    end else if (take) begin
      report_valid <= in_valid;
    end
  end

  // bit 63 is reserved and tied low
  always_ff @(posedge clk) begin
    if (in_take) begin
      report_data[62:0] <= in_word;
    end
  end

  assign report_data[63] = 1'b0;

endmodule
