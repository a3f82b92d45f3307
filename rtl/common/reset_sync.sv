// Reset synchronizer giving an active-high synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic released;

  // The raw reset is sampled, not used as a flop reset, because no scan flop of the kit has one.
  synchronizer #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_async),
    .q   (released)
  );

  assign rst = !released;

endmodule
