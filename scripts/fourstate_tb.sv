// ============================================================================
// fourstate_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  // Clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;
  always #5.13 ring_clk = ~ring_clk;

  // Stimulus
  logic       core_rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       in_tvalid  = 1'b0;
  logic [3:0] out_tready = 4'b0000;

  // Control outputs
  wire       in_tready;
  wire [3:0] out_tvalid;
  wire [3:0] out_tlast;
  wire       ring_out_frame;
  wire [7:0] ring_out_data;

  // Data inputs stay unknown throughout, so nothing but the resets can
  // define the control state.
  sab_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_tdata       ('x),
    .in_tkeep       ('x),
    .in_tlast       (1'bx),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tuser       ('x),
    .time_base      ('x),
    .out0_tdata     (),
    .out0_tkeep     (),
    .out0_tlast     (out_tlast[0]),
    .out0_tvalid    (out_tvalid[0]),
    .out0_tready    (out_tready[0]),
    .out0_tuser     (),
    .out1_tdata     (),
    .out1_tkeep     (),
    .out1_tlast     (out_tlast[1]),
    .out1_tvalid    (out_tvalid[1]),
    .out1_tready    (out_tready[1]),
    .out1_tuser     (),
    .out2_tdata     (),
    .out2_tkeep     (),
    .out2_tlast     (out_tlast[2]),
    .out2_tvalid    (out_tvalid[2]),
    .out2_tready    (out_tready[2]),
    .out2_tuser     (),
    .out3_tdata     (),
    .out3_tkeep     (),
    .out3_tlast     (out_tlast[3]),
    .out3_tvalid    (out_tvalid[3]),
    .out3_tready    (out_tready[3]),
    .out3_tuser     (),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h000),
    .scan_out       ()
  );

  // Reset lengths from the plusargs, the specification's minimum by default
  int core_cycles = 16;
  int ring_cycles = 8;
  int checked     = 0;
  int unknown     = 0;

  task automatic check_outputs(input string when);
    checked++;
    if ($isunknown({in_tready, out_tvalid, ring_out_frame, ring_out_data})) begin
      unknown++;
      $display("unknown control output %s: in_tready=%b out_tvalid=%b ring_out_frame=%b ring_out_data=%h",
               when, in_tready, out_tvalid, ring_out_frame, ring_out_data);
    end
  endtask

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));

    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        core_rst_n <= 1'b1;
      end
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
      end
    join

    // Core side, with and without egress ready
    repeat (200) begin
      @(negedge core_clk);
      check_outputs("after reset");
    end
    out_tready = 4'b1111;
    repeat (50) begin
      @(negedge core_clk);
      check_outputs("with ready");
    end

    // Ring side
    repeat (20) begin
      @(negedge ring_clk);
      check_outputs("on the ring clock");
    end

    $display("%0d passed, %0d failed", checked - unknown, unknown);
    if (unknown != 0)
      $error("control outputs unknown after reset");
    $finish;
  end

endmodule
