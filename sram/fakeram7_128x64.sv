// ============================================================================
// fakeram7_128x64.sv  Simulation model of the fakeram7_128x64 macro
// ============================================================================

// The kit ships only an empty model of this macro.
// Read data is the old word, one cycle after the access, and holds until the
// next access.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] mem [0:127];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
