// Reset synchronizer, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  // Both edges of the reset go through the two flops, so the domain enters and
  // leaves reset at clock edges and the port enables fall with their logic.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
