--- a/tb/sab_tb.sv
+++ b/tb/sab_tb.sv
@@ -182,6 +182,10 @@
   int           tready_low_expected;
   int           table_accesses;
   bit           flow_rate [128];
+  int           flow_delay[128];
+  int           flow_slice[128];
+  int           flow_local[128];
+  int           first_word_cycle[int];
 
   // Egress
   typedef enum int {READY_ON, READY_RANDOM, READY_STALL, READY_AFTER_VALID} ready_mode_t;
@@ -202,6 +206,7 @@
   int           latency_samples;
   bit           design_latency;
   int           words_out;
+  bit [1:0]     egress_tag [int];
   bit           trace_packets;
   bit           trace_words;
 
@@ -214,6 +219,14 @@
   int           flow_list[$];
   bit           used [SLICES][FLOWS];
 
+  // Edges that bound a MAX_OFFSET write, and the windows of the writes
+  realtime      ring_edge_time;
+  realtime      fall_time;
+  int           fall_cycle;
+  bit           offset_access_done;
+  int           window_open [$];
+  int           window_close[$];
+
   initial begin
     model               = new();
     errors              = 0;
@@ -396,6 +409,8 @@
     sab_packet closed;
     bit        opens_single;
 
+    fall_time  = $realtime;
+    fall_cycle = cycle;
     time_history[cycle % 4096] = time_base;
 
     // Core reset seen at the pin
@@ -436,8 +451,10 @@
         last_fire_cycle = cycle;
         opens_single    = (model.open_packet == null) && (in_tuser[39] === 1'b1)
                           && (in_tlast === 1'b1);
-        if (model.open_packet == null && in_tuser[39] === 1'b1)
-          last_first_word[in_tuser[6:0]] = cycle;
+        if (model.open_packet == null && in_tuser[39] === 1'b1) begin
+          last_first_word[in_tuser[6:0]]         = cycle;
+          first_word_cycle[int'(in_tdata[15:0])] = cycle;
+        end
         closed = model.ingress_word(cycle, time_base, in_tdata, in_tkeep, in_tlast, in_tuser);
         if (opens_single)
           tready_low_expected = cycle + 1;
@@ -562,6 +579,7 @@
       end
       egress_open[s]  = 1'b1;
       egress_index[s] = 0;
+      egress_tag[int'(out_tdata[s][15:0])] = out_tuser[s][10:9];
       local_flow = model.local_of(s, out_tuser[s][6:0]);
       if (local_flow < 0) begin
         fail($sformatf("egress %0d flow id %0d is no local flow", s, out_tuser[s][6:0]));
@@ -593,6 +611,8 @@
       end else begin
         keep = egress_keep(p.length, index, words);
         user = {p.tag, p.marker, index == 0, model.flow_id[s][p.local_flow]};
+        if (!p.tag_known && !$isunknown(out_tuser[s][10:9]))
+          user[10:9] = out_tuser[s][10:9];
         if (out_tdata[s] !== p.words[index])
           fail($sformatf("egress %0d: %s word %0d data 0x%08h, expected 0x%08h",
                          s, p.describe(), index, out_tdata[s][31:0], p.words[index][31:0]));
@@ -768,11 +788,47 @@
   task automatic register_write(bit [15:0] address, bit [31:0] data);
     bit [31:0] unused;
     bit        ok;
-    register_access(1'b1, address, data, unused, ok);
+    if (address == ADDR_MAX_OFFSET) begin
+      offset_access_done = 1'b0;
+      fork
+        begin
+          register_access(1'b1, address, data, unused, ok);
+          offset_access_done = 1'b1;
+        end
+        offset_window(data);
+      join
+    end else begin
+      register_access(1'b1, address, data, unused, ok);
+    end
     if (ok)
       model.register_write(address, data);
   endtask
 
+  always @(posedge ring_clk)
+    ring_edge_time = $realtime;
+
+  // First cycle whose ingress transfer, on the rising edge after the
+  // cycle's monitor edge, comes later than time t
+  function automatic int first_cycle_after(realtime t);
+    return fall_cycle + int'($floor((t - fall_time - core_period / 2.0) / core_period)) + 1;
+  endfunction
+
+  // A packet whose first word passes from 16 cycles before the ring edge
+  // that samples the request's last byte up to the edge that launches the
+  // response may see either value (interface 4.4)
+  task automatic offset_window(bit [31:0] value);
+    realtime request_end;
+    wait (ring_in_frame === 1'b1 || offset_access_done);
+    if (offset_access_done)
+      return;
+    request_end = ring_edge_time + 7.0 * ring_period;
+    window_open.push_back(first_cycle_after(request_end - 16.0 * core_period));
+    model.offset_write_begin(value, window_open[$]);
+    wait (ring_out_frame === 1'b1 || offset_access_done);
+    window_close.push_back(first_cycle_after($realtime));
+    model.offset_write_end(window_close[$]);
+  endtask
+
   typedef enum int {CHECK_EXACT, CHECK_RANGE, CHECK_FILTER} check_kind_t;
 
   // Read and compare with the model before and after the access
@@ -814,7 +870,10 @@
     word = make_map(valid, rate, slice, local_flow, shift, delay, window);
     register_write(ADDR_MAP + 16'(2 * flow), word[31:0]);
     register_write(ADDR_MAP + 16'(2 * flow + 1), word[63:32]);
-    flow_rate[flow] = rate;
+    flow_rate[flow]  = rate;
+    flow_delay[flow] = delay;
+    flow_slice[flow] = slice;
+    flow_local[flow] = local_flow;
   endtask
 
   // Standard flows: two per slice, both rates
@@ -1917,19 +1976,427 @@
   endtask
 
   // ==========================================================================
-  // Run selection
+  // Far-past discard
   // ==========================================================================
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    seed = 1;
-    if ($value$plusargs("seed=%d", seed)) begin
+  // Outcomes that interface 4.4 gives, checked at the egress alone
+  localparam int GONE = -1;
+
+  int     expect_serial[$];
+  int     expect_tag   [$];
+  longint expect_off   [$];
+
+  // Stream around MAX_OFFSET writes
+  int     stream_serial[$];
+  int     stream_flow  [$];
+  longint stream_off   [$];
+  bit     streaming;
+
+  localparam longint LOWEST  = -64'sd2147483648;
+  localparam longint HIGHEST = 64'sd2147483647;
+
+  function automatic bit within_limit(longint off, bit [31:0] limit);
+    return off <= longint'(signed'(limit)) && off >= -longint'(signed'(limit));
+  endfunction
+
+  // Time base ticks of one timestamp tick. The media offset d is exact at a
+  // frozen time base T when T + d is a multiple of it (interface 4.2).
+  function automatic longint stamp_unit(int flow);
+    return flow_rate[flow] ? 64'sd1125 : 64'sd300;
+  endfunction
+
+  function automatic longint offset_phase(int flow, longint off);
+    longint value;
+    value = longint'(model.extended_time(time_value)) + off - longint'(flow_delay[flow]);
+    return ((value % stamp_unit(flow)) + stamp_unit(flow)) % stamp_unit(flow);
+  endfunction
+
+  // Nearest offset from target upwards that the time base gives exactly
+  function automatic longint reachable(int flow, longint target);
+    longint phase;
+    phase = offset_phase(flow, target);
+    return phase == 0 ? target : target + stamp_unit(flow) - phase;
+  endfunction
+
+  function automatic bit [31:0] stamp_for(int flow, longint off);
+    longint value;
+    value = longint'(model.extended_time(time_value)) + off - longint'(flow_delay[flow]);
+    if (offset_phase(flow, off) != 0)
+      fail($sformatf("offset %0d of flow %0d is not exact at this time base", off, flow));
+    if (flow_rate[flow])
+      return 32'(2 * value / 1125);
+    return 32'(value / 300);
+  endfunction
+
+  // The time base stands still, so it steps forward to make off exact
+  task automatic align_time(int flow, longint off);
+    longint phase;
+    phase = offset_phase(flow, off);
+    if (phase != 0) begin
+      jump_time(time_value + 48'(stamp_unit(flow) - phase));
+      wait_cycles(1);
     end
-    void'($urandom(seed));
-    $display("test %s seed %0d", test_name, seed);
+  endtask
+
+  function automatic sab_stimulus offset_packet(int flow, longint off, bit marker);
+    sab_stimulus s;
+    bit [31:0]   stamp;
+    stamp = stamp_for(flow, off);
+    s     = new(serial_next, flow, stamp, marker, 64);
+    serial_next = (serial_next % 65535) + 1;
+    return s;
+  endfunction
+
+  // One packet at offset off, on its own, with its outcome: a tag, or GONE
+  task automatic send_judged(int flow, longint off, int tag, bit marker = 1'b0);
+    sab_stimulus s;
+    wait_sent();
+    align_time(flow, off);
+    s = offset_packet(flow, off, marker);
+    send(s);
+    wait_sent();
+    expect_serial.push_back(s.serial);
+    expect_tag.push_back(tag);
+    expect_off.push_back(off);
+  endtask
+
+  function void check_outcomes(string part);
+    int serial;
+    foreach (expect_serial[i]) begin
+      serial = expect_serial[i];
+      if (expect_tag[i] == GONE) begin
+        if (egress_tag.exists(serial))
+          fail($sformatf("%s: serial %0d at offset %0d left the egress, expected a discard",
+                         part, serial, expect_off[i]));
+      end else if (!egress_tag.exists(serial)) begin
+        fail($sformatf("%s: serial %0d at offset %0d never left, expected it kept", part,
+                       serial, expect_off[i]));
+      end else if (egress_tag[serial] != 2'(expect_tag[i])) begin
+        fail($sformatf("%s: serial %0d at offset %0d left with tag %0d, expected %0d", part,
+                       serial, expect_off[i], egress_tag[serial], expect_tag[i]));
+      end
+    end
+    expect_serial.delete();
+    expect_tag.delete();
+    expect_off.delete();
+  endfunction
+
+  // DROPS and the filter against the bench's own figure, then the model
+  task automatic expect_drops(int flow, int count);
+    bit [15:0] address;
+    bit [31:0] value;
+    bit        ok;
+    address = flow_register(flow_slice[flow], DROPS_REG, flow_local[flow]);
+    register_access(1'b0, address, 32'd0, value, ok);
+    if (ok && value != 32'(count))
+      fail($sformatf("DROPS of flow %0d reads %0d, expected %0d", flow, value, count));
+    register_check(address);
+  endtask
+
+  task automatic expect_filter(int flow, longint filter);
+    bit [31:0] value;
+    bit        ok;
+    register_access(1'b0, ADDR_STATE + 16'(2 * flow), 32'd0, value, ok);
+    if (ok && value != 32'(filter))
+      fail($sformatf("filter of flow %0d reads %0d, expected %0d", flow, signed'(value),
+                     filter));
+    register_check(ADDR_STATE + 16'(2 * flow), CHECK_FILTER);
+  endtask
+
+  // A cleared state word, so that the model knows the filter
+  task automatic map_clean(int flow, bit rate, int slice, int local_flow, int shift, int delay,
+                           int window);
+    register_write(ADDR_STATE + 16'(2 * flow), 32'd0);
+    register_write(ADDR_STATE + 16'(2 * flow + 1), 32'd0);
+    map_flow(flow, rate, slice, local_flow, shift, delay, window);
+    flow_list.push_back(flow);
+  endtask
+
+  task automatic release_future(longint ticks);
+    jump_time(time_value + 48'(ticks));
+    wait_drain(2000);
+  endtask
+
+  // At the reset value only -2^31 is past the limit, saturated or exact
+  task automatic far_past_reset_value();
+    bit [31:0] value;
+    bit        ok;
+    register_access(1'b0, ADDR_MAX_OFFSET, 32'd0, value, ok);
+    if (ok && value != 32'h7FFF_FFFF)
+      fail($sformatf("MAX_OFFSET reads 0x%08h after a core reset", value));
+    register_check(ADDR_MAX_OFFSET);
+
+    map_clean(64, 1'b0, 0, 5, 2, 400, 30_000);
+    map_clean(65, 1'b1, 1, 6, 2, 600, 30_000);
+    map_clean(66, 1'b0, 2, 7, 2, 400, 30_000);
+    send_judged(64, LOWEST + 1, TAG_NONE);
+    send_judged(64, LOWEST, GONE);
+    send_judged(64, LOWEST - 5_000_000, GONE);
+    send_judged(65, LOWEST + 1, TAG_REPEAT);
+    send_judged(65, LOWEST - 5_000_000, GONE);
+
+    // Far future saturates to 2^31 - 1 and stays
+    send_judged(66, HIGHEST + 5_000_000, TAG_NONE);
+    release_future(64'sd1 << 32);
+    check_outcomes("reset value");
+    expect_drops(64, 2);
+    expect_drops(65, 1);
+    expect_drops(66, 0);
+  endtask
+
+  // Both ends of the kept range, at a small limit and at the widest one
+  task automatic far_past_limits();
+    map_clean(60, 1'b0, 0, 1, 2, 400, 30_000);
+    map_clean(61, 1'b1, 1, 2, 2, 600, 30_000);
+    register_write(ADDR_MAX_OFFSET, 32'd1000);
+    send_judged(60, -1000, TAG_NONE);
+    send_judged(60, -1001, GONE);
+    send_judged(60, 1001, GONE);
+    send_judged(61, -1000, TAG_NONE);
+    send_judged(61, -1001, GONE);
+    send_judged(61, 1001, GONE);
+    send_judged(61, 1000, TAG_NONE);
+    send_judged(60, 1000, TAG_NONE);
+
+    register_write(ADDR_MAX_OFFSET, 32'h7FFF_FFFE);
+    send_judged(60, LOWEST + 2, TAG_NONE);
+    send_judged(60, LOWEST + 1, GONE);
+    release_future(5000);
+    check_outcomes("limits");
+    expect_drops(60, 3);
+    expect_drops(61, 2);
+  endtask
+
+  // A discarded frame start leaves the filter, its valid bit and the
+  // previous marker as they were. The 90 kHz flow's marker makes its next
+  // packet a frame start, and only then is that packet's tag REPEAT.
+  task automatic far_past_frame_start();
+    map_clean(62, 1'b0, 2, 3, 1, 0, 500);
+    map_clean(63, 1'b1, 3, 4, 1, 0, 500);
+    register_write(ADDR_MAX_OFFSET, 32'd100_000);
+
+    send_judged(62, 0, TAG_NONE, 1'b1);
+    send_judged(62, 0, TAG_NONE, 1'b1);
+    expect_filter(62, 0);
+    send_judged(62, -100_001, GONE);
+    send_judged(62, 100_001, GONE);
+    expect_filter(62, 0);
+    send_judged(62, -2000, TAG_REPEAT);
+    expect_filter(62, -1000);
+    send_judged(62, 0, TAG_NONE);
+    expect_filter(62, -1000);
+
+    // Every 48 kHz packet is a frame start
+    send_judged(63, 0, TAG_NONE);
+    send_judged(63, -100_001, GONE);
+    expect_filter(63, 0);
+    send_judged(63, -2000, TAG_REPEAT);
+    send_judged(63, 0, TAG_NONE);
+    expect_filter(63, -500);
+    wait_drain(1000);
+    check_outcomes("frame start");
+    expect_drops(62, 2);
+    expect_drops(63, 1);
+  endtask
+
+  // Zero keeps offset 0 alone, and a negative limit keeps nothing
+  task automatic far_past_negative();
+    map_clean(69, 1'b0, 1, 10, 2, 400, 30_000);
+    map_clean(70, 1'b1, 2, 11, 2, 600, 30_000);
+    register_write(ADDR_MAX_OFFSET, 32'd0);
+    send_judged(69, 0, TAG_NONE);
+    send_judged(69, -1, GONE);
+    send_judged(69, 1, GONE);
+    send_judged(70, 0, TAG_NONE);
+    send_judged(70, 1, GONE);
+    send_judged(70, -1, GONE);
+
+    register_write(ADDR_MAX_OFFSET, 32'hFFFF_FFFF);
+    send_judged(69, 0, GONE);
+    send_judged(69, 1, GONE);
+    send_judged(69, -1, GONE);
+    send_judged(70, 0, GONE);
+
+    register_write(ADDR_MAX_OFFSET, 32'h8000_0000);
+    send_judged(69, 0, GONE);
+    send_judged(69, LOWEST - 5_000_000, GONE);
+    send_judged(69, HIGHEST + 5_000_000, GONE);
+    send_judged(70, LOWEST, GONE);
+
+    register_write(ADDR_MAX_OFFSET, 32'h7FFF_FFFF);
+    send_judged(69, 0, TAG_NONE);
+    wait_drain(1000);
+    check_outcomes("negative");
+    expect_drops(69, 8);
+    expect_drops(70, 4);
+  endtask
+
+  // Packets at three offsets stream while MAX_OFFSET falls from 100,000 to
+  // 6,000 and rises again. -6000 is kept throughout. -6300 on the 90 kHz
+  // flow and about -9000 on the 48 kHz flow change with the limit.
+  task automatic far_past_stream();
+    bit [31:0]   limits[3];
+    longint      audio_off;
+    longint      off;
+    int          flow;
+    int          n;
+    sab_stimulus s;
+    map_clean(67, 1'b0, 3, 8, 2, 2000, 30_000);
+    map_clean(68, 1'b1, 0, 9, 2, 3000, 30_000);
+    limits = '{32'd100_000, 32'd6000, 32'd100_000};
+    register_write(ADDR_MAX_OFFSET, limits[0]);
+    wait_sent();
+    align_time(67, -6000);
+    audio_off = reachable(68, -9000);
+    window_open.delete();
+    window_close.delete();
+    stream_serial.delete();
+    stream_flow.delete();
+    stream_off.delete();
+
+    streaming = 1'b1;
+    fork
+      begin
+        n = 0;
+        while (streaming) begin
+          if (send_queue.size() < 2) begin
+            flow = (n % 3 == 2) ? 68 : 67;
+            off  = (n % 3 == 0) ? -6000 : ((n % 3 == 1) ? -6300 : audio_off);
+            s = offset_packet(flow, off, 1'b0);
+            s.gap_before = n % 4;
+            send(s);
+            stream_serial.push_back(s.serial);
+            stream_flow.push_back(flow);
+            stream_off.push_back(off);
+            n++;
+          end
+          @(posedge core_clk);
+        end
+      end
+      begin
+        wait_cycles(200);
+        register_write(ADDR_MAX_OFFSET, limits[1]);
+        wait_cycles(200);
+        register_write(ADDR_MAX_OFFSET, limits[2]);
+        wait_cycles(200);
+        streaming = 1'b0;
+      end
+    join
+    wait_drain(3000);
+    judge_stream(limits);
+  endtask
+
+  // Clearly before a write's window the old limit holds, clearly after it
+  // the new one. Inside it either may, where the two differ.
+  task automatic judge_stream(bit [31:0] limits[3]);
+    int  ahead[2];
+    int  amid[2];
+    int  behind[2];
+    int  kept_inside;
+    int  gone  [int];
+    int  serial;
+    int  first;
+    int  k;
+    bit  kept;
+    bit  old_kept;
+    bit  new_kept;
+    bit  changes;
+
+    if (window_open.size() != 2 || window_close.size() != 2) begin
+      fail($sformatf("stream: %0d write windows seen, expected 2", window_close.size()));
+      return;
+    end
+    ahead       = '{0, 0};
+    amid        = '{0, 0};
+    behind      = '{0, 0};
+    kept_inside = 0;
+    gone[67]    = 0;
+    gone[68]    = 0;
+    foreach (stream_serial[i]) begin
+      serial = stream_serial[i];
+      kept   = egress_tag.exists(serial);
+      if (!kept)
+        gone[stream_flow[i]]++;
+      if (!first_word_cycle.exists(serial)) begin
+        fail($sformatf("stream: serial %0d never entered", serial));
+        continue;
+      end
+      first = first_word_cycle[serial];
+
+      // The write whose window is nearest
+      k        = (first < window_close[0]) ? 0 : 1;
+      old_kept = within_limit(stream_off[i], limits[k]);
+      new_kept = within_limit(stream_off[i], limits[k + 1]);
+      changes  = old_kept != new_kept;
+      if (first < window_open[k]) begin
+        if (kept != old_kept)
+          fail($sformatf("stream: serial %0d at offset %0d, cycle %0d before window %0d to %0d, %s",
+                         serial, stream_off[i], first, window_open[k], window_close[k],
+                         kept ? "kept" : "discarded"));
+        ahead[k] += changes;
+        if (k == 1)
+          behind[0] += changes;
+      end else if (first >= window_close[k]) begin
+        if (kept != new_kept)
+          fail($sformatf("stream: serial %0d at offset %0d, cycle %0d after window %0d to %0d, %s",
+                         serial, stream_off[i], first, window_open[k], window_close[k],
+                         kept ? "kept" : "discarded"));
+        behind[k] += changes;
+      end else if (changes) begin
+        amid[k]++;
+        kept_inside += kept;
+      end else if (kept != new_kept) begin
+        fail($sformatf("stream: serial %0d at offset %0d in window %0d to %0d, %s", serial,
+                       stream_off[i], window_open[k], window_close[k],
+                       kept ? "kept" : "discarded"));
+      end
+    end
+
+    for (int w = 0; w < 2; w++) begin
+      $display("stream write %0d: window cycles %0d to %0d, changing packets %0d before, %0d inside, %0d after",
+               w, window_open[w], window_close[w], ahead[w], amid[w], behind[w]);
+      if (ahead[w] == 0 || amid[w] == 0 || behind[w] == 0)
+        fail($sformatf("stream: write %0d lacks a changing packet before, inside or after", w));
+    end
+    $display("stream: %0d packets, %0d of the changing packets inside the windows kept",
+             stream_serial.size(), kept_inside);
+    expect_drops(67, gone[67]);
+    expect_drops(68, gone[68]);
+  endtask
+
+  task automatic run_far_past();
+    if (monitors_on) begin
+      time_step = 1;
+      core_reset(16);
+      wait_cycles(40);
+    end else begin
+      start_up();
+    end
+    watchdog_cycles = cycle + 120_000;
+    time_step       = 0;
+    flow_list.delete();
+    egress_tag.delete();
+    first_word_cycle.delete();
+    wait_cycles(2);
+
+    far_past_reset_value();
+    far_past_limits();
+    far_past_frame_start();
+    far_past_negative();
+    far_past_stream();
+
+    time_step = 1;
+    wait_drain(2000);
+    check_counters();
+    check_filters();
+  endtask
 
-    case (test_name)
+  // ==========================================================================
+  // Run selection
+  // ==========================================================================
+
+  task automatic run_test(string name);
+    case (name)
       "workload":   run_workload();
       "latency":    run_latency();
       "ready":      run_ready();
@@ -1942,8 +2409,28 @@
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
       "flows":      run_flows();
-      default:      fail($sformatf("unknown test %s", test_name));
+      "far_past":   run_far_past();
+      default:      fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // +then runs a second test in the same simulation, after a core reset
+  initial begin
+    string next_name;
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    seed = 1;
+    if ($value$plusargs("seed=%d", seed)) begin
+    end
+    void'($urandom(seed));
+    $display("test %s seed %0d", test_name, seed);
+
+    run_test(test_name);
+    if ($value$plusargs("then=%s", next_name)) begin
+      $display("test %s then %s", test_name, next_name);
+      run_test(next_name);
+      test_name = {test_name, " then ", next_name};
+    end
     finish_run();
   end
 
