// ---------------------------------------------------------------------------
// tps_reset_sync.sv : reset synchroniser with test bypass
// ---------------------------------------------------------------------------

module tps_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  tps_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // The scan tester drives the reset directly, so test mode takes the input
  // reset around the synchroniser.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
