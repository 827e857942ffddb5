--- a/model/hac_model.sv
+++ b/model/hac_model.sv
@@ -125,6 +125,19 @@
     int unsigned errors_total [ERR_KINDS];
     int unsigned merged_total;
 
+    // STATUS bit 6: the core side registers a condition and holds it until the next cfg_clk
+    // edge, which ORs it into the sticky bit. A buffer stays with the decoder for one cycle
+    // after its last flush beat (freed), and a clear of this edge is kept apart so that the
+    // handover wins over it
+    bit          flushing_registered;
+    bit          flushing_seen;
+    bit          flushing_status;
+    bit          freed [2];
+    bit          freed_now [2];
+    bit          clear_now;
+    int unsigned flushing_handovers;
+    int unsigned flushing_set_at_clear;
+
     // First mismatch found, for the bench to print
     string message;
 
@@ -133,6 +146,8 @@
       reset_config();
       foreach (errors_total[i]) errors_total[i] = 0;
       merged_total = 0;
+      flushing_handovers = 0;
+      flushing_set_at_clear = 0;
       tiles_started = 0;
       tiles_completed = 0;
       beats_flushed = 0;
@@ -156,12 +171,17 @@
       next_buffer = 0;
       flush_order.delete();
       flush_beat = 0;
+      flushing_seen = 0;
+      freed = '{0, 0};
+      freed_now = '{0, 0};
     endfunction
 
     function void reset_config();
       count_enable = 1;
       sticky = '0;
       foreach (counter[i]) counter[i] = 0;
+      flushing_status = 0;
+      clear_now = 0;
     endfunction
 
     // Errors
@@ -419,6 +439,7 @@
         flush_beat = 0;
         open[buffer] = 0;
         ended[buffer] = 0;
+        freed_now[buffer] = 1;
         flush_order.pop_front();
         tiles_completed++;
       end else begin
@@ -427,6 +448,29 @@
       return 1;
     endfunction
 
+    // A beat offered while no tile is being declared and the buffer of the next tile is still
+    // with the decoder
+    function bit target_flushing(bit offered);
+      return offered && !declaring && (open[next_buffer] || freed[next_buffer]);
+    endfunction
+
+    // One core_clk edge, after the register accesses of the edge. A reset flag says that the
+    // domain's logic is held in reset at this edge. The condition's own register has no reset
+    function void clock_flushing(bit condition, bit cfg_edge, bit core_reset, bit cfg_reset);
+      if (cfg_edge) begin
+        if (flushing_seen && !cfg_reset) begin
+          flushing_handovers++;
+          if (clear_now) flushing_set_at_clear++;
+        end
+        flushing_status = !cfg_reset && (flushing_status || flushing_seen);
+      end
+      flushing_seen = !core_reset && (flushing_registered || (flushing_seen && !cfg_edge));
+      flushing_registered = condition;
+      clear_now = 0;
+      freed = freed_now;
+      freed_now = '{0, 0};
+    endfunction
+
     function bit idle();
       return flush_order.size() == 0 && !declaring && !holding;
     endfunction
@@ -438,7 +482,7 @@
       case (index)
         0: data = ID_VALUE;
         1: data = {31'b0, count_enable};
-        2: data = {22'b0, open[1], open[0], 2'b0, sticky};
+        2: data = {22'b0, open[1], open[0], 1'b0, flushing_status, sticky};
         4, 5, 6, 7, 8, 9: data = {16'b0, 16'(counter[index - 4])};
         default: return RESP_SLVERR;
       endcase
@@ -450,7 +494,13 @@
       case (index)
         0: ;
         1: if (strobe[0]) count_enable = data[0];
-        2: if (strobe[0]) sticky &= ~data[5:0];
+        2: if (strobe[0]) begin
+          sticky &= ~data[5:0];
+          if (data[6]) begin
+            flushing_status = 0;
+            clear_now = 1;
+          end
+        end
         4, 5, 6, 7, 8, 9: if (strobe[0]) counter[index - 4] = 0;
         default: return RESP_SLVERR;
       endcase
