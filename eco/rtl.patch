--- a/rtl/hac_config.sv
+++ b/rtl/hac_config.sv
@@ -1,6 +1,7 @@
 // Configuration block on cfg_clk: the AXI4-Lite slave, CONTROL, STATUS and
-// the error counters. At every cfg_clk edge the pending counts of the core
-// side are added in; that edge is also a core_clk edge, so the path is timed.
+// the error counters. At every cfg_clk edge the pending counts and the
+// target-flushing flag of the core side are added in; that edge is also a
+// core_clk edge, so the path is timed.
 module hac_config
   import hac_pkg::*;
 (
@@ -10,6 +11,7 @@
 
   // Core side
   input  logic [1:0][5:0][7:0] pending,
+  input  logic             flushing_seen,
   input  logic [1:0]       tile_open,
 
   // AXI4-Lite
@@ -44,16 +46,9 @@
 
   logic             count_enable;
   logic [5:0]       sticky;
+  logic             flushing_status;
   logic [5:0][15:0] counter;
 
-  // Reserved STATUS bit 6 reads a tie cell, so that a later revision can
-  // move it to a new signal in metal alone
-  (* keep *) logic status_spare;
-
-  hac_tie_low u_status_spare (
-    .low (status_spare)
-  );
-
   // Handshakes
   logic       write_fire;
   logic       read_fire;
@@ -92,7 +87,7 @@
     end else if (read_word == ADDR_CONTROL) begin
       read_value = {31'd0, count_enable};
     end else if (read_word == ADDR_STATUS) begin
-      read_value = {22'd0, tile_open, 1'b0, status_spare, sticky};
+      read_value = {22'd0, tile_open, 1'b0, flushing_status, sticky};
     end else begin
       for (int k = 0; k < 6; k++) begin
         if (read_word == ADDR_COUNTER + 10'(k)) begin
@@ -132,9 +127,7 @@
   logic       write_low_byte;
   logic [5:0] status_clear;
   logic [5:0] counter_clear;
-
-  // The STATUS write strobe is kept by name for a later revision's bit 6
-  (* keep *) logic status_write;
+  logic       status_write;
 
   assign write_low_byte = write_fire & axi_wstrb[0];
   assign status_write = write_low_byte & (write_word == ADDR_STATUS);
@@ -176,6 +169,16 @@
     end
   end
 
+  // STATUS bit 6, which stays set for a flag handed over at the edge of its
+  // clear
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      flushing_status <= 1'b0;
+    end else begin
+      flushing_status <= (flushing_status & ~(status_write & axi_wdata[6])) | flushing_seen;
+    end
+  end
+
   // Local rules
   assert property (@(posedge clk) disable iff (reset !== 1'b0) axi_awready |=> !axi_awready);
   assert property (@(posedge clk) disable iff (reset !== 1'b0) axi_arready |=> !axi_arready);
--- a/rtl/hac_error_count.sv
+++ b/rtl/hac_error_count.sv
@@ -2,7 +2,8 @@
 // the lanes and the raster decoder every cycle, in two halves (slices 0 to 3
 // with the arbiter and the decoder, and slices 4 to 7) to keep the adders
 // short. A count restarts at every core edge where cfg_clk_en is high, which
-// is the edge at which the configuration block takes it.
+// is the edge at which the configuration block takes it. The raster port's
+// target-flushing flag, which the decoder registers, is held the same way.
 module hac_error_count
   import hac_pkg::*;
 (
@@ -18,10 +19,12 @@
   input  logic [SLICES-1:0][LIGHTS-1:0]   err_undeclared,
   input  logic [SLICES-1:0][LIGHTS-1:0]   err_unexpected,
   input  logic [SLICES-1:0][LIGHTS-1:0]   err_duplicate,
+  input  logic                            target_flushing_q,
 
   // Counts of each half in the order ERR_LIGHT, ERR_TILE, ERR_UNDECLARED,
   // ERR_UNEXPECTED, ERR_DUPLICATE, ERR_RASTER
-  output logic [1:0][5:0][7:0]            pending
+  output logic [1:0][5:0][7:0]            pending,
+  output logic                            flushing_seen
 );
 
   localparam int HALF = SLICES / 2 * LIGHTS;
@@ -96,4 +99,13 @@
     end
   end
 
+  // Target flushing, held until the next cfg_clk edge
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      flushing_seen <= 1'b0;
+    end else begin
+      flushing_seen <= target_flushing_q | (flushing_seen & ~cfg_clk_en);
+    end
+  end
+
 endmodule
--- a/rtl/hac_merge_lane.sv
+++ b/rtl/hac_merge_lane.sv
@@ -1,9 +1,10 @@
 // Merge lane of one light: the two tile RAMs (one per buffer) and the
 // read-merge-write pipeline. E0 reads the record of the ingress queue head,
 // E1 is the cycle in which the RAM data arrives, and E2 merges a registered
-// copy and writes it back. The write port serves the declaration queue before
-// E2; an E2 that loses the port holds, and E0 and E1 hold with it. E1 and E2
-// take every write to their own word into their copy at every edge, which also
+// copy and writes it back. The write port serves E2 first while three or more
+// results wait in the ingress queue, and the declaration queue first otherwise;
+// an E2 that loses the port holds, and E0 and E1 hold with it. E1 and E2 take
+// every write to their own word into their copy at every edge, which also
 // covers the old data that the RAM returns for a read at the edge of a write.
 module hac_merge_lane
   import hac_pkg::*;
@@ -130,30 +131,20 @@
   assign duplicate = (e2_sample & e2_received) != '0;
   assign e2_drop = e2_valid && (tag_stale || !e2_declared || unexpected || duplicate);
 
-  // Write-port grant: declarations first. merge_first is three_waiting
-  // gated by a register that holds 0, so that a metal-only change can give E2
-  // the port first while three or more results wait, by moving the register's
-  // loads onto three_waiting's register. Behind a register, and not a tie
-  // cell, the grant logic that E2's request and three_waiting drive is built
-  // and timed in this revision too. It also keeps decl_grant a net of its
-  // own: equal to decl_request, synthesis would fold the grant into the
-  // declaration queue's request and leave nothing to rewire.
-  logic merge_first;
-  logic merge_first_enable;
-
+  // Write-port grant: E2 first while three or more results wait. The
+  // register that gated three_waiting in A0 still holds 0, and drives
+  // nothing but the scan chain.
   hac_hold_low u_merge_first (
     .clk (clk),
-    .low (merge_first_enable)
+    .low ()
   );
 
-  assign merge_first = three_waiting && merge_first_enable;
-
   (* keep *) logic merge_request;
   (* keep *) logic merge_grant;
 
   assign merge_request = e2_valid && !tag_stale && e2_declared && !unexpected && !duplicate;
-  assign decl_grant = decl_request && !(merge_request && merge_first);
-  assign merge_grant = merge_request && (!decl_request || merge_first);
+  assign decl_grant = decl_request && !(merge_request && three_waiting);
+  assign merge_grant = merge_request && (!decl_request || three_waiting);
 
   // Holds
   logic e2_advance;
@@ -359,6 +350,7 @@
 
 `ifndef SYNTHESIS
   // An unimpeded head is read at once, and written or dropped two edges later
+  // unless a declaration takes the port with fewer than three results waiting
   logic unimpeded;
 
   assign unimpeded = head_valid && !e1_valid && !e2_valid && !decl_request && !release_read;
@@ -367,7 +359,14 @@
     unimpeded |-> head_pop);
 
   assert property (@(posedge clk) disable iff (!rst_n)
-    $past(unimpeded, 2) |-> e2_valid && (decl_request || merge_grant || e2_drop));
+    $past(unimpeded, 2) |-> e2_valid && (merge_grant || e2_drop || (decl_grant && !three_waiting)));
+
+  // Write order: a declaration waits only behind a merge with three waiting
+  assert property (@(posedge clk) disable iff (!rst_n)
+    decl_request && merge_request |-> (merge_grant == three_waiting) && (decl_grant == !three_waiting));
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+    decl_request && !decl_grant |-> merge_grant && three_waiting);
 
   // A held stage keeps its place and one entry leaves per credit
   assert property (@(posedge clk) disable iff (!rst_n)
--- a/rtl/hac_raster_decoder.sv
+++ b/rtl/hac_raster_decoder.sv
@@ -34,8 +34,10 @@
   output logic [RAST_BITS-1:0]        decl_data,
   input  logic [SLICES-1:0]           decl_credit,
 
-  // Dropped beat
-  output logic                        drop_raster
+  // Dropped beat, and a registered flag for a beat offered while its tile
+  // buffer still flushes
+  output logic                        drop_raster,
+  output logic                        target_flushing_q
 );
 
   localparam int ENTRY_BITS = RAST_BITS + 3;
@@ -58,7 +60,7 @@
   logic                  tile_rule_next;
   logic [ENTRY_BITS-1:0] entry_in;
 
-  // Kept as a named net for a later revision that records it
+  // Kept by name, as in A0, whose net the metal-only change picks up
   (* keep *) logic target_flushing;
 
   assign in_last = rast_data[RAST_LAST];
@@ -106,6 +108,13 @@
 
   assign target_flushing = rast_valid & ~declaring & buffer_open[next_buffer];
 
+  // The register has no reset, because the first edge of core reset clears
+  // the decoder's state. The condition is 0 from the second cycle of the reset
+  // on, and flushing_seen is held clear for as long as the reset lasts.
+  always_ff @(posedge clk) begin
+    target_flushing_q <= target_flushing;
+  end
+
   // The packer's tile_done comes from a register, so a buffer stays open in
   // the decoder for one cycle after its last flush beat. The arbiter and the
   // status bits see it closed from that beat on, as before.
@@ -354,6 +363,7 @@
   assert property (@(posedge clk) disable iff (reset !== 1'b0) head_valid & head_start & ~head_outside |-> !quad_sent[buffer]);
   assert property (@(posedge clk) disable iff (reset !== 1'b0) head_pop & send |-> !tile_done[buffer]);
   assert property (@(posedge clk) disable iff (reset !== 1'b0) count <= 2'd2);
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) target_flushing |-> !rast_ready);
   assert property (@(posedge clk) rast_ready === 1'b1 |-> reset === 1'b0);
 
 endmodule
--- a/rtl/hac_tie_low.sv
+++ /dev/null
@@ -1,10 +0,0 @@
-// Tie-low cell that stays in the netlist, for an input that a later revision may wire up
-module hac_tie_low (
-  output logic low
-);
-
-  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_cell (
-    .L (low)
-  );
-
-endmodule
--- a/rtl/hac_top.sv
+++ b/rtl/hac_top.sv
@@ -148,6 +148,7 @@
   logic [RAST_BITS-1:0]         decl_data;
   logic [SLICES-1:0]            decl_credit;
   logic                         drop_raster;
+  logic                         target_flushing_q;
 
   hac_raster_decoder u_decoder (
     .clk               (core_clk),
@@ -165,7 +166,8 @@
     .decl_valid        (decl_valid),
     .decl_data         (decl_data),
     .decl_credit       (decl_credit),
-    .drop_raster       (drop_raster)
+    .drop_raster       (drop_raster),
+    .target_flushing_q (target_flushing_q)
   );
 
   // Result arbiter
@@ -270,19 +272,22 @@
 
   // Errors and configuration
   logic [1:0][5:0][7:0] pending;
+  logic                 flushing_seen;
 
   hac_error_count u_errors (
-    .clk            (core_clk),
-    .reset          (core_reset),
-    .cfg_clk_en     (cfg_clk_en),
-    .drop_light     (drop_light),
-    .drop_tile      (drop_tile),
-    .drop_raster    (drop_raster),
-    .err_tile       (err_tile),
-    .err_undeclared (err_undeclared),
-    .err_unexpected (err_unexpected),
-    .err_duplicate  (err_duplicate),
-    .pending        (pending)
+    .clk               (core_clk),
+    .reset             (core_reset),
+    .cfg_clk_en        (cfg_clk_en),
+    .drop_light        (drop_light),
+    .drop_tile         (drop_tile),
+    .drop_raster       (drop_raster),
+    .err_tile          (err_tile),
+    .err_undeclared    (err_undeclared),
+    .err_unexpected    (err_unexpected),
+    .err_duplicate     (err_duplicate),
+    .target_flushing_q (target_flushing_q),
+    .pending           (pending),
+    .flushing_seen     (flushing_seen)
   );
 
   hac_config u_config (
@@ -290,6 +295,7 @@
     .reset             (cfg_reset),
     .ready_enable_next (cfg_ready_enable_next),
     .pending           (pending),
+    .flushing_seen     (flushing_seen),
     .tile_open         (tile_open),
     .axi_awvalid       (axi_awvalid),
     .axi_awready       (axi_awready),
