// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta_q;
  logic sync_q;
  logic sync_low;
  logic bypass_held;

  // Both edges pass through two plain stages, so assertion is a timed synchronous path as well.
  always_ff @(posedge clk) begin
    meta_q <= rst_in_n;
    sync_q <= meta_q;
  end

  // Bypass for test: rst_out_n = test_mode ? rst_in_n : sync_q, as two kit cells under fixed names.
  // Left to synthesis, the multiplexer may be mapped with its consensus term (rst_in_n & sync_q), a structural path
  // from the raw reset past the synchronizer even with test_mode at 0, on which the crossing check then finds the raw
  // reset at every register behind it. The cells also give the layout fixed names to find the bypass by
  // (bypass/A2 is the raw reset's pin).
  assign sync_low = ~sync_q;

  NOR2x1_ASAP7_75t_L bypass_off (
    .A(test_mode),
    .B(sync_low),
    .Y(bypass_held)
  );

  AO21x1_ASAP7_75t_L bypass (
    .A1(test_mode),
    .A2(rst_in_n),
    .B(bypass_held),
    .Y(rst_out_n)
  );

endmodule
