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

  // port register for ready
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= report_ready;
    end
  end

  // A word is offered for one cycle and then held back for one while its ready is seen,
  // because the registered ready arrives a cycle after the edge that moved the word.
  logic held;
  logic checking;
  logic accepted;
  logic offer_again;

  assign accepted = checking & ready_seen;
  assign offer_again = checking & ~ready_seen;
  assign in_take = ~report_valid & in_valid & (~held | accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      checking <= 1'b0;
      held <= 1'b0;
    end else begin
      report_valid <= in_take | offer_again;
      checking <= report_valid;
      held <= in_take | (held & ~accepted);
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
