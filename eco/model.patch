--- a/model/sab_model.sv
+++ b/model/sab_model.sv
@@ -66,6 +66,14 @@
     return value;
   endfunction
 
+  // Kept range of MAX_OFFSET, -limit <= off <= limit. Taken in 64 bits, so
+  // that the negation of 0x8000_0000 is +2^31.
+  function automatic bit outside_limit(longint offset, bit [31:0] limit);
+    longint bound;
+    bound = longint'(signed'(limit));
+    return offset > bound || offset < -bound;
+  endfunction
+
   // Release condition of a head against the slice time base
   function automatic bit is_due(bit [47:0] time_base, bit [47:0] presentation);
     bit [39:0] difference;
@@ -170,13 +178,17 @@
     int              slice;
     int              local_flow;
     longint          offset;
+    longint          off;
     bit [47:0]       presentation;
     bit [1:0]        tag;
+    bit              tag_known;
     bit              frame_start;
+    bit              either;
 
     // Outcome in the slice
     bit              dropped;
     bit              uncertain;
+    bit              fits;
     string           reason;
     int              due_cycle;
     int              head_cycle;
@@ -192,6 +204,7 @@
       done_cycle  = -1;
       slice       = -1;
       local_flow  = -1;
+      tag_known   = 1'b1;
     endfunction
 
     function string describe();
@@ -235,12 +248,17 @@
     bit        mapped         [128];
     bit        filter_valid   [128];
     bit        previous_marker[128];
+    bit        tags_unknown   [128];
     bit [31:0] write_hold;
     sab_filter_history history[128];
 
     // Top registers
     bit [15:0] tb_epoch;
     bit [31:0] max_offset;
+    bit [31:0] max_offset_next;
+    bit        offset_pending;
+    int        offset_open;
+    sab_packet undecided[$];
     int        discard_words;
     int        ring_errors;
     bit [47:0] previous_sample;
@@ -280,6 +298,7 @@
       packets_kept    = 0;
       packets_dropped = 0;
       uncertain_count = 0;
+      offset_pending  = 1'b0;
       core_reset();
     endfunction
 
@@ -313,7 +332,9 @@
         mapped[f]          = 1'b0;
         filter_valid[f]    = 1'b0;
         previous_marker[f] = 1'b0;
+        tags_unknown[f]    = 1'b0;
       end
+      undecided.delete();
       write_hold    = '0;
       tb_epoch      = '0;
       max_offset    = 32'h7FFF_FFFF;
@@ -414,6 +435,7 @@
       longint    lower;
       int        count;
       int        f;
+      bit        discard;
 
       f = p.flow;
       m = map_word[f];
@@ -433,13 +455,27 @@
       p.offset       = media_offset(p.timestamp, p.extended, map_rate(m));
       p.presentation = presentation_time(p.time_base, p.offset, map_delay(m));
       offset         = saturate32(p.offset + longint'({40'd0, map_delay(m)}));
+      p.off          = offset;
+      discard        = outside_limit(offset, max_offset);
 
-      if (offset > longint'(signed'(max_offset))) begin
+      // In the window of a MAX_OFFSET write either limit may judge the
+      // packet. It is followed as kept. Where keeping it moves its flow's
+      // frame start or filter, the flow's later tags are unknown.
+      if (offset_pending && cycle >= offset_open
+          && outside_limit(offset, max_offset_next) != discard) begin
+        p.either = 1'b1;
+        undecided.push_back(p);
+      end else if (discard) begin
         p.tag = TAG_DISCARD;
         return;
       end
 
+      p.tag_known   = !tags_unknown[f];
       p.frame_start = map_rate(m) || previous_marker[f];
+      if (p.either && (p.frame_start || p.marker != previous_marker[f])) begin
+        tags_unknown[f] = 1'b1;
+        state_known[f]  = 1'b0;
+      end
       previous_marker[f] = p.marker;
       p.tag = TAG_NONE;
       if (!p.frame_start)
@@ -542,6 +578,7 @@
         if (dropped.items[i].done_cycle >= p.first_cycle)
           held_most += dropped.items[i].words;
 
+      p.fits = held_most + words <= region_size[s][f] && count_most < RING_DEPTH;
       if (p.tag == TAG_DISCARD || p.length > MAX_BYTES
           || held_least + words > region_size[s][f] || count_least >= RING_DEPTH) begin
         p.reason  = $sformatf("tag %0d length %0d held %0d of %0d count %0d", p.tag, p.length,
@@ -550,12 +587,13 @@
         drops[s][f]++;
         packets_dropped++;
         add_ghost(s, f, words, p.last_cycle + 30);
-      end else if (held_most + words <= region_size[s][f] && count_most < RING_DEPTH) begin
+      end else if (p.fits && !p.either) begin
         queue.items.push_back(p);
         packets_kept++;
       end else begin
-        p.reason    = $sformatf("held %0d to %0d of %0d count %0d to %0d", held_least,
-                                held_most, region_size[s][f], count_least, count_most);
+        p.reason    = $sformatf("%sheld %0d to %0d of %0d count %0d to %0d",
+                                p.either ? "either limit, " : "", held_least, held_most,
+                                region_size[s][f], count_least, count_most);
         p.uncertain = 1'b1;
         drops_open[s][f]++;
         queue.items.push_back(p);
@@ -575,6 +613,60 @@
         void'(dropped.items.pop_front());
     endfunction
 
+    // ------------------------------------------------------------------------
+    // MAX_OFFSET writes
+    // ------------------------------------------------------------------------
+
+    // A write takes effect at one edge within its window. Packets from
+    // open_cycle on may see either value until the write ends.
+    function void offset_write_begin(bit [31:0] value, int open_cycle);
+      max_offset_next = value;
+      offset_pending  = 1'b1;
+      offset_open     = open_cycle;
+    endfunction
+
+    // Packets from close_cycle on see the new value. The first of them may
+    // have come in before the end was known.
+    function void offset_write_end(int close_cycle);
+      foreach (undecided[i])
+        if (undecided[i].first_cycle >= close_cycle)
+          judge_late(undecided[i], outside_limit(undecided[i].off, max_offset_next));
+      undecided.delete();
+      max_offset     = max_offset_next;
+      offset_pending = 1'b0;
+    endfunction
+
+    function void judge_late(sab_packet p, bit discard);
+      sab_packet_queue queue;
+      p.either = 1'b0;
+      if (!discard) begin
+        if (p.uncertain && p.fits) begin
+          p.uncertain = 1'b0;
+          drops_open[p.slice][p.local_flow]--;
+          uncertain_count--;
+          packets_kept++;
+        end
+        return;
+      end
+
+      p.tag = TAG_DISCARD;
+      if (!p.uncertain)
+        return;
+      queue = stored[p.slice][p.local_flow];
+      for (int i = 0; i < queue.items.size(); i++)
+        if (queue.items[i] == p) begin
+          queue.items.delete(i);
+          break;
+        end
+      p.uncertain = 1'b0;
+      p.dropped   = 1'b1;
+      drops_open[p.slice][p.local_flow]--;
+      drops[p.slice][p.local_flow]++;
+      uncertain_count--;
+      packets_dropped++;
+      add_ghost(p.slice, p.local_flow, p.words.size(), p.last_cycle + 30);
+    endfunction
+
     function int held_packets(int s, int f);
       sab_packet_queue queue;
       queue = stored[s][f];
@@ -717,6 +809,7 @@
           mapped[f]          = write_hold[0];
           filter_valid[f]    = 1'b0;
           previous_marker[f] = 1'b0;
+          tags_unknown[f]    = 1'b0;
         end
       end else if (address >= ADDR_STATE && address < ADDR_STATE + 16'h100) begin
         f = int'(address[7:1]);
