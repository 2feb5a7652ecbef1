// Register port, clk side handshake
module regs_target (
  input  logic clk,
  input  logic rst,
  input  logic port_req,
  output logic target_ack,
  output logic access
);

  // request from the reg_clk side
  logic req_seen;

  sync_2ff u_req_sync (
    .clk      (clk),
    .data_in  (port_req),
    .data_out (req_seen)
  );

  // rst holds off a new access but never drops the acknowledge while the request is still high, so a
  // transfer performed before the reset is not performed again. The flop needs no reset: the request
  // is low once reg_rst has acted, and rst_n outlasts that at power-up.
  assign access = req_seen & ~target_ack & ~rst;

  always_ff @(posedge clk) begin
    target_ack <= req_seen & (target_ack | ~rst);
  end

endmodule
