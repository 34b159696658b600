// ============================================================================
// idle_power_slice.v  Slice with a clock gate ahead of four flops
// ============================================================================

module sab_slice (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire enable;
  wire gated_clk;
  wire stage0;
  wire stage1;
  wire stage2;

  DFFHQNx1_ASAP7_75t_R enable_reg (.CLK(core_clk), .D(d), .QN(enable));
  ICGx1_ASAP7_75t_R entry_gate (.CLK(core_clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R stage0_reg (.CLK(gated_clk), .D(d), .QN(stage0));
  DFFHQNx1_ASAP7_75t_R stage1_reg (.CLK(gated_clk), .D(stage0), .QN(stage1));
  DFFHQNx1_ASAP7_75t_R stage2_reg (.CLK(gated_clk), .D(stage1), .QN(stage2));
  DFFHQNx1_ASAP7_75t_R stage3_reg (.CLK(gated_clk), .D(stage2), .QN(q));
endmodule
