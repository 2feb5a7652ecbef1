// Delay line SRAM, 128 x 64, one write and one read port
module sram_delay (
  input  logic        clk,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (macro_rdata)
  );

  // read data register beside the macro
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
