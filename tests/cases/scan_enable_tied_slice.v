// ============================================================================
// scan_enable_tied_slice.v  Slice chains with one scan enable tied low
// ============================================================================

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
  SDFHx1_ASAP7_75t_R chain3_reg1 (.CLK(gated_clk), .D(in_valid), .SE(1'b0), .SI(chain3_q0), .QN(chain3_q1));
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
