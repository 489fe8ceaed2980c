// Reset synchronizer, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] in_reset;

  // Both edges of the reset go through the two flops, so the domain enters and
  // leaves reset at clock edges and the port enables fall with their logic.
  // The flops hold the asserted state as 1, so a simulation that starts with
  // every register at 0 still sees the reset fall and clears all flops.
  always_ff @(posedge clk) begin
    in_reset <= {in_reset[0], !rst_n};
  end

  assign rst_sync_n = test_mode ? rst_n : !in_reset[1];

endmodule
