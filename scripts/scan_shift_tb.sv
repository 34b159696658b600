// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter string LEVEL = "slice";

  localparam int    MAX_CHAINS = 9;
  localparam real   PERIOD     = 10.0;
  localparam int    PATTERN    = 256;

  // ==========================================================================
  // Chains from the netlist trace
  // ==========================================================================

  int chains;
  int length   [MAX_CHAINS];
  int inverted [MAX_CHAINS];
  int seed;

  initial begin
    if (!$value$plusargs("chains=%d", chains))
      chains = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int k = 0; k < MAX_CHAINS; k++) begin
      length[k]   = 0;
      inverted[k] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", k), length[k]));
      void'($value$plusargs($sformatf("inverted%0d=%%d", k), inverted[k]));
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       clk;
  logic       scan_en;
  logic       test_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // Both clocks shift together, and every functional input rests at 0.
  if (LEVEL == "top") begin : g_top
    sab_top dut (
      .core_clk       (clk),
      .core_rst_n     (1'b1),
      .in_tdata       ('0),
      .in_tkeep       ('0),
      .in_tlast       (1'b0),
      .in_tvalid      (1'b0),
      .in_tready      (),
      .in_tuser       ('0),
      .time_base      ('0),
      .out0_tdata     (),
      .out0_tkeep     (),
      .out0_tlast     (),
      .out0_tvalid    (),
      .out0_tready    (1'b0),
      .out0_tuser     (),
      .out1_tdata     (),
      .out1_tkeep     (),
      .out1_tlast     (),
      .out1_tvalid    (),
      .out1_tready    (1'b0),
      .out1_tuser     (),
      .out2_tdata     (),
      .out2_tkeep     (),
      .out2_tlast     (),
      .out2_tvalid    (),
      .out2_tready    (1'b0),
      .out2_tuser     (),
      .out3_tdata     (),
      .out3_tkeep     (),
      .out3_tlast     (),
      .out3_tvalid    (),
      .out3_tready    (1'b0),
      .out3_tuser     (),
      .ring_clk       (clk),
      .ring_rst_n     (1'b1),
      .ring_in_data   ('0),
      .ring_in_frame  (1'b0),
      .ring_out_data  (),
      .ring_out_frame (),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else begin : g_slice
    sab_slice dut (
      .core_clk     (clk),
      .core_rst_n   (1'b1),
      .clock_enable (1'b0),
      .idle         (),
      .in_valid     (1'b0),
      .in_data      ('0),
      .in_keep      ('0),
      .in_last      (1'b0),
      .in_start     (1'b0),
      .in_flow      ('0),
      .in_marker    (1'b0),
      .meta_valid   (1'b0),
      .meta_time    ('0),
      .meta_tag     ('0),
      .meta_flow    ('0),
      .time_base    ('0),
      .out_tdata    (),
      .out_tkeep    (),
      .out_tlast    (),
      .out_tvalid   (),
      .out_tready   (1'b0),
      .out_tuser    (),
      .reg_valid    (1'b0),
      .reg_write    (1'b0),
      .reg_addr     ('0),
      .reg_wdata    ('0),
      .reg_ready    (),
      .reg_rdata    (),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      (scan_in[7:0]),
      .scan_out     (scan_out[7:0])
    );
    assign scan_out[8] = 1'b0;
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Inputs change on the falling edge, and outputs are sampled just ahead of
  // the rising edge, after the lockup latch at the chain end has passed the
  // last flop's bit.
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  bit pattern [MAX_CHAINS][$];
  int compared [MAX_CHAINS];
  int errors   [MAX_CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;
    int index;
    bit expected;

    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    void'($urandom(seed));
    #(1);

    if (chains < 1 || chains > MAX_CHAINS) begin
      $error("FAIL: %0d chains given", chains);
      $finish;
    end
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      if (length[k] < 1) begin
        $error("FAIL: chain %0d has no length", k);
        $finish;
      end
      if (length[k] > longest)
        longest = length[k];
      compared[k] = 0;
      errors[k]   = 0;
    end
    cycles = longest + PATTERN;

    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < chains; k++) begin
        pattern[k].push_back(1'($urandom));
        scan_in[k] = pattern[k][cycle - 1];
      end
      #(PERIOD / 2.0 - 1.0);
      for (int k = 0; k < chains; k++) begin
        index = cycle - length[k];
        if (index >= 1 && compared[k] < PATTERN) begin
          expected = pattern[k][index - 1] ^ 1'(inverted[k]);
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
            errors[k]++;
          end
        end
      end
    end

    // Verdict
    $display("%5s %8s %9s %7s", "chain", "length", "compared", "errors");
    failed = 0;
    for (int k = 0; k < chains; k++) begin
      $display("%5d %8d %9d %7d", k, length[k], compared[k], errors[k]);
      if (errors[k] != 0 || compared[k] != PATTERN)
        failed++;
    end
    if (failed != 0)
      $error("FAIL: %s scan shift, %0d of %0d chains wrong", LEVEL, failed, chains);
    else
      $display("PASS: %s scan shift, %0d chains, %0d bits each after %0d cycles", LEVEL, chains, PATTERN, longest);
    $finish;
  end

endmodule
