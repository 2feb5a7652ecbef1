// One CORDIC vectoring iteration
module acq_cordic (
  input  logic [2:0]         index,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  input  logic [15:0]        z_in,
  output logic signed [15:0] x_out,
  output logic signed [15:0] y_out,
  output logic [15:0]        z_out
);

  logic        up;
  logic [15:0] x_shifted;
  logic [15:0] y_shifted;
  logic [15:0] angle;

  // rotate towards y = 0, subtraction as inversion plus carry in
  assign up = ~y_in[15];
  assign x_shifted = x_in >>> index;
  assign y_shifted = y_in >>> index;
  assign x_out = x_in + (y_shifted ^ {16{~up}}) + {15'd0, ~up};
  assign y_out = y_in + (x_shifted ^ {16{up}}) + {15'd0, up};

  // arctangent of 2^-index in 2^-16 turn
  always_comb begin
    case (index)
      3'd0:    angle = 16'd8192;
      3'd1:    angle = 16'd4836;
      3'd2:    angle = 16'd2555;
      3'd3:    angle = 16'd1297;
      3'd4:    angle = 16'd651;
      3'd5:    angle = 16'd326;
      3'd6:    angle = 16'd163;
      default: angle = 16'd81;
    endcase
  end

  assign z_out = z_in + (angle ^ {16{~up}}) + {15'd0, ~up};

endmodule
