// Register port, reg_clk side
module regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        port_req,
  output logic        held_we,
  output logic [15:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        target_ack,
  input  logic [31:0] target_rdata
);

  // pin registers
  logic        req_pin;
  logic        we_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge reg_clk) begin
    req_pin <= reg_req;
    we_pin <= reg_we;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // acknowledge from the clk side
  logic ack_seen;

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .data_in  (target_ack),
    .data_out (ack_seen)
  );

  // A new transfer starts only once the clk side has dropped its acknowledge of the last one, so that
  // a transfer cut by reg_rst can never complete the next one.
  logic accept;
  logic complete;
  logic release_ack;

  assign accept = ~port_req & ~reg_ack & req_pin & ~ack_seen;
  assign complete = port_req & ack_seen;
  assign release_ack = reg_ack & ~req_pin;

  // handshake state
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      port_req <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (accept) begin
        port_req <= 1'b1;
      end else if (complete) begin
        port_req <= 1'b0;
      end

      if (complete) begin
        reg_ack <= 1'b1;
        reg_rdata <= target_rdata;
      end else if (release_ack) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // transfer held while it crosses, no reset
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_we <= we_pin;
      held_addr <= addr_pin;
      held_wdata <= wdata_pin;
    end
  end

endmodule
