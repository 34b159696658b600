// ============================================================================
// sab_tb.sv  Self-checking testbench of the stream alignment buffer
// ============================================================================

`timescale 1ns/1ps

module sab_tb;

  import sab_pkg::*;
  import sab_model::*;
  import sab_bench_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  core_period;
  real  ring_period;
  logic core_clk;
  logic ring_clk;

  initial begin
    core_period = 1.0;
    ring_period = 10.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off a core edge, so the two never line up
  initial begin
    ring_clk = 1'b0;
    #(3.37);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_rst_n;
  logic         ring_rst_n;
  logic [255:0] in_tdata;
  logic [31:0]  in_tkeep;
  logic         in_tlast;
  logic         in_tvalid;
  logic         in_tready;
  logic [40:0]  in_tuser;
  logic [47:0]  time_base;
  logic [255:0] out_tdata  [SLICES];
  logic [31:0]  out_tkeep  [SLICES];
  logic         out_tlast  [SLICES];
  logic         out_tvalid [SLICES];
  logic         out_tready [SLICES];
  logic [10:0]  out_tuser  [SLICES];
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [8:0]   scan_out;
  logic         test_mode;

  sab_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .in_tdata       (in_tdata),
    .in_tkeep       (in_tkeep),
    .in_tlast       (in_tlast),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .in_tuser       (in_tuser),
    .time_base      (time_base),
    .out0_tdata     (out_tdata[0]),
    .out0_tkeep     (out_tkeep[0]),
    .out0_tlast     (out_tlast[0]),
    .out0_tvalid    (out_tvalid[0]),
    .out0_tready    (out_tready[0]),
    .out0_tuser     (out_tuser[0]),
    .out1_tdata     (out_tdata[1]),
    .out1_tkeep     (out_tkeep[1]),
    .out1_tlast     (out_tlast[1]),
    .out1_tvalid    (out_tvalid[1]),
    .out1_tready    (out_tready[1]),
    .out1_tuser     (out_tuser[1]),
    .out2_tdata     (out_tdata[2]),
    .out2_tkeep     (out_tkeep[2]),
    .out2_tlast     (out_tlast[2]),
    .out2_tvalid    (out_tvalid[2]),
    .out2_tready    (out_tready[2]),
    .out2_tuser     (out_tuser[2]),
    .out3_tdata     (out_tdata[3]),
    .out3_tkeep     (out_tkeep[3]),
    .out3_tlast     (out_tlast[3]),
    .out3_tvalid    (out_tvalid[3]),
    .out3_tready    (out_tready[3]),
    .out3_tuser     (out_tuser[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Ring master and egress assertions
  // ==========================================================================

  logic ring_monitor_enable;
  logic hold_check_enable;
  int   hold_failures [SLICES];

  sab_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .monitor_enable (ring_monitor_enable)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_hold
    sab_axis_check #(
      .SLICE (s)
    ) u_check (
      .clk      (core_clk),
      .enable   (hold_check_enable),
      .tdata    (out_tdata[s]),
      .tkeep    (out_tkeep[s]),
      .tlast    (out_tlast[s]),
      .tvalid   (out_tvalid[s]),
      .tready   (out_tready[s]),
      .tuser    (out_tuser[s]),
      .failures (hold_failures[s])
    );
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  sab_reference model;
  string        test_name;
  int           seed;
  int           errors;
  int           cycle;
  bit           monitors_on;

  // Time base
  logic [47:0]  time_history [4096];
  logic [47:0]  time_value;
  longint       time_step;
  bit           jump_request;
  logic [47:0]  jump_value;
  int           last_jump_cycle;

  // Resets as seen by the bench
  bit           core_resetting;
  bit           core_active;
  int           core_assert_cycle;
  int           core_release_cycle;
  int           grace_end;
  int           last_first_word [128];

  // Ingress driver
  sab_stimulus  send_queue[$];
  sab_stimulus  current;
  int           word_index;
  int           word_wait;
  int           gap_count;
  bit           ingress_fire;
  bit           abandon_request;
  int           serial_next;
  int           words_moved;
  int           last_fire_cycle;
  int           first_fire_after_reset;
  int           tready_low_expected;
  int           table_accesses;
  bit           flow_rate [128];

  // Egress
  typedef enum int {READY_ON, READY_RANDOM, READY_STALL, READY_AFTER_VALID} ready_mode_t;
  ready_mode_t  ready_mode [SLICES];
  int           ready_percent;
  bit           egress_open [SLICES];
  int           egress_index[SLICES];
  sab_packet    egress_packet[SLICES];
  bit           egress_stalled[SLICES];
  bit           valid_seen  [SLICES];
  bit           ready_seen  [SLICES];
  int           offer_cycle [SLICES];
  int           last_done   [SLICES];
  int           ready_low_cycle[SLICES];
  bit           late_check;
  int           late_bound;
  int           latency_max;
  int           latency_samples;
  bit           design_latency;
  int           words_out;
  bit           trace_packets;
  bit           trace_words;

  // Egress words of slice 0 during the bank collision burst
  bit           burst_watch;
  int           burst_cycles [$];
  int           burst_serials[$];

  // Flows of a test
  int           flow_list[$];
  bit           used [SLICES][FLOWS];

  initial begin
    model               = new();
    errors              = 0;
    cycle               = 0;
    monitors_on         = 1'b0;
    time_value          = 48'd1000;
    time_step           = 1;
    jump_request        = 1'b0;
    last_jump_cycle     = 0;
    core_resetting      = 1'b1;
    core_active         = 1'b0;
    core_assert_cycle   = 0;
    core_release_cycle  = 0;
    grace_end           = -1;
    current             = null;
    word_index          = 0;
    word_wait           = 0;
    gap_count           = 0;
    ingress_fire        = 1'b0;
    abandon_request     = 1'b0;
    serial_next         = 1;
    words_moved         = 0;
    last_fire_cycle     = -1;
    tready_low_expected = -1;
    table_accesses      = 0;
    ready_percent       = 50;
    late_check          = 1'b1;
    late_bound          = 20;
    latency_max         = 0;
    latency_samples     = 0;
    design_latency      = 1'b0;
    words_out           = 0;
    trace_packets       = $test$plusargs("trace_packets");
    trace_words         = $test$plusargs("trace_words");
    burst_watch         = 1'b0;
    ring_monitor_enable = 1'b0;
    hold_check_enable   = 1'b0;
    test_mode           = 1'b0;
    for (int f = 0; f < 128; f++) begin
      last_first_word[f] = -1000;
      flow_rate[f]       = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      ready_mode[s]      = READY_ON;
      egress_open[s]     = 1'b0;
      egress_index[s]    = 0;
      egress_packet[s]   = null;
      egress_stalled[s]  = 1'b0;
      offer_cycle[s]     = -1;
      last_done[s]       = -1000;
      ready_low_cycle[s] = -1000;
      for (int f = 0; f < FLOWS; f++)
        used[s][f] = 1'b0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    int assertion_failures;
    assertion_failures = 0;
    for (int s = 0; s < SLICES; s++)
      assertion_failures += hold_failures[s];
    if (assertion_failures > 0)
      fail($sformatf("%0d egress hold assertion failures", assertion_failures));
    if (u_ring.idle_faults > 0)
      fail($sformatf("ring output not 0 between frames in %0d cycles", u_ring.idle_faults));
    $display("test %s: %0d cycles, %0d packets in, %0d kept, %0d dropped, %0d words out",
             test_name, cycle, model.packets_in, model.packets_kept,
             model.packets_dropped, words_out);
    if (errors > 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("testbench found %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Watchdog
  int watchdog_cycles;
  int error_limit;
  initial begin
    watchdog_cycles = 60000;
    error_limit     = 20;
    if ($value$plusargs("error_limit=%d", error_limit)) begin
    end
    if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
    end
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
      if (errors >= error_limit)
        finish_run();
    end
  end

  // ==========================================================================
  // Drivers, on the rising edge
  // ==========================================================================

  always @(posedge core_clk) begin
    int unsigned noise;

    // Time base
    if (jump_request) begin
      time_value      = jump_value;
      jump_request    = 1'b0;
      last_jump_cycle = cycle;
    end else begin
      time_value = time_value + 48'(time_step);
    end
    time_base <= time_value;

    // Ingress
    if (ingress_fire && current != null) begin
      word_index++;
      if (word_index == current.words())
        current = null;
      else
        word_wait = current.word_gap;
    end
    if (abandon_request) begin
      current         = null;
      abandon_request = 1'b0;
    end
    if (current == null && send_queue.size() > 0) begin
      if (gap_count < send_queue[0].gap_before) begin
        gap_count++;
      end else begin
        current    = send_queue.pop_front();
        word_index = 0;
        word_wait  = 0;
        gap_count  = 0;
      end
    end
    noise = $urandom();
    if (current != null && word_wait == 0) begin
      in_tvalid <= 1'b1;
      in_tdata  <= current.data(word_index);
      in_tkeep  <= current.keep(word_index);
      in_tlast  <= (word_index == current.words() - 1);
      in_tuser  <= current.user(word_index, noise);
    end else begin
      if (current != null)
        word_wait--;
      in_tvalid <= 1'b0;
      in_tlast  <= noise[0];
      in_tuser  <= {noise[8:0], noise};
    end

    // Egress ready
    for (int s = 0; s < SLICES; s++) begin
      case (ready_mode[s])
        READY_ON:          out_tready[s] <= 1'b1;
        READY_STALL:       out_tready[s] <= 1'b0;
        READY_RANDOM:      out_tready[s] <= ($urandom_range(99) < ready_percent);
        READY_AFTER_VALID: out_tready[s] <= valid_seen[s] && !ready_seen[s];
        default:           out_tready[s] <= 1'b1;
      endcase
    end
  end

  // ==========================================================================
  // Monitors, on the falling edge
  // ==========================================================================

  always @(negedge core_clk) begin
    sab_packet closed;
    bit        opens_single;

    time_history[cycle % 4096] = time_base;

    // Core reset seen at the pin
    if (core_rst_n === 1'b0 && !core_resetting) begin
      core_resetting    = 1'b1;
      core_active       = 1'b0;
      core_assert_cycle = cycle;
      grace_end         = cycle + 8;
      hold_check_enable = 1'b0;
      model.open_packet = null;
      for (int f = 0; f < 128; f++)
        if (last_first_word[f] > cycle - 40)
          model.forget_state(f);
    end
    if (core_rst_n === 1'b1 && core_resetting && cycle > grace_end && grace_end >= 0) begin
      core_resetting     = 1'b0;
      core_release_cycle = cycle;
    end
    if (cycle == grace_end)
      flush_egress();
    if (!core_resetting && !core_active && monitors_on && cycle >= core_release_cycle + 2) begin
      core_active = 1'b1;
    end
    if (!core_resetting && !hold_check_enable && monitors_on && cycle >= core_release_cycle + 4)
      hold_check_enable = 1'b1;

    if (core_active)
      model.sample_time_base(time_base);

    // Ingress
    ingress_fire = (in_tvalid === 1'b1) && (in_tready === 1'b1);
    if (monitors_on) begin
      check_ingress_ready();
      if (ingress_fire) begin
        words_moved++;
        if (last_fire_cycle <= core_release_cycle)
          first_fire_after_reset = cycle;
        last_fire_cycle = cycle;
        opens_single    = (model.open_packet == null) && (in_tuser[39] === 1'b1)
                          && (in_tlast === 1'b1);
        if (model.open_packet == null && in_tuser[39] === 1'b1)
          last_first_word[in_tuser[6:0]] = cycle;
        closed = model.ingress_word(cycle, time_base, in_tdata, in_tkeep, in_tlast, in_tuser);
        if (opens_single)
          tready_low_expected = cycle + 1;
        if (closed != null)
          close_packet(closed);
      end
    end

    // Egress
    if (monitors_on)
      for (int s = 0; s < SLICES; s++)
        sample_egress(s);

    if (monitors_on)
      track_heads();

    cycle++;
  end

  function void check_ingress_ready();
    if (in_tready !== 1'b0 && in_tready !== 1'b1) begin
      fail("in_tready unknown");
      return;
    end
    if (core_rst_n === 1'b0) begin
      if (in_tready)
        fail("in_tready high during core reset");
      return;
    end

    // Test mode bypasses the synchronizer, and ready may rise at the release
    if (test_mode === 1'b1)
      return;
    if (core_resetting || cycle <= core_release_cycle + 1) begin
      if (in_tready)
        fail($sformatf("in_tready high %0d cycles after core reset release",
                       cycle - core_release_cycle));
      return;
    end
    if (cycle == tready_low_expected) begin
      if (in_tready)
        fail("in_tready high in the cycle after a one-word packet");
      return;
    end
    if (cycle <= core_release_cycle + 2 || table_accesses > 0)
      return;
    if (!in_tready)
      fail("in_tready low with no reason");
  endfunction

  function void close_packet(sab_packet p);
    if (p.unmapped) begin
      if (trace_packets)
        $display("%0d: in  %s unmapped", cycle, p.describe());
      return;
    end
    model.slice_accept(p, cycle, time_base + 48'(40 * time_step));
    used[p.slice][p.local_flow] = 1'b1;
    if (trace_packets)
      $display("%0d: in  %s slice %0d local %0d offset %0d at 0x%012h%s%s %s", cycle,
               p.describe(), p.slice, p.local_flow, p.offset, p.time_base,
               p.dropped ? " dropped" : "", p.uncertain ? " uncertain" : "", p.reason);
  endfunction

  // Clear egress tracking once the reset has reached every slice
  function void flush_egress();
    model.core_reset();
    for (int s = 0; s < SLICES; s++) begin
      egress_open[s]    = 1'b0;
      egress_packet[s]  = null;
      egress_stalled[s] = 1'b0;
      offer_cycle[s]    = -1;
    end
  endfunction

  function void sample_egress(int s);
    bit valid;
    bit ready;
    valid = out_tvalid[s] === 1'b1;
    ready = out_tready[s] === 1'b1;
    valid_seen[s] = valid;
    ready_seen[s] = ready;

    if (out_tvalid[s] !== 1'b0 && out_tvalid[s] !== 1'b1) begin
      if (!core_resetting)
        fail($sformatf("egress %0d valid unknown", s));
      return;
    end
    if (core_resetting && grace_end >= 0 && cycle > grace_end) begin
      if (valid)
        fail($sformatf("egress %0d valid during core reset", s));
      return;
    end

    if (!ready)
      ready_low_cycle[s] = cycle;
    if (valid && !egress_stalled[s] && !egress_open[s] && out_tuser[s][7] === 1'b1)
      offer_cycle[s] = cycle;
    if (valid && ready)
      egress_word(s);
    egress_stalled[s] = valid && !ready;
  endfunction

  function void egress_word(int s);
    sab_packet   p;
    string       error;
    int          local_flow;
    int          index;
    int          words;
    logic [31:0] keep;
    logic [10:0] user;

    words_out++;
    if (trace_words)
      $display("%0d: egress %0d word 0x%08h keep 0x%08h last %b user 0x%03h", cycle, s,
               out_tdata[s][31:0], out_tkeep[s], out_tlast[s], out_tuser[s]);
    if (!egress_open[s]) begin
      if (out_tuser[s][7] !== 1'b1) begin
        fail($sformatf("egress %0d word without start outside a packet (data 0x%08h)",
                       s, out_tdata[s][31:0]));
        return;
      end
      egress_open[s]  = 1'b1;
      egress_index[s] = 0;
      local_flow = model.local_of(s, out_tuser[s][6:0]);
      if (local_flow < 0) begin
        fail($sformatf("egress %0d flow id %0d is no local flow", s, out_tuser[s][6:0]));
        egress_packet[s] = null;
      end else begin
        p = model.egress_start(s, local_flow, int'(out_tdata[s][15:0]), offer_cycle[s], error);
        if (p == null)
          fail($sformatf("egress %0d local flow %0d: %s", s, local_flow, error));
        else
          check_release(s, p);
        if (trace_packets && p != null)
          $display("%0d: out %s slice %0d offered %0d due %0d head %0d", cycle, p.describe(), s,
                   p.offer_cycle, p.due_cycle, p.head_cycle);
        egress_packet[s] = p;
      end
    end

    p     = egress_packet[s];
    index = egress_index[s];
    egress_index[s]++;
    if (burst_watch && s == 0) begin
      burst_cycles.push_back(cycle);
      burst_serials.push_back(p != null ? p.serial : -1);
    end
    if (p != null) begin
      words = p.words.size();
      if (index >= words) begin
        fail($sformatf("egress %0d: %s runs past its last word", s, p.describe()));
      end else begin
        keep = egress_keep(p.length, index, words);
        user = {p.tag, p.marker, index == 0, model.flow_id[s][p.local_flow]};
        if (out_tdata[s] !== p.words[index])
          fail($sformatf("egress %0d: %s word %0d data 0x%08h, expected 0x%08h",
                         s, p.describe(), index, out_tdata[s][31:0], p.words[index][31:0]));
        if (out_tkeep[s] !== keep)
          fail($sformatf("egress %0d: %s word %0d tkeep 0x%08h, expected 0x%08h",
                         s, p.describe(), index, out_tkeep[s], keep));
        if (out_tuser[s] !== user)
          fail($sformatf("egress %0d: %s word %0d tuser 0x%03h, expected 0x%03h",
                         s, p.describe(), index, out_tuser[s], user));
        if (out_tlast[s] !== (index == words - 1))
          fail($sformatf("egress %0d: %s word %0d tlast %b", s, p.describe(), index,
                         out_tlast[s]));
      end
    end

    if (out_tlast[s] === 1'b1) begin
      egress_open[s] = 1'b0;
      last_done[s]   = cycle;
      if (p != null)
        model.egress_done(s, cycle);
      egress_packet[s] = null;
    end
  endfunction

  // Release no earlier than the presentation time, and soon after it
  function void check_release(int s, sab_packet p);
    int offer;
    int reference;
    offer = p.offer_cycle;
    if (offer - 2 > last_jump_cycle && offer >= 2
        && !is_due(time_history[(offer - 2) % 4096], p.presentation))
      fail($sformatf("egress %0d: %s offered at time base 0x%012h, before its time",
                     s, p.describe(), time_history[(offer - 2) % 4096]));

    if (p.due_cycle < 0)
      return;
    reference = p.due_cycle;
    if (p.last_cycle + 2 > reference)
      reference = p.last_cycle + 2;
    if (p.first_cycle + 24 > reference)
      reference = p.first_cycle + 24;
    if (p.head_cycle > reference)
      reference = p.head_cycle;
    if (last_done[s] > reference)
      reference = last_done[s];
    if (late_check && ready_low_cycle[s] < reference && core_release_cycle < reference
        && offer - reference > late_bound)
      fail($sformatf("egress %0d: %s offered %0d cycles after it was due",
                     s, p.describe(), offer - reference));

    // Latency of a lone head with an idle egress
    if (p.due_cycle > p.last_cycle + 30 && p.due_cycle > last_done[s] + 2
        && p.head_cycle < p.due_cycle - 12 && ready_low_cycle[s] < p.due_cycle
        && p.due_cycle > core_release_cycle + 30) begin
      latency_samples++;
      if (offer - p.due_cycle > latency_max)
        latency_max = offer - p.due_cycle;
      if (test_name == "latency")
        $display("latency slice %0d flow %0d serial %0d: %0d cycles", s, p.flow, p.serial,
                 offer - p.due_cycle);
      if (design_latency && offer - p.due_cycle > 8)
        fail($sformatf("egress %0d: %s left %0d cycles after it was due, 8 by design", s,
                       p.describe(), offer - p.due_cycle));
    end
  endfunction

  function void track_heads();
    sab_packet p;
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < FLOWS; f++)
        if (model.head(s, f) != null) begin
          p = model.head(s, f);
          if (p.head_cycle < 0)
            p.head_cycle = p.last_cycle;
          if (p.due_cycle < 0 && cycle >= p.last_cycle && is_due(time_base, p.presentation))
            p.due_cycle = cycle;
        end
  endfunction

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic jump_time(logic [47:0] value);
    @(posedge core_clk);
    jump_value   = value;
    jump_request = 1'b1;
    @(posedge core_clk);
  endtask

  function automatic longint unsigned now_extended();
    return model.extended_time(time_value);
  endfunction

  // RTP timestamp of the media time now, shifted by skew ticks
  function automatic bit [31:0] timestamp_now(int flow, longint skew);
    longint unsigned t;
    longint unsigned ticks;
    t = now_extended();
    if (flow_rate[flow])
      ticks = (t / 1125) * 2 + ((t % 1125) * 2) / 1125;
    else
      ticks = t / 300;
    return 32'(ticks + sab_model::uint64_t'(skew));
  endfunction

  function automatic sab_stimulus packet(int flow, int length, longint skew = 0,
                                         bit marker = 1'b0);
    sab_stimulus s;
    bit [31:0]   stamp;
    stamp = timestamp_now(flow, skew);
    s     = new(serial_next, flow, stamp, marker, length);
    serial_next = (serial_next % 65535) + 1;
    return s;
  endfunction

  task automatic send(sab_stimulus s);
    send_queue.push_back(s);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0 || current != null)
      @(posedge core_clk);
    wait_cycles(2);
  endtask

  // Wait until every packet has left, with a time limit
  task automatic wait_drain(int limit);
    int stop;
    stop = cycle + limit;
    wait_sent();
    while ((model.pending_packets() > 0 || model.open_packet != null) && cycle < stop)
      @(posedge core_clk);
    wait_cycles(40);
    model.settle();
    if (model.pending_packets() > 0) begin
      for (int s = 0; s < SLICES; s++)
        for (int f = 0; f < FLOWS; f++)
          if (model.held_packets(s, f) > 0)
            fail($sformatf("slice %0d local flow %0d still owes %s (and %0d more)", s, f,
                           model.head(s, f).describe(), model.held_packets(s, f) - 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  int ring_timeout;
  initial ring_timeout = 64;

  function automatic bit table_address(bit [15:0] address);
    return address >= ADDR_MAP && address < ADDR_STATE + 16'h100;
  endfunction

  task automatic register_access(bit write, bit [15:0] address, bit [31:0] data,
                                 output bit [31:0] read_data, output bit ok);
    string error;
    if (table_address(address))
      table_accesses++;
    u_ring.access(write, address, data, ring_timeout, read_data, error);
    if (table_address(address))
      table_accesses--;
    ok = error == "";
    if (!ok)
      fail(error);
  endtask

  task automatic register_write(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        ok;
    register_access(1'b1, address, data, unused, ok);
    if (ok)
      model.register_write(address, data);
  endtask

  typedef enum int {CHECK_EXACT, CHECK_RANGE, CHECK_FILTER} check_kind_t;

  // Read and compare with the model before and after the access
  task automatic register_check(bit [15:0] address, check_kind_t kind = CHECK_EXACT,
                                int slack = 0);
    bit [31:0] value;
    bit [31:0] earlier;
    bit [31:0] later;
    bit        known_before;
    bit        known_after;
    bit        ok;
    int        start;
    start  = cycle;
    earlier = model.register_read(address, known_before);
    register_access(1'b0, address, 32'd0, value, ok);
    later  = model.register_read(address, known_after);
    if (!ok || !known_before || !known_after)
      return;
    case (kind)
      CHECK_EXACT:
        if (value != earlier && value != later)
          fail($sformatf("register 0x%04h reads 0x%08h, expected 0x%08h", address, value,
                         later));
      CHECK_RANGE:
        if (value < earlier || value > later + 32'(slack))
          fail($sformatf("register 0x%04h reads %0d, expected %0d to %0d", address, value,
                         earlier, later + slack));
      CHECK_FILTER:
        if (!model.filter_seen(int'(address[7:1]), value, start - 40))
          fail($sformatf("filter of flow %0d reads 0x%08h, expected 0x%08h",
                         address[7:1], value, later));
      default: ;
    endcase
  endtask

  task automatic map_flow(int flow, bit rate, int slice, int local_flow, int shift,
                          int delay, int window, bit valid = 1'b1);
    bit [63:0] word;
    word = make_map(valid, rate, slice, local_flow, shift, delay, window);
    register_write(ADDR_MAP + 16'(2 * flow), word[31:0]);
    register_write(ADDR_MAP + 16'(2 * flow + 1), word[63:32]);
    flow_rate[flow] = rate;
  endtask

  // Standard flows: two per slice, both rates
  int standard_flow [12] = '{3, 17, 42, 64, 77, 90, 101, 127, 30, 48, 111, 8};
  int standard_local[12] = '{0, 5, 10, 11, 7, 2, 3, 9, 4, 8, 1, 2};
  bit standard_rate [12] = '{0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 0, 1};

  task automatic map_standard(int count);
    flow_list.delete();
    for (int i = 0; i < count; i++) begin
      map_flow(standard_flow[i], standard_rate[i], i % SLICES, standard_local[i], 3,
               standard_rate[i] ? 600 : 350, 2000);
      flow_list.push_back(standard_flow[i]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  // Assert off the clock edge, so the pin path to in_tready is seen alone
  task automatic core_reset(int length);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  // Assert within the current cycle, while the word on the ingress waits
  task automatic core_reset_now(int length);
    #(core_period * 0.2);
    core_rst_n = 1'b0;
    repeat (length) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length, real offset = 3.1);
    @(posedge ring_clk);
    #(offset);
    ring_rst_n          = 1'b0;
    ring_monitor_enable = 1'b0;
    model.ring_reset();
    u_ring.flush();
    repeat (length) @(posedge ring_clk);
    #(offset);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_monitor_enable = 1'b1;
  endtask

  task automatic start_up();
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    in_tvalid     = 1'b0;
    in_tdata      = '0;
    in_tkeep      = '0;
    in_tlast      = 1'b0;
    in_tuser      = '0;
    time_base     = time_value;
    for (int s = 0; s < SLICES; s++)
      out_tready[s] = 1'b1;
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(core_period * 0.3);
        core_rst_n         = 1'b1;
        core_release_cycle = cycle;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #(3.1);
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
        ring_monitor_enable = 1'b1;
        wait_ring(3);
      end
    join
    grace_end          = 0;
    core_resetting     = 1'b0;
    model.core_reset();
    monitors_on        = 1'b1;
    wait_cycles(4);
  endtask

  // Final register checks of every flow that carried traffic
  task automatic check_counters();
    for (int s = 0; s < SLICES; s++) begin
      register_check(slice_address(s, PAIR_ERRORS_REG));
      for (int f = 0; f < FLOWS; f++)
        if (used[s][f]) begin
          register_check(flow_register(s, DROPS_REG, f));
          register_check(flow_register(s, RELEASED_REG, f));
        end
    end
    register_check(ADDR_DISCARD_WORDS);
    register_check(ADDR_RING_ERRORS);
  endtask

  task automatic check_filters();
    foreach (flow_list[i])
      register_check(ADDR_STATE + 16'(2 * flow_list[i]));
  endtask

  // --------------------------------------------------------------------------
  // Traffic generator
  // --------------------------------------------------------------------------

  // Random packets over flows until the cycle count is reached. Lengths in
  // words, gap in idle cycles between packets.
  task automatic traffic(int cycles, int flows[$], int min_words, int max_words,
                         int max_gap, int partial_percent = 30);
    int          stop;
    int          words;
    int          length;
    sab_stimulus s;
    stop = cycle + cycles;
    while (cycle < stop) begin
      while (send_queue.size() < 3) begin
        words  = $urandom_range(max_words, min_words);
        length = 32 * words;
        if ($urandom_range(99) < partial_percent)
          length = length - $urandom_range(31, 1);
        s = packet(flows[$urandom_range(flows.size() - 1)], length);
        s.gap_before = $urandom_range(max_gap);
        send(s);
      end
      @(posedge core_clk);
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained one word per cycle over all four slices
  task automatic run_workload();
    int start_cycle;
    int start_words;
    int window;
    real rate;
    start_up();
    map_standard(12);

    fork
      traffic(7000, flow_list, 2, 7, 0, 40);
      begin
        wait_cycles(1000);
        start_cycle = cycle;
        start_words = words_moved;
        wait_cycles(5000);
        window = cycle - start_cycle;
        rate   = real'(words_moved - start_words) / real'(window);
      end
    join
    wait_drain(3000);
    $display("FIGURE ingress_words_per_cycle %0.3f", rate);
    check_counters();
    check_filters();
  endtask

  // Timestamp skew of three hours, far beyond any offset limit
  function automatic longint far_ahead(int flow);
    return flow_rate[flow] ? 64'sd3 * 3600 * 48000 : 64'sd3 * 3600 * 90000;
  endfunction

  // Release latency of lone heads in every slice
  task automatic run_latency();
    sab_stimulus s;
    bit          streaming;
    start_up();
    map_standard(8);

    // Staggered heads, time base running
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 8; i++) begin
        s = packet(flow_list[i], 32 * (2 + i % 3) - 5 * round);
        send(s);
        wait_cycles(70);
      end
    wait_drain(2000);

    // Heads made due by a step of the time base
    time_step = 0;
    for (int i = 0; i < 8; i += 2)
      send(packet(flow_list[i], 96));
    wait_sent();
    wait_cycles(60);
    jump_time(time_value + 48'd5000);
    time_step = 1;
    wait_drain(2000);

    // A head that becomes due while another flow of its slice drains
    for (int i = 0; i < 4; i++)
      send(packet(flow_list[i], 64 * 32 - 1));
    wait_cycles(30);
    for (int i = 4; i < 8; i++)
      send(packet(flow_list[i], 64));
    wait_drain(2000);

    // Lone heads while a second flow of the slice streams discarded packets
    // into the buffer. The first read after an idle spell meets only empty
    // write holds, so these heads keep the design latency. The fast time
    // base gives every head a timestamp tick of its own.
    register_write(ADDR_MAX_OFFSET, 32'd800_000);
    design_latency = 1'b1;
    time_step      = 16;
    for (int slice = 0; slice < SLICES; slice++) begin
      streaming = 1'b1;
      fork
        while (streaming) begin
          if (send_queue.size() < 2) begin
            s = packet(flow_list[slice + 4], 8 * 32, far_ahead(flow_list[slice + 4]));
            s.gap_before = $urandom_range(3);
            send(s);
          end
          @(posedge core_clk);
        end
        begin
          for (int n = 0; n < 128; n++) begin
            send(packet(flow_list[slice], 32 * (n % 8 == 7 ? 5 : 4),
                        flow_rate[flow_list[slice]] ? 2 : 4));
            wait_cycles(50 + $urandom_range(3));
          end
          streaming = 1'b0;
        end
      join
      wait_drain(2000);
    end
    design_latency = 1'b0;
    time_step      = 1;

    if (latency_samples == 0)
      fail("no latency sample taken");
    $display("FIGURE release_latency_cycles %0d", latency_max);
    if (latency_max > 9)
      fail($sformatf("release latency %0d cycles is over 9", latency_max));
    check_counters();
  endtask

  // Egress ready patterns, a long stall and a receiver that waits for valid
  task automatic run_ready();
    int light[$];
    int stalled[$];
    start_up();
    map_standard(8);
    late_check = 1'b0;

    for (int s = 0; s < SLICES; s++)
      ready_mode[s] = READY_RANDOM;
    traffic(3000, flow_list, 1, 6, 2);
    wait_drain(3000);

    // Long stall of slice 2 while the others carry on
    ready_mode[2] = READY_STALL;
    foreach (flow_list[i])
      if (i % SLICES != 2)
        light.push_back(flow_list[i]);
      else
        stalled.push_back(flow_list[i]);
    fork
      traffic(10000, light, 2, 6, 12);
      begin
        for (int n = 0; n < 6; n++) begin
          send(packet(stalled[n % 2], 32 * (2 + n % 3)));
          wait_cycles(300);
        end
      end
    join
    ready_mode[2] = READY_RANDOM;
    wait_drain(3000);

    // Receivers that raise ready only after valid
    for (int s = 0; s < SLICES; s++)
      ready_mode[s] = READY_AFTER_VALID;
    traffic(2000, flow_list, 2, 5, 6);
    wait_drain(4000);
    for (int s = 0; s < SLICES; s++)
      ready_mode[s] = READY_ON;
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Bank collision
  // --------------------------------------------------------------------------

  // Ten flows of slice 0 hold a two-word packet each, stored across the end
  // of a five-word region that starts on bank 0, so both words are on bank 0.
  // They become due at once, and bank 0 is read in every cycle of the burst.
  // A packet of an eleventh flow, laid out the same way and due on arrival,
  // is written four cycles into the burst. Its first word meets a read and
  // waits in the hold. Its second meets a read and the full hold, so that
  // read waits one cycle and the second word takes the hold (interface
  // 10.1). The flow is the highest of the slice, so the round robin reads
  // its packet right after the burst, and the held word is read back. With
  // ready high, the wait is seen at the egress as one cycle without a word.
  localparam int BURST_FLOWS = 10;
  localparam int HOLD_LOCAL  = 11;
  localparam int BURST_FLOW  = 96;

  // Local flow 3 of slice 0 carries flow_a of the release run
  function automatic int burst_local(int index);
    return (index < 3) ? index : index + 1;
  endfunction

  task automatic bank_collision();
    int          local_flow;
    sab_stimulus held;

    // Regions of five words at bases 8 apart, write pointers on the fifth
    for (int i = 0; i <= BURST_FLOWS; i++) begin
      local_flow = (i == BURST_FLOWS) ? HOLD_LOCAL : burst_local(i);
      register_write(flow_register(0, REGION_REG, local_flow),
                     {5'd0, 11'd5, 6'd0, 10'(8 * i)});
      map_flow(BURST_FLOW + local_flow, 1'b0, 0, local_flow, 2, 400, 2000);
      send(packet(BURST_FLOW + local_flow, 4 * 32, -3));
    end
    wait_drain(1000);

    // Packets that wait for a step of the time base
    time_step = 0;
    for (int i = 0; i < BURST_FLOWS; i++)
      send(packet(BURST_FLOW + burst_local(i), 64 - i));
    wait_sent();
    wait_cycles(40);

    // The step reaches the bank reads as late as a first word reaches the
    // bank writes. Sent zero to eight cycles after the step, the packet
    // collides as described, and four is the middle.
    burst_cycles.delete();
    burst_serials.delete();
    burst_watch = 1'b1;
    fork
      jump_time(time_value + 48'd2000);
      begin
        wait_cycles(4);
        held = packet(BURST_FLOW + HOLD_LOCAL, 64, -3);
        send(held);
      end
    join
    time_step = 1;
    wait_drain(1000);
    burst_watch = 1'b0;
    check_burst(held.serial);
  endtask

  // The burst leaves back to back but for one cycle: the read that waited.
  // Only the held packet is written during the burst, so a wait means that
  // its second word met its first in the hold. The wait comes before the
  // held packet, whose words follow the last burst word directly, so bank 0
  // was read in every cycle from the write of the held word to its read, and
  // the hold could not drain in between.
  function void check_burst(int held_serial);
    int words;
    int waits;
    int wait_index;
    words      = burst_cycles.size();
    waits      = 0;
    wait_index = -1;
    if (words != 2 * (BURST_FLOWS + 1)) begin
      fail($sformatf("bank collision: %0d words left slice 0, expected %0d", words,
                     2 * (BURST_FLOWS + 1)));
      return;
    end
    for (int i = 1; i < words; i++)
      if (burst_cycles[i] != burst_cycles[i - 1] + 1) begin
        waits      += burst_cycles[i] - burst_cycles[i - 1] - 1;
        wait_index  = i;
      end
    $display("bank collision: %0d words in %0d cycles, wait before word %0d", words,
             burst_cycles[words - 1] - burst_cycles[0] + 1, wait_index);
    if (burst_serials[words - 2] != held_serial || burst_serials[words - 1] != held_serial)
      fail("bank collision: the held packet did not leave last");
    else if (waits != 1)
      fail($sformatf("bank collision: %0d cycles without a word, expected the one wait",
                     waits));
    else if (wait_index > words - 3)
      fail("bank collision: the wait came at the held packet, so the hold had drained");
  endfunction

  // Scheduler: due heads of one flow, pushes against refills, full rings and
  // a bank collision in the write hold
  task automatic run_release();
    sab_stimulus s;
    int flow_a;
    int flow_b;
    int flow_c;
    int flow_d;
    start_up();
    flow_a = 9;
    flow_b = 23;
    flow_c = 55;
    flow_d = 88;
    map_flow(flow_a, 1'b0, 0, 3, 2, 400, 2000);
    map_flow(flow_b, 1'b0, 1, 11, 2, 400, 2000);
    map_flow(flow_c, 1'b0, 2, 8, 2, 3000, 4000);
    map_flow(flow_d, 1'b1, 3, 1, 2, 3000, 4000);
    flow_list = '{flow_a, flow_b, flow_c, flow_d};

    // Three due packets of one flow, every other flow empty
    time_step = 0;
    for (int n = 0; n < 3; n++)
      send(packet(flow_a, 64 + 32 * n));
    wait_sent();
    wait_cycles(40);
    jump_time(time_value + 48'd4000);
    time_step = 1;
    wait_drain(1000);

    // Packets due on arrival, so pushes meet head refills
    for (int gap = 0; gap < 8; gap++)
      for (int n = 0; n < 5; n++) begin
        s = packet(flow_b, 64 + 32 * (n % 2), -8);
        s.gap_before = gap;
        send(s);
      end
    wait_drain(2000);

    // Full descriptor ring and full region, nothing due
    for (int n = 0; n < RING_DEPTH + 3; n++) begin
      s = packet(flow_c, 64);
      s.gap_before = 1;
      send(s);
    end
    for (int n = 0; n < REGION_WORDS / 5 + 2; n++)
      send(packet(flow_d, 160));
    wait_sent();
    wait_cycles(40);
    register_check(flow_register(2, DROPS_REG, 8));
    register_check(flow_register(3, DROPS_REG, 1));
    jump_time(time_value + 48'd8000);
    wait_drain(3000);
    bank_collision();
    check_counters();
  endtask

  // Short packets in every order, one-word packets
  task automatic run_small();
    int          flows[4];
    int          pattern[5][3];
    sab_stimulus s;
    start_up();
    flows = '{12, 34, 56, 78};
    map_flow(flows[0], 1'b1, 0, 6, 1, 200, 300);
    map_flow(flows[1], 1'b0, 0, 11, 2, 200, 200);
    map_flow(flows[2], 1'b1, 1, 4, 0, 200, 300);
    map_flow(flows[3], 1'b0, 2, 8, 3, 200, 200);
    flow_list = '{flows[0], flows[1], flows[2], flows[3]};
    pattern   = '{'{0, 0, 0}, '{0, 0, 1}, '{0, 1, 0}, '{0, 1, 1}, '{0, 1, 2}};

    // Every length order of three packets over same and other flows
    for (int a = 0; a < 4; a++)
      for (int p = 0; p < 5; p++)
        for (int lengths = 0; lengths < 8; lengths++)
          for (int k = 0; k < 3; k++) begin
            s = packet(flows[(a + pattern[p][k]) % 4],
                       lengths[k] ? 96 - $urandom_range(20) : 64 - $urandom_range(20),
                       longint'($urandom_range(2)) - 1, 1'b1);
            s.stray_start = (k == 1);
            if (k == 0)
              s.gap_before = 24;
            send(s);
          end
    wait_drain(3000);

    // One-word packets between longer ones
    for (int n = 0; n < 40; n++) begin
      s = packet(flows[n % 4], (n % 3 == 0) ? 20 : 32 * (1 + n % 3), 0, 1'b1);
      send(s);
    end

    // A last word with a hole in its byte enables
    s = packet(flows[1], 70, 0, 1'b1);
    s.use_keep_override = 1'b1;
    s.keep_override     = 32'h0000_F0FF;
    send(s);
    wait_drain(3000);
    check_counters();
    check_filters();
  endtask

  // Largest packets, full regions while two flows interleave, new regions
  task automatic run_large();
    sab_stimulus s;
    start_up();
    time_step = 10;
    map_flow(20, 1'b0, 1, 0, 2, 400, 4000);
    map_flow(21, 1'b1, 0, 2, 0, 8000, 700);
    map_flow(22, 1'b1, 0, 3, 0, 8000, 700);
    map_flow(23, 1'b0, 2, 5, 2, 4000, 8000);
    map_flow(24, 1'b0, 2, 6, 2, 4000, 8000);
    flow_list = '{20, 21, 22, 23, 24};

    // Largest packets to an empty flow, then one byte too many
    send(packet(20, 1460));
    wait_drain(1000);
    send(packet(20, 2047));
    wait_drain(1000);
    send(packet(20, 2048));
    send(packet(20, 1400));
    wait_drain(1000);

    // Two flows of one slice interleaved while one region fills
    for (int n = 0; n < REGION_WORDS / 10 + 2; n++) begin
      s = packet(21, 320, (n % 3 == 0) ? 3 : ((n % 3 == 1) ? -3 : 0), 1'b0);
      send(s);
      if (n < REGION_WORDS / 10 - 1) begin
        s = packet(22, 300, (n % 3 == 1) ? 3 : ((n % 3 == 2) ? -3 : 0), 1'b0);
        send(s);
      end
    end
    wait_sent();
    wait_cycles(40);
    register_check(flow_register(0, DROPS_REG, 2));
    register_check(flow_register(0, DROPS_REG, 3));
    wait_drain(3000);

    // Regions moved while their flows are empty
    register_write(flow_register(2, REGION_REG, 6),
                   {5'd0, 11'd40, 6'd0, 10'(7 * REGION_WORDS - 40)});
    register_write(flow_register(2, REGION_REG, 5),
                   {5'd0, 11'(2 * REGION_WORDS - 40), 6'd0, 10'(5 * REGION_WORDS)});
    register_check(flow_register(2, REGION_REG, 5));
    register_check(flow_register(2, REGION_REG, 6));
    send(packet(23, 2047));
    send(packet(23, 2047));
    send(packet(23, 64));
    send(packet(24, 1460));
    send(packet(24, 1280));
    send(packet(24, 64));
    wait_sent();
    wait_cycles(40);
    register_check(flow_register(2, DROPS_REG, 5));
    register_check(flow_register(2, DROPS_REG, 6));
    wait_drain(3000);
    check_counters();
  endtask

  // Present-day time, random flow table, every wrap
  localparam longint unsigned PRESENT_TIME = 64'd1_780_000_000 * 64'd27_000_000;

  task automatic set_extended_time(longint unsigned value);
    jump_time(48'(value & TIME_MASK));
    if (16'(value >> 48) != model.tb_epoch)
      register_write(ADDR_TB_EPOCH, 32'(value >> 48));
  endtask

  task automatic unwrap_burst(int count, int spacing);
    for (int n = 0; n < count; n++) begin
      send(packet(flow_list[n % flow_list.size()], 64 + 32 * (n % 3), 0, n % 5 == 0));
      wait_cycles(spacing);
    end
  endtask

  task automatic run_unwrap();
    longint unsigned target;
    start_up();
    flow_list = '{5, 33, 66, 120};

    // Flow table filled with random words before the flows are mapped
    foreach (flow_list[i]) begin
      register_write(ADDR_STATE + 16'(2 * flow_list[i]), $urandom());
      register_write(ADDR_STATE + 16'(2 * flow_list[i] + 1), $urandom());
    end
    register_write(ADDR_MAP + 16'(2 * 5), $urandom());
    register_write(ADDR_MAP + 16'(2 * 5 + 1), $urandom());
    map_flow(5, 1'b0, 0, 1, 2, 500, 3000);
    map_flow(33, 1'b1, 1, 9, 2, 700, 3000);
    map_flow(66, 1'b0, 2, 10, 2, 500, 3000);
    map_flow(120, 1'b1, 3, 0, 2, 700, 3000);

    // Present-day time from the epoch, first packets of each flow
    set_extended_time(PRESENT_TIME);
    foreach (flow_list[i])
      send(packet(flow_list[i], 64, 0, 1'b1));
    foreach (flow_list[i])
      send(packet(flow_list[i], 96, 0, 1'b1));
    wait_drain(2000);
    check_filters();

    // 48-bit wrap of the time base, epoch counted up
    set_extended_time(((PRESENT_TIME >> 48) << 48) + (64'd1 << 48) - 64'd200);
    unwrap_burst(40, 9);
    wait_drain(2000);
    register_check(ADDR_TB_EPOCH);
    check_filters();

    // Wrap of the 40-bit compare in the slices
    set_extended_time((now_extended() & ~TIME_MASK) + (64'd5 << 40) - 64'd300);
    unwrap_burst(40, 9);
    wait_drain(2000);

    // 90 kHz timestamps through 2^32
    target = ((now_extended() / WRAP_90K) + 1) * WRAP_90K;
    set_extended_time(target - 64'd900);
    unwrap_burst(32, 40);
    wait_drain(2000);

    // 48 kHz timestamps through 2^32
    target = ((now_extended() / (WRAP_48K / 2)) + 1) * (WRAP_48K / 2);
    set_extended_time(target - 64'd1500);
    unwrap_burst(32, 40);
    wait_drain(2000);
    check_filters();
    check_counters();
  endtask

  // Frame tags: video spread over its frame, drifting flows, far future
  task automatic run_tags();
    int          video;
    int          fast;
    int          slow;
    int          audio;
    int          frame_ticks;
    longint      base_video;
    longint      base_audio;
    bit [31:0]   frame_stamp [3];
    bit [31:0]   stamp;
    bit          marker;
    sab_stimulus s;
    start_up();
    time_step   = 1000;
    video       = 40;
    fast        = 41;
    slow        = 42;
    audio       = 43;
    frame_ticks = 1500;
    map_flow(video, 1'b0, 0, 4, 4, 600_000, 30_000);
    map_flow(fast, 1'b0, 1, 7, 1, 600_000, 30_000);
    map_flow(slow, 1'b0, 2, 8, 1, 600_000, 30_000);
    map_flow(audio, 1'b1, 3, 11, 2, 100_000, 10_000);
    register_write(ADDR_MAX_OFFSET, 32'd800_000);
    flow_list = '{video, fast, slow, audio};

    // Six frames, six packets each over the frame, one audio packet a millisecond
    base_video = 0;
    base_audio = 0;
    for (int frame = 0; frame < 7; frame++) begin
      frame_stamp[0] = timestamp_now(video, 0);
      frame_stamp[1] = timestamp_now(fast, 100 * frame);
      frame_stamp[2] = timestamp_now(slow, -100 * frame);
      for (int slot = 0; slot < 18; slot++) begin
        if (slot % 3 == 0) begin
          for (int v = 0; v < 3; v++) begin
            stamp  = frame_stamp[v];
            marker = slot == 15;
            s = new(serial_next, video + v, stamp, marker, 64);
            serial_next++;
            send(s);
          end
          // A packet three hours ahead right after the marker
          if (frame == 3 && slot == 15) begin
            stamp = frame_stamp[0] + 32'd972_000_000;
            s = new(serial_next, video, stamp, 1'b0, 64);
            serial_next++;
            send(s);
          end
        end
        s = packet(audio, 64, base_audio, 1'b0);
        send(s);
        base_audio += 3;
        if (frame == 4 && slot == 7)
          send(packet(audio, 64, 64'd3 * 3600 * 48000, 1'b0));
        wait_cycles(25);
      end
    end
    wait_drain(3000);
    check_filters();
    check_counters();
  endtask

  // Every register during traffic, ring pass-through and busy frames
  task automatic run_registers();
    int        first;
    int        start;
    bit [31:0] value;
    bit        ok;
    logic [55:0] bytes;
    int        single[$];
    start_up();
    map_standard(12);
    late_check = 1'b0;

    fork
      traffic(9000, flow_list, 2, 6, 4);
      begin
        wait_cycles(200);

        // Top registers
        register_check(ADDR_ID);
        register_write(ADDR_ID, 32'h1234_5678);
        register_check(ADDR_ID);
        register_check(16'h0001);
        register_check(16'h0005);
        register_check(16'h0007);
        register_check(ADDR_TB_EPOCH);
        register_write(ADDR_TB_EPOCH, {16'hABCD, model.tb_epoch});
        register_check(ADDR_TB_EPOCH);
        register_check(ADDR_MAX_OFFSET);
        register_write(ADDR_MAX_OFFSET, 32'h7FFF_FF00);
        register_check(ADDR_MAX_OFFSET);
        register_check(ADDR_DISCARD_WORDS);

        // Flow table during traffic
        register_check(ADDR_MAP + 16'(2 * standard_flow[0]));
        register_check(ADDR_MAP + 16'(2 * standard_flow[1] + 1));
        register_check(ADDR_STATE + 16'(2 * standard_flow[1]), CHECK_FILTER);
        register_check(ADDR_STATE + 16'(2 * standard_flow[2]), CHECK_FILTER);
        register_write(ADDR_STATE + 16'(2 * 50), 32'h8765_4321);
        register_write(ADDR_STATE + 16'(2 * 50 + 1), 32'hFFFF_0042);
        register_check(ADDR_STATE + 16'(2 * 50));
        register_check(ADDR_STATE + 16'(2 * 50 + 1));
        map_flow(51, 1'b1, 3, 3, 7, 'hFF_FFFF, 'hFFFF, 1'b0);
        register_check(ADDR_MAP + 16'(2 * 51));
        register_check(ADDR_MAP + 16'(2 * 51 + 1));

        // Slice registers: a busy flow and an idle one of every slice
        for (int s = 0; s < SLICES; s++) begin
          register_check(slice_address(s, SLICE_ID_REG));
          register_check(slice_address(s, PAIR_ERRORS_REG));
          register_check(slice_address(s, 'h002));
          register_check(flow_register(s, REGION_REG, standard_local[s]));
          register_check(flow_register(s, DROPS_REG, standard_local[s]));
          register_check(flow_register(s, FLOW_ID_REG, standard_local[s]));
          register_check(flow_register(s, RELEASED_REG, standard_local[s]), CHECK_RANGE, 4);
          register_write(flow_register(s, FLOW_ID_REG, 6), 32'hFFFF_FF80 + 32'(100 + s));
          register_check(flow_register(s, FLOW_ID_REG, 6));
          register_write(flow_register(s, REGION_REG, 6),
                         {5'h1F, 11'(REGION_WORDS), 6'h3F, 10'(6 * REGION_WORDS)});
          register_check(flow_register(s, REGION_REG, 6));
          register_write(flow_register(s, DROPS_REG, 6), 32'd0);
          register_write(flow_register(s, RELEASED_REG, 6), 32'd0);
          register_check(flow_register(s, RELEASED_REG, 6));
        end
        register_check(slice_address(0, REGION_REG + 4 * FLOWS));

        // Frames for other nodes, and done frames, pass two cycles later
        for (int hop = 1; hop < 4; hop++) begin
          bytes = {1'b0, hop[0], 6'(hop), 16'h00A0 + 16'(hop), 32'hC0DE_0000 + 32'(hop)};
          pass_through(bytes, {bytes[55:54], 6'(hop - 1), bytes[47:0]});
        end
        bytes = {2'b10, 6'd0, 16'h0003, 32'h0BAD_F00D};
        pass_through(bytes, bytes);

        // A frame while the node is busy, and a short frame
        fork
          register_check(ADDR_ID);
          begin
            repeat (9) @(posedge ring_clk);
            u_ring.send_frame({8'h00, 16'h0003, 32'h0000_0000}, 7, first);
          end
        join
        model.ring_errors++;
        wait_ring(4);
        u_ring.send_frame({8'h40, 16'h0003, 32'h0000_0000}, 3, first);
        model.ring_errors++;
        wait_ring(4);
        register_check(ADDR_RING_ERRORS);
        register_write(ADDR_RING_ERRORS, 32'd0);
        register_check(ADDR_RING_ERRORS);
        register_check(ADDR_MAX_OFFSET);
      end
    join
    wait_drain(3000);

    // A new flow id on an idle flow reaches the egress
    register_write(flow_register(1, FLOW_ID_REG, standard_local[1]), 32'(standard_flow[1]));
    single.push_back(standard_flow[1]);
    traffic(600, single, 2, 4, 3);
    wait_drain(2000);
    check_counters();
    check_filters();
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic pass_through(logic [55:0] bytes, logic [55:0] expected);
    int first;
    int start;
    u_ring.send_frame(bytes, 7, first);
    wait_ring(6);
    if (u_ring.frame_bytes.size() == 0) begin
      fail($sformatf("frame 0x%014h did not pass the node", bytes));
      return;
    end
    start = u_ring.frame_start.pop_front();
    if (u_ring.frame_bytes[0] != expected || u_ring.frame_length[0] != 7)
      fail($sformatf("frame 0x%014h passed as 0x%014h, expected 0x%014h", bytes,
                     u_ring.frame_bytes[0], expected));
    if (start != first + 2)
      fail($sformatf("frame passed %0d ring cycles late, expected 2", start - first));
    void'(u_ring.frame_bytes.pop_front());
    void'(u_ring.frame_length.pop_front());
  endtask

  // Core reset alone in traffic and at every word of a long packet
  task automatic run_core_reset();
    int          stride;
    sab_stimulus s;
    bit [31:0]   value;
    bit          ok;
    start_up();
    stride = 1;
    if ($value$plusargs("stride=%d", stride)) begin
    end
    map_standard(4);

    // Mid-traffic, ready high
    fork
      traffic(1500, flow_list, 2, 6, 1);
      begin
        wait_cycles(900);
        core_reset(16);
      end
    join
    wait_drain(2000);
    register_check(ADDR_DISCARD_WORDS);
    for (int s = 0; s < SLICES; s++)
      register_check(slice_address(s, SLICE_ID_REG));

    // Reset at each word of a 40-word packet
    register_write(ADDR_STATE + 16'(2 * 71), 32'd0);
    register_write(ADDR_STATE + 16'(2 * 71 + 1), 32'd0);
    for (int k = 0; k < 40; k += stride) begin
      map_flow(70, 1'b0, 1, 8, 2, 400, 2000);
      s = packet(70, 40 * 32 - 7);
      send(s);
      do begin
        @(posedge core_clk);
        #(core_period * 0.1);
      end while (current != s || word_index != k);
      core_reset_now(16);
      if (k % 2 == 1)
        abandon_request = 1'b1;
      send(packet(71, 64, 0, 1'b0));
      while (core_resetting || cycle < core_release_cycle + 4)
        @(posedge core_clk);
      if (first_fire_after_reset != core_release_cycle + 2
          && first_fire_after_reset != core_release_cycle + 3)
        fail($sformatf("first transfer %0d cycles after the reset release at word %0d",
                       first_fire_after_reset - core_release_cycle, k));
      wait_sent();
      wait_cycles(4);
      register_check(ADDR_DISCARD_WORDS);
      register_check(ADDR_STATE + 16'(2 * 71 + 1));
    end
    wait_drain(1000);

    // An access that reaches the node during a core reset waits for it
    ring_timeout = 400;
    fork
      register_write(ADDR_MAX_OFFSET, 32'h0012_3456);
      begin
        wait_cycles(60);
        core_reset(60);
      end
    join
    ring_timeout = 64;
    register_check(ADDR_MAX_OFFSET);
    for (int s = 0; s < SLICES; s++)
      register_check(slice_address(s, SLICE_ID_REG));
    register_check(ADDR_ID);

    // Test mode hands the reset pin straight to the core
    register_write(ADDR_MAX_OFFSET, 32'h0000_4321);
    register_write(ADDR_TB_EPOCH, 32'h0000_0077);
    wait_cycles(10);
    test_mode = 1'b1;
    core_reset(16);
    wait_cycles(8);
    test_mode = 1'b0;
    wait_cycles(40);
    register_check(ADDR_MAX_OFFSET);
    register_check(ADDR_TB_EPOCH);
  endtask

  // Ring reset alone, swept over a register write, and both resets together
  task automatic run_ring_reset();
    int          stride;
    int          first;
    real         offset;
    bit [31:0]   value;
    bit          ok;
    start_up();
    stride = 1;
    if ($value$plusargs("stride=%d", stride)) begin
    end
    map_standard(8);
    late_check = 1'b0;

    fork
      traffic(12000, flow_list, 2, 6, 6);
      begin
        // Alone, with the ring idle, then an access right after
        wait_cycles(300);
        ring_reset(8);
        wait_ring(1);
        register_check(ADDR_ID);
        register_check(ADDR_RING_ERRORS);

        // Swept over the crossing of a write
        for (int step = 0; step < 30; step += stride) begin
          offset = -15.0 + 3.3 * step;
          fork
            u_ring.send_frame({8'h40, ADDR_MAX_OFFSET, 32'h0100_0000 + 32'(step)}, 7, first);
            begin
              wait_ring(5);
              #(20.0 + offset);
              ring_rst_n          = 1'b0;
              ring_monitor_enable = 1'b0;
            end
          join
          repeat (8) @(posedge ring_clk);
          #(2.9);
          ring_rst_n = 1'b1;
          model.ring_reset();
          u_ring.flush();
          wait_ring(1);
          ring_monitor_enable = 1'b1;
          wait_ring(1);
          register_access(1'b0, ADDR_MAX_OFFSET, 32'd0, value, ok);
          if (ok && value != model.max_offset && value != 32'h0100_0000 + 32'(step))
            fail($sformatf("MAX_OFFSET reads 0x%08h after a ring reset at %0.1f ns", value,
                           offset));
          if (ok)
            model.max_offset = value;
        end
        register_check(ADDR_TB_EPOCH);
        register_check(ADDR_RING_ERRORS);
      end
    join
    wait_drain(2000);
    check_counters();

    // Both resets together at their shortest
    fork
      core_reset(16);
      ring_reset(8);
    join
    wait_cycles(40);
    map_standard(4);
    register_check(ADDR_MAX_OFFSET);
    traffic(1500, flow_list, 2, 6, 2);
    wait_drain(2000);
    check_counters();
  endtask

  // Every local flow of every slice, with global flow 32 s + f
  function automatic int sweep_flow(int slice, int local_flow);
    return 32 * slice + local_flow;
  endfunction

  task automatic map_every_flow(int delay);
    flow_list.delete();
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < FLOWS; f++) begin
        map_flow(sweep_flow(s, f), f % 2, s, f, 2, delay, 3000);
        flow_list.push_back(sweep_flow(s, f));
      end
  endtask

  task automatic check_every_drops();
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < FLOWS; f++)
        register_check(flow_register(s, DROPS_REG, f));
  endtask

  // Stored heads of a few flows made due at once while a stream of packets
  // pushes descriptors into the same slice
  task automatic refill_burst(int slice, int first_flow);
    int count;
    count = FLOWS < 6 ? FLOWS : 6;
    time_step = 0;
    for (int n = 0; n < 3; n++)
      for (int i = 0; i < count; i++)
        send(packet(sweep_flow(slice, (first_flow + i) % FLOWS), 64 - 3 * n));
    wait_sent();
    wait_cycles(20);
    fork
      for (int n = 0; n < 40; n++)
        send(packet(sweep_flow(slice, (first_flow + n % count) % FLOWS), 64));
      begin
        wait_cycles(40 + first_flow % 2);
        jump_time(time_value + 48'd2000);
        time_step = 1;
      end
    join
    wait_drain(3000);
  endtask

  task automatic run_flows();
    int          big;
    int          length;
    sab_stimulus stimulus;
    start_up();
    watchdog_cycles = 400000;
    late_check      = 1'b0;
    map_every_flow(400);

    // Flow 0 takes most of flow 1's words and needs an eight-bit size.
    // The other regions are in reverse order, and every flow gets an id.
    big = 2 * REGION_WORDS - 32;
    for (int s = 0; s < SLICES; s++) begin
      register_write(flow_register(s, REGION_REG, 0), {5'd0, 11'(big), 6'd0, 10'd0});
      register_write(flow_register(s, REGION_REG, 1),
                     {5'd0, 11'(2 * REGION_WORDS - big), 6'd0, 10'(big)});
      for (int f = 2; f < FLOWS; f++)
        register_write(flow_register(s, REGION_REG, f),
                       {5'd0, 11'(REGION_WORDS), 6'd0, 10'((FLOWS + 1 - f) * REGION_WORDS)});
      for (int f = 0; f < FLOWS; f++)
        register_write(flow_register(s, FLOW_ID_REG, f), 32'(sweep_flow(s, f) ^ 'h55));
    end

    // Writes to addresses without a flow register
    for (int s = 0; s < SLICES; s++) begin
      register_write(slice_address(s, SLICE_ID_REG), {5'd0, 11'd4, 6'd0, 10'd16});
      register_write(slice_address(s, 'h204), {5'd0, 11'd8, 6'd0, 10'd20});
      register_check(slice_address(s, SLICE_ID_REG));
      for (int f = 0; f < FLOWS; f++) begin
        register_check(flow_register(s, REGION_REG, f));
        register_check(flow_register(s, FLOW_ID_REG, f));
      end
    end

    // Discarded packets, a different count in every flow
    register_write(ADDR_MAX_OFFSET, 32'h8000_0000);
    for (int k = 0; k < FLOWS; k++)
      for (int f = k; f < FLOWS; f++)
        for (int s = 0; s < SLICES; s++)
          send(packet(sweep_flow(s, f), k < 2 ? 32 * 32 - 5 : 64 - k));
    wait_sent();
    wait_cycles(60);
    register_write(ADDR_MAX_OFFSET, 32'h7FFF_FFFF);
    check_every_drops();

    // Full rings and full regions, nothing due. Packets of one flow follow
    // each other closer than a result takes.
    time_step = 0;
    for (int f = 0; f < FLOWS; f++)
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < (f == 0 ? 4 : RING_DEPTH + 1); n++) begin
          length = (f == 0) ? 40 * 32 - 7 : 64 - (n % 8);
          stimulus = packet(sweep_flow(s, f), length);
          stimulus.gap_before = n % 4;
          send(stimulus);
        end
    wait_sent();
    wait_cycles(40);
    check_every_drops();
    jump_time(time_value + 48'd2000);
    time_step = 1;
    wait_drain(8000);

    // Full regions of eight-word packets, nothing due
    time_step = 0;
    for (int f = 0; f < FLOWS; f++)
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < REGION_WORDS / 8 + 2; n++) begin
          stimulus = packet(sweep_flow(s, f), 8 * 32 - (n % 8));
          stimulus.gap_before = n % 3;
          send(stimulus);
        end
    wait_sent();
    wait_cycles(40);
    check_every_drops();
    jump_time(time_value + 48'd2000);
    time_step = 1;
    wait_drain(8000);

    // Heads of several flows refilled in one cycle
    for (int s = 0; s < SLICES; s++)
      for (int first = 0; first < 2; first++)
        refill_burst(s, 2 + 6 * first);

    // Long packets across the end of the large region
    for (int n = 0; n < 5; n++)
      for (int s = 0; s < SLICES; s++)
        send(packet(sweep_flow(s, 0), (24 + 8 * n) * 32 - 9));
    wait_drain(4000);
    check_counters();

    // Writes to slice addresses 0x001 to 0x003, then every counter cleared
    for (int s = 0; s < SLICES; s++)
      for (int a = 1; a < 4; a++)
        register_write(slice_address(s, a), 32'hFFFF_FFFF);
    for (int s = 0; s < SLICES; s++) begin
      register_check(flow_register(s, DROPS_REG, 0));
      register_check(flow_register(s, FLOW_ID_REG, 0));
      register_check(flow_register(s, RELEASED_REG, 0));
      for (int f = 0; f < FLOWS; f++) begin
        register_write(flow_register(s, DROPS_REG, f), 32'd0);
        register_write(flow_register(s, RELEASED_REG, f), 32'd0);
      end
    end
    check_counters();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "ready":      run_ready();
      "release":    run_release();
      "small":      run_small();
      "large":      run_large();
      "unwrap":     run_unwrap();
      "tags":       run_tags();
      "registers":  run_registers();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "flows":      run_flows();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
