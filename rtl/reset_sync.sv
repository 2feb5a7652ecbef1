// Reset synchronizer and tree
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic released;
  logic tree_stage;

  // pin level, two synchronizer flops
  sync_2ff u_sync (
    .clk      (clk),
    .data_in  (rst_n_in),
    .data_out (released)
  );

  // two registered stages, active high
  always_ff @(posedge clk) begin
    tree_stage <= ~released;
    rst_out <= tree_stage;
  end

endmodule
