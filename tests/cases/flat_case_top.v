// ============================================================================
// flat_case_top.v  Top of four small slices for the check tests
// ============================================================================

module sab_top (core_clk, in_data, out_data);
  input core_clk;
  input in_data;
  output out_data;

  wire clk_top;
  wire in_q;
  wire link0;
  wire link1;
  wire link2;
  wire link3;

  BUFx4_ASAP7_75t_R clock_root (.A(core_clk), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_R in_reg (.CLK(clk_top), .D(in_data), .QN(in_q));
  sab_slice u_slice0 (.core_clk(clk_top), .d(in_q), .q(link0));
  sab_slice u_slice1 (.core_clk(clk_top), .d(link0), .q(link1));
  sab_slice u_slice2 (.core_clk(clk_top), .d(link1), .q(link2));
  sab_slice u_slice3 (.core_clk(clk_top), .d(link2), .q(link3));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk_top), .D(link3), .QN(out_data));
endmodule
