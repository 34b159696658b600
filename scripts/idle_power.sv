// ============================================================================
// idle_power.sv  Activity windows for the idle power check
// ============================================================================

`timescale 1ns/1ps

// ROLE "idle" runs the netlist with every flow empty and both clocks running.
// ROLE "load" sits beside the bench's workload run and dumps its steady
// traffic. Each dumps the nets of the top and of every slice for exactly its
// window, and leaves the cells' inner nodes out.
module idle_power_tb;

  parameter string ROLE          = "idle";
  parameter int    SETTLE_CYCLES = 1000;
  parameter int    WINDOW_CYCLES = 2000;

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file))
      vcd_file = "activity.vcd";
  end

  // ==========================================================================
  // Full load beside the bench
  // ==========================================================================

  if (ROLE == "load") begin : g_load

    // The window opens the settle time after the first ingress word.
    initial begin
      @(posedge sab_tb.in_tvalid);
      repeat (SETTLE_CYCLES) @(posedge sab_tb.core_clk);
      $display("window load opens at %0.1f ns", $realtime);
      $dumpfile(vcd_file);
      $dumpvars(1, sab_tb.dut);
      $dumpvars(1, sab_tb.dut.u_slice0);
      $dumpvars(1, sab_tb.dut.u_slice1);
      $dumpvars(1, sab_tb.dut.u_slice2);
      $dumpvars(1, sab_tb.dut.u_slice3);
      repeat (WINDOW_CYCLES) @(posedge sab_tb.core_clk);
      $dumpoff;
      $display("window load closes at %0.1f ns", $realtime);
    end

  end else begin : g_idle

    // ========================================================================
    // Idle design
    // ========================================================================

    logic         core_clk;
    logic         ring_clk;
    logic         core_rst_n;
    logic         ring_rst_n;
    logic [47:0]  time_base;
    logic         in_tready;
    logic         out_tvalid [4];
    logic [7:0]   ring_out_data;
    logic         ring_out_frame;
    logic [8:0]   scan_out;

    // The core period follows the bench's plusarg, 1 ns unless given
    real core_period;

    initial begin
      if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 1.0;
      core_clk = 1'b0;
      forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    // The ring clock starts off a core edge, as in the bench
    initial begin
      ring_clk = 1'b0;
      #3.37;
      forever #5.0 ring_clk = ~ring_clk;
    end

    sab_top dut (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .in_tdata       ('0),
      .in_tkeep       ('0),
      .in_tlast       (1'b0),
      .in_tvalid      (1'b0),
      .in_tready      (in_tready),
      .in_tuser       ('0),
      .time_base      (time_base),
      .out0_tdata     (),
      .out0_tkeep     (),
      .out0_tlast     (),
      .out0_tvalid    (out_tvalid[0]),
      .out0_tready    (1'b1),
      .out0_tuser     (),
      .out1_tdata     (),
      .out1_tkeep     (),
      .out1_tlast     (),
      .out1_tvalid    (out_tvalid[1]),
      .out1_tready    (1'b1),
      .out1_tuser     (),
      .out2_tdata     (),
      .out2_tkeep     (),
      .out2_tlast     (),
      .out2_tvalid    (out_tvalid[2]),
      .out2_tready    (1'b1),
      .out2_tuser     (),
      .out3_tdata     (),
      .out3_tkeep     (),
      .out3_tlast     (),
      .out3_tvalid    (out_tvalid[3]),
      .out3_tready    (1'b1),
      .out3_tuser     (),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_data   (8'd0),
      .ring_in_frame  (1'b0),
      .ring_out_data  (ring_out_data),
      .ring_out_frame (ring_out_frame),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        (9'd0),
      .scan_out       (scan_out)
    );

    // The time base keeps running, as the PTP unit drives it
    always @(posedge core_clk) begin
      if (!core_rst_n)
        time_base <= 48'd1000;
      else
        time_base <= time_base + 48'd1;
    end

    // ========================================================================
    // Resets, settle and window
    // ========================================================================

    int egress_words;

    always @(posedge core_clk) begin
      for (int s = 0; s < 4; s++)
        if (core_rst_n && out_tvalid[s] === 1'b1)
          egress_words++;
    end

    initial begin
      egress_words = 0;
      core_rst_n   = 1'b0;
      ring_rst_n   = 1'b0;
      fork
        begin
          repeat (16) @(posedge core_clk);
          #0.3;
          core_rst_n = 1'b1;
        end
        begin
          repeat (8) @(posedge ring_clk);
          #3.1;
          ring_rst_n = 1'b1;
        end
      join

      repeat (SETTLE_CYCLES) @(posedge core_clk);
      $display("window idle opens at %0.1f ns", $realtime);
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
      $dumpvars(1, dut.u_slice0);
      $dumpvars(1, dut.u_slice1);
      $dumpvars(1, dut.u_slice2);
      $dumpvars(1, dut.u_slice3);
      repeat (WINDOW_CYCLES) @(posedge core_clk);
      $dumpoff;
      $display("window idle closes at %0.1f ns", $realtime);

      // Every flow must have stayed empty
      if (in_tready !== 1'b1 || egress_words != 0)
        $error("FAIL: idle run not idle, in_tready %b, %0d egress words", in_tready, egress_words);
      else
        $display("idle run: in_tready 1, no egress word");
      $finish;
    end

  end

endmodule
