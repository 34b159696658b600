--- a/rtl/top/sab_timestamp.sv
+++ b/rtl/top/sab_timestamp.sv
@@ -96,6 +96,7 @@
   logic [12:0] centered;
   logic [43:0] diff;
   logic [31:0] offset_sat;
+  logic [32:0] past_margin;
 
   // ---------------------------------------------------------------------------
   // Packet valid
@@ -295,7 +296,7 @@
   end
 
   // ---------------------------------------------------------------------------
-  // Stage 8: saturation and far-future discard
+  // Stage 8: saturation and far-future and far-past discard
   // ---------------------------------------------------------------------------
   always_comb begin
     if (!offset_7[44] && (offset_7[43:31] != '0)) begin
@@ -307,10 +308,14 @@
     end
   end
 
+  // The far-past limit is off + MAX_OFFSET < 0, taken in 33 bits so that
+  // neither a negative limit nor -2^31 can wrap the sum.
+  assign past_margin = {offset_sat[31], offset_sat} + {max_offset[31], max_offset};
+
   always_ff @(posedge clk) begin
     if (stage_valid[7]) begin
       result_offset  <= offset_sat;
-      result_discard <= $signed(offset_sat) > $signed(max_offset);
+      result_discard <= ($signed(offset_sat) > $signed(max_offset)) | past_margin[32];
       result_time    <= time_7;
       result_delay   <= delay_7;
     end
