// Register block
module regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic [4:0]   threshold,
  output logic [3:0]   loop_kp,
  output logic [3:0]   loop_ki,
  output logic [63:0]  perm_shadow,
  output logic         perm_apply,
  input  logic [2:0]   perm_status,
  input  logic [31:0]  timebase,
  input  logic [15:0]  dropped,
  input  logic [7:0]   queued,
  output logic         rec_cmd_valid,
  output logic [7:0]   rec_cmd_onu,
  output logic         rec_cmd_write,
  output logic [127:0] rec_cmd_data,
  input  logic         rec_busy,
  input  logic         rec_done,
  input  logic [127:0] rec_read_data
);

  // crossing between the two clocks
  logic        port_req;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        target_ack;
  logic [31:0] target_rdata;
  logic        access;

  regs_port u_port (
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .port_req     (port_req),
    .held_we      (held_we),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .target_ack   (target_ack),
    .target_rdata (target_rdata)
  );

  regs_target u_target (
    .clk        (clk),
    .rst        (rst),
    .port_req   (port_req),
    .target_ack (target_ack),
    .access     (access)
  );

  // registers on clk
  regs_file u_file (
    .clk           (clk),
    .rst           (rst),
    .access        (access),
    .write         (held_we),
    .address       (held_addr),
    .write_data    (held_wdata),
    .read_data     (target_rdata),
    .threshold     (threshold),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .perm_shadow   (perm_shadow),
    .perm_apply    (perm_apply),
    .perm_status   (perm_status),
    .timebase      (timebase),
    .dropped       (dropped),
    .queued        (queued),
    .rec_cmd_valid (rec_cmd_valid),
    .rec_cmd_onu   (rec_cmd_onu),
    .rec_cmd_write (rec_cmd_write),
    .rec_cmd_data  (rec_cmd_data),
    .rec_busy      (rec_busy),
    .rec_done      (rec_done),
    .rec_read_data (rec_read_data)
  );

endmodule
