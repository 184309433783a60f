// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;

  // Both edges pass through two plain stages, so assertion is a timed synchronous path as well.
  always_ff @(posedge clk) begin
    meta_q <= rst_in_n;
    sync_q <= meta_q;
  end

  // bypass for test
  assign rst_out_n = test_mode ? rst_in_n : sync_q;

endmodule
