// ============================================================================
// sab_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

// Assertion and release both pass through the two stages, so every
// synchronous-reset flop of the domain sees the reset on the same edge.
// test_mode hands the pin straight to the domain for scan.
module sab_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_synced;

  sab_sync u_sync (
    .clk      (clk),
    .async_in (rst_n_pin),
    .sync_out (rst_n_synced)
  );

  assign rst_n = test_mode ? rst_n_pin : rst_n_synced;

endmodule
