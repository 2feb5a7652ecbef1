// Report pick over the lanes
module report_select (
  input  logic         clk,
  input  logic         rst,

  // missed report of the dispatch, picked first
  input  logic         pop_valid,
  input  logic [63:0]  pop_word,
  output logic         pop_taken,

  // the selected slot of each lane
  input  logic [3:0]   lane_request,
  input  logic [15:0]  lane_channel,
  input  logic [235:0] lane_fields,
  output logic [3:0]   lane_taken,

  // picked report
  output logic         out_valid,
  output logic [62:0]  out_word
);

  // fixed priority, lowest lane first
  logic [3:0] grant;
  logic       any;

  always_comb begin
    grant = '0;
    any = pop_valid;
    for (int i = 0; i < 4; i++) begin
      if (lane_request[i] & ~any) begin
        grant[i] = 1'b1;
        any = 1'b1;
      end
    end
  end

  assign pop_taken = pop_valid;
  assign lane_taken = grant;

  // word of the picked lane
  logic [62:0] lane_word;

  always_comb begin
    lane_word = '0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        lane_word = lane_word | {lane_fields[59*i +: 59], lane_channel[4*i +: 4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= any;
    end
  end

  always_ff @(posedge clk) begin
    out_word <= pop_valid ? pop_word[62:0] : lane_word;
  end

endmodule
