// ============================================================================
// sab_axis_check.sv  Egress stream hold assertion
// ============================================================================

module sab_axis_check #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         enable,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [10:0]  tuser,
  output int           failures
);

  initial failures = 0;

  // Valid and payload hold while the receiver stalls
  property stalled_word_holds;
    @(posedge clk) disable iff (!enable)
      (tvalid && !tready) |=> (tvalid && $stable(tdata) && $stable(tkeep)
                               && $stable(tlast) && $stable(tuser));
  endproperty

  assert property (stalled_word_holds)
    else begin
      failures++;
      $error("BENCH FAIL egress %0d changed a stalled word", SLICE);
    end

endmodule
