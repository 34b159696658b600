// ============================================================================
// scan_lost_clock_top.v  Top chains with one flop left unclocked
// ============================================================================

module sab_top (core_clk,
    core_rst_n,
    in_tlast,
    in_tready,
    in_tvalid,
    out0_tlast,
    out0_tready,
    out0_tvalid,
    out1_tlast,
    out1_tready,
    out1_tvalid,
    out2_tlast,
    out2_tready,
    out2_tvalid,
    out3_tlast,
    out3_tready,
    out3_tvalid,
    ring_clk,
    ring_in_frame,
    ring_out_frame,
    ring_rst_n,
    scan_en,
    test_mode,
    in_tdata,
    in_tkeep,
    in_tuser,
    out0_tdata,
    out0_tkeep,
    out0_tuser,
    out1_tdata,
    out1_tkeep,
    out1_tuser,
    out2_tdata,
    out2_tkeep,
    out2_tuser,
    out3_tdata,
    out3_tkeep,
    out3_tuser,
    ring_in_data,
    ring_out_data,
    scan_in,
    scan_out,
    time_base);
 input core_clk;
 input core_rst_n;
 input in_tlast;
 output in_tready;
 input in_tvalid;
 output out0_tlast;
 input out0_tready;
 output out0_tvalid;
 output out1_tlast;
 input out1_tready;
 output out1_tvalid;
 output out2_tlast;
 input out2_tready;
 output out2_tvalid;
 output out3_tlast;
 input out3_tready;
 output out3_tvalid;
 input ring_clk;
 input ring_in_frame;
 output ring_out_frame;
 input ring_rst_n;
 input scan_en;
 input test_mode;
 input [255:0] in_tdata;
 input [31:0] in_tkeep;
 input [40:0] in_tuser;
 output [255:0] out0_tdata;
 output [31:0] out0_tkeep;
 output [10:0] out0_tuser;
 output [255:0] out1_tdata;
 output [31:0] out1_tkeep;
 output [10:0] out1_tuser;
 output [255:0] out2_tdata;
 output [31:0] out2_tkeep;
 output [10:0] out2_tuser;
 output [255:0] out3_tdata;
 output [31:0] out3_tkeep;
 output [10:0] out3_tuser;
 input [7:0] ring_in_data;
 output [7:0] ring_out_data;
 input [8:0] scan_in;
 output [8:0] scan_out;
 input [47:0] time_base;

  wire shift;
  wire core_gclk;
  BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(shift));
  BUFx4_ASAP7_75t_R core_clock_buffer (.A(core_clk), .Y(core_gclk));
  wire top0_q0;
  SDFHx1_ASAP7_75t_R top0_reg0 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(scan_in[0]), .QN(top0_q0));
  wire top0_q1;
  SDFHx1_ASAP7_75t_R top0_reg1 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(top0_q0), .QN(top0_q1));
  wire top0_end;
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(core_gclk), .D(top0_q1), .Q(top0_end));
  wire top1_q0;
  SDFHx1_ASAP7_75t_R top1_reg0 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(scan_in[1]), .QN(top1_q0));
  wire top1_q1;
  SDFHx1_ASAP7_75t_R top1_reg1 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(top1_q0), .QN(top1_q1));
  wire top1_end;
  DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(core_gclk), .D(top1_q1), .Q(top1_end));
  wire top2_q0;
  SDFHx1_ASAP7_75t_R top2_reg0 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(scan_in[2]), .QN(top2_q0));
  wire top2_q1;
  SDFHx1_ASAP7_75t_R top2_reg1 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(top2_q0), .QN(top2_q1));
  wire top2_end;
  DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(core_gclk), .D(top2_q1), .Q(top2_end));
  wire top3_q0;
  SDFHx1_ASAP7_75t_R top3_reg0 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(scan_in[3]), .QN(top3_q0));
  wire top3_q1;
  SDFHx1_ASAP7_75t_R top3_reg1 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(top3_q0), .QN(top3_q1));
  wire top3_end;
  DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(core_gclk), .D(top3_q1), .Q(top3_end));
  wire top4_q0;
  SDFHx1_ASAP7_75t_R top4_reg0 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(scan_in[4]), .QN(top4_q0));
  wire top4_q1;
  SDFHx1_ASAP7_75t_R top4_reg1 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(top4_q0), .QN(top4_q1));
  wire top4_end;
  DLLx1_ASAP7_75t_R scan_lockup_4 (.CLK(core_gclk), .D(top4_q1), .Q(top4_end));
  wire top5_q0;
  SDFHx1_ASAP7_75t_R top5_reg0 (.CLK(1'b0), .D(in_tvalid), .SE(shift), .SI(scan_in[5]), .QN(top5_q0));
  wire top5_q1;
  SDFHx1_ASAP7_75t_R top5_reg1 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(top5_q0), .QN(top5_q1));
  wire top5_end;
  DLLx1_ASAP7_75t_R scan_lockup_5 (.CLK(core_gclk), .D(top5_q1), .Q(top5_end));
  wire top6_q0;
  SDFHx1_ASAP7_75t_R top6_reg0 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(scan_in[6]), .QN(top6_q0));
  wire top6_q1;
  SDFHx1_ASAP7_75t_R top6_reg1 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(top6_q0), .QN(top6_q1));
  wire top6_end;
  DLLx1_ASAP7_75t_R scan_lockup_6 (.CLK(core_gclk), .D(top6_q1), .Q(top6_end));
  wire top7_q0;
  SDFHx1_ASAP7_75t_R top7_reg0 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(scan_in[7]), .QN(top7_q0));
  wire top7_q1;
  SDFHx1_ASAP7_75t_R top7_reg1 (.CLK(core_gclk), .D(in_tvalid), .SE(shift), .SI(top7_q0), .QN(top7_q1));
  wire top7_end;
  DLLx1_ASAP7_75t_R scan_lockup_7 (.CLK(core_gclk), .D(top7_q1), .Q(top7_end));
  wire slice0_out0;
  wire slice0_out1;
  wire slice0_out2;
  wire slice0_out3;
  wire slice0_out4;
  wire slice0_out5;
  wire slice0_out6;
  wire slice0_out7;
  sab_slice u_slice0 (.core_clk(core_gclk), .clock_enable(1'b0), .scan_en(shift), .test_mode(test_mode),
    .scan_in({top7_end, top6_end, top5_end, top4_end, top3_end, top2_end, top1_end, top0_end}),
    .scan_out({slice0_out7, slice0_out6, slice0_out5, slice0_out4, slice0_out3, slice0_out2, slice0_out1, slice0_out0}));
  wire slice1_out0;
  wire slice1_out1;
  wire slice1_out2;
  wire slice1_out3;
  wire slice1_out4;
  wire slice1_out5;
  wire slice1_out6;
  wire slice1_out7;
  sab_slice u_slice1 (.core_clk(core_gclk), .clock_enable(1'b0), .scan_en(shift), .test_mode(test_mode),
    .scan_in({slice0_out7, slice0_out6, slice0_out5, slice0_out4, slice0_out3, slice0_out2, slice0_out1, slice0_out0}),
    .scan_out({slice1_out7, slice1_out6, slice1_out5, slice1_out4, slice1_out3, slice1_out2, slice1_out1, slice1_out0}));
  wire slice2_out0;
  wire slice2_out1;
  wire slice2_out2;
  wire slice2_out3;
  wire slice2_out4;
  wire slice2_out5;
  wire slice2_out6;
  wire slice2_out7;
  sab_slice u_slice2 (.core_clk(core_gclk), .clock_enable(1'b0), .scan_en(shift), .test_mode(test_mode),
    .scan_in({slice1_out7, slice1_out6, slice1_out5, slice1_out4, slice1_out3, slice1_out2, slice1_out1, slice1_out0}),
    .scan_out({slice2_out7, slice2_out6, slice2_out5, slice2_out4, slice2_out3, slice2_out2, slice2_out1, slice2_out0}));
  wire slice3_out0;
  wire slice3_out1;
  wire slice3_out2;
  wire slice3_out3;
  wire slice3_out4;
  wire slice3_out5;
  wire slice3_out6;
  wire slice3_out7;
  sab_slice u_slice3 (.core_clk(core_gclk), .clock_enable(1'b0), .scan_en(shift), .test_mode(test_mode),
    .scan_in({slice2_out7, slice2_out6, slice2_out5, slice2_out4, slice2_out3, slice2_out2, slice2_out1, slice2_out0}),
    .scan_out({slice3_out7, slice3_out6, slice3_out5, slice3_out4, slice3_out3, slice3_out2, slice3_out1, slice3_out0}));
  BUFx2_ASAP7_75t_R scan_out_buffer0 (.A(slice3_out0), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_R scan_out_buffer1 (.A(slice3_out1), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R scan_out_buffer2 (.A(slice3_out2), .Y(scan_out[2]));
  BUFx2_ASAP7_75t_R scan_out_buffer3 (.A(slice3_out3), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_R scan_out_buffer4 (.A(slice3_out4), .Y(scan_out[4]));
  BUFx2_ASAP7_75t_R scan_out_buffer5 (.A(slice3_out5), .Y(scan_out[5]));
  BUFx2_ASAP7_75t_R scan_out_buffer6 (.A(slice3_out6), .Y(scan_out[6]));
  BUFx2_ASAP7_75t_R scan_out_buffer7 (.A(slice3_out7), .Y(scan_out[7]));
  wire ring_q0;
  SDFHx1_ASAP7_75t_R ring_reg0 (.CLK(ring_clk), .D(ring_in_frame), .SE(shift), .SI(scan_in[8]), .QN(ring_q0));
  wire ring_q1;
  SDFHx1_ASAP7_75t_R ring_reg1 (.CLK(ring_clk), .D(ring_in_frame), .SE(shift), .SI(ring_q0), .QN(ring_q1));
  wire ring_end;
  DLLx1_ASAP7_75t_R scan_lockup_8 (.CLK(ring_clk), .D(ring_q1), .Q(ring_end));
  BUFx2_ASAP7_75t_R scan_out_buffer8 (.A(ring_end), .Y(scan_out[8]));
endmodule

module sab_slice (clock_enable,
    core_clk,
    core_rst_n,
    idle,
    in_last,
    in_marker,
    in_start,
    in_valid,
    meta_valid,
    out_tlast,
    out_tready,
    out_tvalid,
    reg_ready,
    reg_valid,
    reg_write,
    scan_en,
    test_mode,
    in_data,
    in_flow,
    in_keep,
    meta_flow,
    meta_tag,
    meta_time,
    out_tdata,
    out_tkeep,
    out_tuser,
    reg_addr,
    reg_rdata,
    reg_wdata,
    scan_in,
    scan_out,
    time_base);
 input clock_enable;
 input core_clk;
 input core_rst_n;
 output idle;
 input in_last;
 input in_marker;
 input in_start;
 input in_valid;
 input meta_valid;
 output out_tlast;
 input out_tready;
 output out_tvalid;
 output reg_ready;
 input reg_valid;
 input reg_write;
 input scan_en;
 input test_mode;
 input [255:0] in_data;
 input [4:0] in_flow;
 input [31:0] in_keep;
 input [4:0] meta_flow;
 input [1:0] meta_tag;
 input [39:0] meta_time;
 output [255:0] out_tdata;
 output [31:0] out_tkeep;
 output [10:0] out_tuser;
 input [11:0] reg_addr;
 output [31:0] reg_rdata;
 input [31:0] reg_wdata;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [39:0] time_base;

  wire gated_clk;
  wire shift;
  ICGx1_ASAP7_75t_R entry_gate (.CLK(core_clk), .ENA(clock_enable), .SE(test_mode), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R scan_enable_buffer (.A(scan_en), .Y(shift));
  wire chain0_q0;
  SDFHx1_ASAP7_75t_R chain0_reg0 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(scan_in[0]), .QN(chain0_q0));
  wire chain0_q1;
  SDFHx1_ASAP7_75t_R chain0_reg1 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain0_q0), .QN(chain0_q1));
  wire chain0_q2;
  SDFHx1_ASAP7_75t_R chain0_reg2 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain0_q1), .QN(chain0_q2));
  wire chain0_end;
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(gated_clk), .D(chain0_q2), .Q(chain0_end));
  BUFx2_ASAP7_75t_R scan_out_buffer0 (.A(chain0_end), .Y(scan_out[0]));
  wire chain1_q0;
  SDFHx1_ASAP7_75t_R chain1_reg0 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(scan_in[1]), .QN(chain1_q0));
  wire chain1_q1;
  SDFHx1_ASAP7_75t_R chain1_reg1 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain1_q0), .QN(chain1_q1));
  wire chain1_q2;
  SDFHx1_ASAP7_75t_R chain1_reg2 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain1_q1), .QN(chain1_q2));
  wire chain1_end;
  DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(gated_clk), .D(chain1_q2), .Q(chain1_end));
  BUFx2_ASAP7_75t_R scan_out_buffer1 (.A(chain1_end), .Y(scan_out[1]));
  wire chain2_q0;
  SDFHx1_ASAP7_75t_R chain2_reg0 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(scan_in[2]), .QN(chain2_q0));
  wire chain2_q1;
  SDFHx1_ASAP7_75t_R chain2_reg1 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain2_q0), .QN(chain2_q1));
  wire chain2_q2;
  SDFHx1_ASAP7_75t_R chain2_reg2 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain2_q1), .QN(chain2_q2));
  wire chain2_end;
  DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(gated_clk), .D(chain2_q2), .Q(chain2_end));
  BUFx2_ASAP7_75t_R scan_out_buffer2 (.A(chain2_end), .Y(scan_out[2]));
  wire chain3_q0;
  SDFHx1_ASAP7_75t_R chain3_reg0 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(scan_in[3]), .QN(chain3_q0));
  wire chain3_q1;
  SDFHx1_ASAP7_75t_R chain3_reg1 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain3_q0), .QN(chain3_q1));
  wire chain3_q2;
  SDFHx1_ASAP7_75t_R chain3_reg2 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain3_q1), .QN(chain3_q2));
  wire chain3_end;
  DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(gated_clk), .D(chain3_q2), .Q(chain3_end));
  BUFx2_ASAP7_75t_R scan_out_buffer3 (.A(chain3_end), .Y(scan_out[3]));
  wire chain4_q0;
  SDFHx1_ASAP7_75t_R chain4_reg0 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(scan_in[4]), .QN(chain4_q0));
  wire chain4_q1;
  SDFHx1_ASAP7_75t_R chain4_reg1 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain4_q0), .QN(chain4_q1));
  wire chain4_q2;
  SDFHx1_ASAP7_75t_R chain4_reg2 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain4_q1), .QN(chain4_q2));
  wire chain4_end;
  DLLx1_ASAP7_75t_R scan_lockup_4 (.CLK(gated_clk), .D(chain4_q2), .Q(chain4_end));
  BUFx2_ASAP7_75t_R scan_out_buffer4 (.A(chain4_end), .Y(scan_out[4]));
  wire chain5_q0;
  SDFHx1_ASAP7_75t_R chain5_reg0 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(scan_in[5]), .QN(chain5_q0));
  wire chain5_q1;
  SDFHx1_ASAP7_75t_R chain5_reg1 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain5_q0), .QN(chain5_q1));
  wire chain5_q2;
  SDFHx1_ASAP7_75t_R chain5_reg2 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain5_q1), .QN(chain5_q2));
  wire chain5_end;
  DLLx1_ASAP7_75t_R scan_lockup_5 (.CLK(gated_clk), .D(chain5_q2), .Q(chain5_end));
  BUFx2_ASAP7_75t_R scan_out_buffer5 (.A(chain5_end), .Y(scan_out[5]));
  wire chain6_q0;
  SDFHx1_ASAP7_75t_R chain6_reg0 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(scan_in[6]), .QN(chain6_q0));
  wire chain6_q1;
  SDFHx1_ASAP7_75t_R chain6_reg1 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain6_q0), .QN(chain6_q1));
  wire chain6_q2;
  SDFHx1_ASAP7_75t_R chain6_reg2 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain6_q1), .QN(chain6_q2));
  wire chain6_end;
  DLLx1_ASAP7_75t_R scan_lockup_6 (.CLK(gated_clk), .D(chain6_q2), .Q(chain6_end));
  BUFx2_ASAP7_75t_R scan_out_buffer6 (.A(chain6_end), .Y(scan_out[6]));
  wire chain7_q0;
  SDFHx1_ASAP7_75t_R chain7_reg0 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(scan_in[7]), .QN(chain7_q0));
  wire chain7_q1;
  SDFHx1_ASAP7_75t_R chain7_reg1 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain7_q0), .QN(chain7_q1));
  wire chain7_q2;
  SDFHx1_ASAP7_75t_R chain7_reg2 (.CLK(gated_clk), .D(in_valid), .SE(shift), .SI(chain7_q1), .QN(chain7_q2));
  wire chain7_end;
  DLLx1_ASAP7_75t_R scan_lockup_7 (.CLK(gated_clk), .D(chain7_q2), .Q(chain7_end));
  BUFx2_ASAP7_75t_R scan_out_buffer7 (.A(chain7_end), .Y(scan_out[7]));
endmodule
