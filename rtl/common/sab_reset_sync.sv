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

  // Bypass mux
  // The bypass is built from kit cells so that synthesis cannot merge it
  // with the logic behind it. Held at 0, test_mode then cuts every timing
  // arc from the pin, which a merged complex gate keeps through a
  // consensus term.
  logic test_mode_n;

  INVx2_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (test_mode_n),
    .B2 (rst_n_synced),
    .Y  (rst_n)
  );

endmodule
