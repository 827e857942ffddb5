--- a/tb/hac_tb.sv
+++ b/tb/hac_tb.sv
@@ -174,6 +174,16 @@
   logic [39:0] reset_access_result;
   bit   reset_access_pending;
 
+  // STATUS bit 6 condition of the cycle being driven, and a raster beat that stays offered
+  // after the core reset pin falls, up to the edge quiet_edge
+  bit   flushing_condition;
+  bit   offer_in_reset;
+  int   quiet_edge;
+
+  // Labels of bit 6's own reads, and the count of STATUS reads with bit 6 clear and set
+  int   flag_label;
+  int   flag_reads [2];
+
   // Texture source and its history
   int           tex_percent;
   bit           tex_script [$];
@@ -194,6 +204,7 @@
   int beats_accepted;
   int last_raster_cycle;
   int bench_next_buffer;
+  int raster_hold_until;
 
   // Cycle of every accepted beat and, while log_results is set, every accepted result
   typedef struct {
@@ -229,8 +240,9 @@
   // Tile memory side
   int flush_percent;
   int flush_hold_until;
-  bit flush_hold_last;                 // holds each tile's last flush beat
   int flush_period;
+  bit hold_last_flush;
+  int last_flush_cycle;
   int tile_done_cycle [$];
   int last_result_cycle [2][1024];
   longint flush_latency_sum;
@@ -742,6 +754,7 @@
     if ({got[31:10], got[7:0]} !== {r_expected[31:10], r_expected[7:0]}) begin
       fail($sformatf("STATUS read %h, expected %h in bits other than 9:8", got, r_expected));
     end
+    flag_reads[got[6] === 1'b1]++;
     matched = 0;
     for (int c = r_history_from; c <= cycle; c++) begin
       if (c >= 0 && open_history[c % 64] === got[9:8]) matched = 1;
@@ -1016,12 +1029,13 @@
       add_tile();
     end
 
-    if (core_quiet || core_rst_n !== 1'b1) begin
+    if (core_quiet || (core_rst_n !== 1'b1 && !offer_in_reset)) begin
       rast_valid = 0;
       res_valid = '0;
     end else begin
       // Raster
-      if (!rast_valid && raster_queue.size() != 0 && cycle > last_raster_cycle + raster_queue[0].gap) begin
+      if (!rast_valid && raster_queue.size() != 0 && cycle > last_raster_cycle + raster_queue[0].gap
+          && cycle >= raster_hold_until) begin
         rast_valid = 1;
         rast_data = raster_queue[0].data;
       end
@@ -1071,7 +1085,8 @@
     if (!first_reset_done || flush_hold_until > cycle) flush_ready = 0;
     else if (flush_period > 0) flush_ready = (cycle % flush_period == 0);
     else flush_ready = chance(flush_percent);
-    if (flush_hold_last && model.flush_beat == 511) flush_ready = 0;
+    if (hold_last_flush && flush_after[272] === 1'b1 && flush_after[0] === 1'b1 && cycle != last_flush_cycle)
+      flush_ready = 0;
 
     // A probe closes once its window has passed
     if (probe_queue.size() != 0 && probe_open_cycle >= 0 && cycle >= probe_open_cycle + probe_queue[0].window) begin
@@ -1118,6 +1133,16 @@
     end
   endfunction
 
+  // Whether a domain's logic takes its reset at this edge: from the fifth edge after its pin
+  // falls to the fourth after it rises
+  function automatic bit core_logic_reset();
+    return core_fall_edge >= 5 || (core_rise_edge >= 1 && core_rise_edge <= 4);
+  endfunction
+
+  function automatic bit cfg_logic_reset();
+    return cfg_fall_edge >= 5 || (cfg_rise_edge >= 1 && cfg_rise_edge <= 4);
+  endfunction
+
   // The model follows each domain into reset once its logic is held there
   function automatic void reset_actions();
     if (core_fall_edge >= 0 && core_fall_edge == core_quiet_edge) begin
@@ -1135,6 +1160,7 @@
         core_fall_edge = 0;
         core_rise_edge = -1;
         core_quiet_edge = random_below(4);
+        if (quiet_edge >= 0) core_quiet_edge = quiet_edge;
         if (core_quiet_edge == 0) begin
           core_quiet = 1;
           clear_core_traffic();
@@ -1199,11 +1225,13 @@
       reset_edge_checks();
       if (core_rst_n === 1'b1 || core_fall_edge <= 5) core_edge();
       if (cfg_edge) axi_edge();
+      model.clock_flushing(flushing_condition, cfg_edge, core_logic_reset(), cfg_logic_reset());
       reset_actions();
       open_history[cycle % 64] = {model.open[1], model.open[0]};
 
       // Next inputs
       core_drive();
+      flushing_condition = model.target_flushing(rast_valid);
       texture_drive();
       if (cfg_edge) axi_drive();
       cfg_clk_en = ~cfg_clk_en;
@@ -1272,6 +1300,8 @@
     $display("results %0d, flush beats %0d, tiles %0d, texture beats %0d, AXI reads %0d writes %0d",
              results_accepted, model.beats_flushed, model.tiles_completed, tex_beats_checked,
              axi_reads_done, axi_writes_done);
+    $display("cycles %0d; STATUS reads with bit 6 clear %0d, set %0d; conditions handed over %0d, %0d of them at a clear",
+             cycle, flag_reads[0], flag_reads[1], model.flushing_handovers, model.flushing_set_at_clear);
     $display("errors counted: light %0d tile %0d undeclared %0d unexpected %0d duplicate %0d raster %0d",
              model.errors_total[0], model.errors_total[1], model.errors_total[2],
              model.errors_total[3], model.errors_total[4], model.errors_total[5]);
@@ -1380,6 +1410,8 @@
       wait_axi();
       axi_write(ADDR_CONTROL, 0);
       axi_read(ADDR_COUNTER);
+      if (round % 2 == 0) axi_write(ADDR_STATUS, 32'h40);
+      axi_read(ADDR_STATUS);
       wait_axi();
       ticks(random_below(2));
 
@@ -1392,6 +1424,7 @@
       if (core) core_pin_next = 0;
       if (cfg) cfg_pin_next = 0;
       tick();
+      if (round % 2 == 1) axi_write(ADDR_STATUS, 32'h40);
       axi_read(ADDR_CONTROL);
       axi_read(ADDR_STATUS);
       ticks(15);
@@ -1416,6 +1449,202 @@
     tiles_to_feed = 2;
   endtask
 
+  // STATUS bit 6 (TARGET_FLUSHING). check_read compares every read with the model, and the
+  // cases below also compare it with what the case itself sets up
+  function automatic void check_flag(int label, bit expected, string what);
+    axi_result_t found;
+    if (!find_result(label, found)) fail($sformatf("no STATUS read %s", what));
+    else if (found.data[6] !== expected)
+      fail($sformatf("STATUS bit 6 read %b %s, expected %b", found.data[6], what, expected));
+  endfunction
+
+  task automatic expect_flag(bit expected, string what);
+    flag_label++;
+    axi_read(ADDR_STATUS, flag_label);
+    wait_axi();
+    check_flag(flag_label, expected, what);
+  endtask
+
+  // A tile of one empty quad, which only its flush keeps open
+  function automatic void add_flush_tile();
+    logic [7:0] masks [4][MASK_LIGHTS];
+    foreach (masks[p, l]) masks[p][l] = '0;
+    tiles_generated++;
+    void'(push_quad(0, new_tag(bench_next_buffer), 1'b1, masks, 0));
+    bench_next_buffer = 1 - bench_next_buffer;
+  endfunction
+
+  // Tile n's last flush beat waits at the port and tile n + 1 has been taken
+  task automatic wait_flush_held();
+    while (!(flush_after[272] === 1'b1 && flush_after[0] === 1'b1 && raster_queue.size() == 0 && !rast_valid)) tick();
+    ticks(4);
+  endtask
+
+  // Tile n's last flush beat waits at the port and the first beat of tile n + 2 waits for its
+  // buffer
+  task automatic wait_beat_waiting();
+    while (!(flush_after[272] === 1'b1 && flush_after[0] === 1'b1 && rast_valid && !model.declaring)) tick();
+    ticks(8);
+  endtask
+
+  // The held last flush beat goes at the next edge
+  task automatic release_last_flush();
+    last_flush_cycle = cycle + 1;
+    ticks(2);
+  endtask
+
+  // Conditions of one cycle. Tile n's last flush beat is released in cycle release_cycle, so
+  // that the decoder still holds the buffer in the next cycle only, and tile n + 2's beat is
+  // first offered offset cycles after that one. phase is cfg_clk_en in that cycle: with 0 the
+  // edge after the one that ends it is a cfg_clk edge, which comes too early for the flag, so
+  // that flushing_seen must hold it over one more edge. A clear of bit 6 is queued clear_lead
+  // cycles before the release, unless clear_lead is negative
+  task automatic flag_cycle_case(int offset, bit phase, int clear_lead);
+    int release_cycle;
+    int met = model.flushing_set_at_clear;
+    string what;
+
+    wait_flush_held();
+    axi_write(ADDR_STATUS, 32'h40);
+    expect_flag(0, "before a condition of one cycle");
+    raster_hold_until = 1 << 30;
+    add_flush_tile();
+    release_cycle = cycle + 8;
+    if ((cfg_clk_en ^ 1'((release_cycle + 1 - cycle) % 2)) != phase) release_cycle++;
+    last_flush_cycle = release_cycle;
+    raster_hold_until = release_cycle + 1 + offset;
+    if (clear_lead >= 0) begin
+      while (cycle < release_cycle - clear_lead) tick();
+      axi_write(ADDR_STATUS, 32'h40);
+    end
+    while (cycle < release_cycle + 16) tick();
+    raster_hold_until = 0;
+
+    what = $sformatf("after a beat offered %0d cycles after the decoder's last flushing cycle, cfg_clk_en %b, clear %0d cycles ahead",
+                     offset, phase, clear_lead);
+    if (clear_lead < 0) expect_flag(offset <= 0, what);
+    else if (model.flushing_set_at_clear != met) expect_flag(1, what);
+    else expect_flag(model.flushing_status, what);
+  endtask
+
+  // A reset of one domain or both, with the pins low for a number of cycles
+  task automatic reset_pins(bit core, bit cfg, int cycles);
+    if (core) core_pin_next = 0;
+    if (cfg) cfg_pin_next = 0;
+    ticks(cycles);
+    core_pin_next = 1;
+    cfg_pin_next = 1;
+  endtask
+
+  // A chain of one-quad tiles whose last flush beats wait for the case: a beat waiting for a
+  // flushing buffer across clears and writes that must not clear, with count_en at 0; one-cycle
+  // conditions; and a reset of each domain alone. Accesses queued inside a reset wait in the
+  // master and go in the first cycle after it
+  task automatic test_flag();
+    axi_result_t found;
+
+    drain();
+    flush_percent = 100;
+    axi_write(ADDR_STATUS, 32'h7F);
+    expect_flag(0, "after a clear with the block idle");
+    axi_write(ADDR_CONTROL, 32'h0);
+    hold_last_flush = 1;
+    last_flush_cycle = -1;
+    add_flush_tile();
+    add_flush_tile();
+    add_flush_tile();
+    wait_beat_waiting();
+    expect_flag(1, "while a beat waits for a flushing buffer");
+    flag_label++;
+    axi_read_write(ADDR_STATUS, ADDR_STATUS, 32'h40, 4'h1, flag_label);
+    wait_axi();
+    if (!find_result(flag_label, found) || found.data[6] !== 1'b1) fail("STATUS bit 6 did not read 1 at its own clear");
+    expect_flag(1, "after a clear while the beat still waits");
+    release_last_flush();
+    while (raster_queue.size() != 0) tick();
+    ticks(8);
+    expect_flag(1, "once the beat has been taken");
+    axi_write(ADDR_STATUS, 32'h40, 4'b1110);
+    expect_flag(1, "after a write of 1 without axi_wstrb[0]");
+    axi_write(ADDR_STATUS, 32'hBF);
+    expect_flag(1, "after a write of 0 to it");
+    axi_write(ADDR_STATUS, 32'h40);
+    expect_flag(0, "after a clear with no beat waiting");
+    ticks(40);
+    expect_flag(0, "40 cycles after that clear");
+    axi_write(ADDR_CONTROL, 32'h1);
+
+    // One cycle, taken at the next cfg_clk edge or held over one core_clk edge, none once the
+    // buffer is free, and clears around the edge that takes it
+    flag_cycle_case(0, 1'b1, -1);
+    flag_cycle_case(0, 1'b0, -1);
+    flag_cycle_case(1, 1'b0, -1);
+    flag_cycle_case(0, 1'b0, 2);
+    flag_cycle_case(0, 1'b1, 2);
+    if (model.flushing_set_at_clear == 0) fail("no condition of one cycle met a clear of bit 6 at its cfg_clk edge");
+
+    // A cfg_clk reset while a beat waits: the bit is set again right after it. Then a cfg_clk
+    // reset in which the beat goes in: what the core side holds then is lost
+    add_flush_tile();
+    wait_beat_waiting();
+    cfg_pin_next = 0;
+    ticks(2);
+    flag_label++;
+    axi_read(ADDR_STATUS, flag_label);
+    ticks(20);
+    cfg_pin_next = 1;
+    wait_axi();
+    check_flag(flag_label, 1'b1, "in the first cycle after a cfg_clk reset while a beat still waits");
+    cfg_pin_next = 0;
+    ticks(8);
+    release_last_flush();
+    ticks(14);
+    flag_label++;
+    axi_read(ADDR_STATUS, flag_label);
+    cfg_pin_next = 1;
+    wait_axi();
+    check_flag(flag_label, 1'b0, "in the first cycle after a cfg_clk reset in which the beat went in");
+
+    // A core_clk reset alone keeps the bit, and the first beat after it cannot set it again
+    add_flush_tile();
+    wait_beat_waiting();
+    reset_pins(1, 0, 20);
+    add_flush_tile();
+    ticks(12);
+    expect_flag(1, "after a core_clk reset alone");
+    axi_write(ADDR_STATUS, 32'h40);
+    expect_flag(0, "after a clear that follows a core_clk reset");
+
+    // The core logic takes its reset at the fifth edge after the pin falls, so a condition in
+    // cycle 2 after the fall, registered at edge 3, is lost unless edge 5 is a cfg_clk edge,
+    // which takes it
+    for (int trial = 0; trial < 2; trial++) begin
+      bit cfg_at_five = trial;
+      add_flush_tile();
+      wait_flush_held();
+      axi_write(ADDR_STATUS, 32'h40);
+      expect_flag(0, "before a core_clk reset");
+      raster_hold_until = 1 << 30;
+      add_flush_tile();
+      if (cfg_clk_en != cfg_at_five) tick();
+      offer_in_reset = 1;
+      quiet_edge = 8;
+      core_pin_next = 0;
+      raster_hold_until = cycle + 2;
+      ticks(20);
+      core_pin_next = 1;
+      ticks(40);
+      offer_in_reset = 0;
+      quiet_edge = -1;
+      raster_hold_until = 0;
+      expect_flag(cfg_at_five, $sformatf("after a core_clk reset with a condition in cycle 2 after the pin fell, edge 5 %s",
+                                         cfg_at_five ? "a cfg_clk edge" : "not a cfg_clk edge"));
+      add_flush_tile();
+    end
+    hold_last_flush = 0;
+    drain();
+  endtask
+
   // Registers and their access rules
   task automatic test_axi();
     axi_result_t found;
@@ -1454,7 +1683,7 @@
     ticks(64);
     for (int a = 12'h008; a <= 12'h024; a += 4) axi_read(12'(a));
 
-    // RW1C only through byte lane 0; bits 9:8 and 6 are not writable
+    // RW1C only through byte lane 0; bits 9:8 are not writable
     axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
     axi_read(ADDR_STATUS);
     axi_write(ADDR_STATUS, 32'h0000_0301);
@@ -1502,6 +1731,9 @@
         else axi_write(ADDR_STATUS, 32'h0, 4'h1, 0, 0, 50);
       end
     end
+
+    // STATUS bit 6 of A1
+    test_flag();
   endtask
 
   // Dropped results and beats, their counts and sticky bits. Four quad rows give each tile
@@ -2091,9 +2323,9 @@
   endtask
 
   // Write-port order. Slices 2c and 2c + 1 own columns 2qx and 2qx + 1 of the quads with
-  // qx mod 4 = c, and each lane of a slice writes every declaration that the slice takes. The
-  // case floods a lane of a slice while that slice receives declarations, and a lane of the
-  // slice beside it. Each tile of declarations is also the source of the next phase's results
+  // qx mod 4 = c. The cases feed lane ORDER_LIGHT of slice 0 or 2 while that slice receives
+  // declarations, and lane 0 of the slice beside it. Each tile of declarations is also the
+  // source of the next case's results
   localparam int ORDER_LIGHT = LIGHTS - 1;
   localparam int ORDER_RESULTS = 128;
 
@@ -2101,18 +2333,15 @@
   ray_item_t order_side_items [$];
   logic [5:0] order_tag;
 
-  // A tile of the quads with qx mod 4 = slice / 2 in quad rows 0 to rows - 1, and with
-  // empty_column set, the empty quads of that column too. The quads of the slice's column
-  // numbered first to last expect lane_mask in lane light of slice slice and side_mask in lane
-  // side_light of the slice beside it (slice ^ 1), and every other record is empty. The results
-  // go to order_lane_items and order_side_items, and the number of the tile's first beat is
-  // returned
-  function automatic int add_order_tile(int rows, int slice, int light, int first, int last, logic [7:0] lane_mask,
-                                        int side_light, logic [7:0] side_mask, int empty_column = -1);
+  // A tile of the quads with qx mod 4 = column in quad rows 0 to rows - 1, and with
+  // empty_column set, the empty quads of that column too. The quads of column numbered first
+  // to last expect lane_mask in lane ORDER_LIGHT of slice 2 column and side_mask in lane 0 of
+  // the slice beside it, and every other record is empty. The results go to
+  // order_lane_items and order_side_items, and the number of the tile's first beat is returned
+  function automatic int add_order_tile(int rows, int column, int first, int last, logic [7:0] lane_mask,
+                                        logic [7:0] side_mask, int empty_column = -1);
     int buffer = bench_next_buffer;
     int first_beat = beats_queued;
-    int column = slice / 2;
-    int dx = slice % 2;
 
     order_tag = new_tag(buffer);
     bench_next_buffer = 1 - buffer;
@@ -2127,10 +2356,10 @@
       if (q % 4 != column && q % 4 != empty_column) continue;
       foreach (masks[p, l]) masks[p][l] = '0;
       if (chosen) begin
-        masks[dx][light] = lane_mask;
-        masks[2 + dx][light] = lane_mask;
-        masks[1 - dx][side_light] = side_mask;
-        masks[3 - dx][side_light] = side_mask;
+        masks[0][ORDER_LIGHT] = lane_mask;
+        masks[2][ORDER_LIGHT] = lane_mask;
+        masks[1][0] = side_mask;
+        masks[3][0] = side_mask;
       end
       beat = push_quad(q, order_tag, q == 16 * rows - 4 + (column > empty_column ? column : empty_column), masks, 0);
       for (int k = 0; k < 32 && chosen; k++) begin
@@ -2138,8 +2367,8 @@
         int s = k % 8;
         ray_item_t item;
         if (!(side ? side_mask[s] : lane_mask[s])) continue;
-        item.data = make_result(2 * (q % 16) + (side ? 1 - dx : dx), 2 * (q / 16) + (k / 8) % 2,
-                                side ? side_light : light, s, chance(50), random_distance(), order_tag);
+        item.data = make_result(2 * (q % 16) + side, 2 * (q / 16) + (k / 8) % 2, side ? 0 : ORDER_LIGHT, s,
+                                chance(50), random_distance(), order_tag);
         item.beat = beat;
         item.gap = 0;
         if (side) order_side_items.push_back(item);
@@ -2202,305 +2431,195 @@
     return longest;
   endfunction
 
-  // Write-port order of A0. Declarations take a lane's write port ahead of its merges, so the
-  // raster port goes on taking beats while one lane merges a result every cycle. A0 waits at
-  // most 2 cycles between beats here. A lane that lets its merges go first stalls the port for
-  // 40 cycles or more once the slice's credits run out, so the limit sits well between the two
-  localparam int ORDER_WAIT_LIMIT = 12;
-
-  // Phase 1 feeds lane ORDER_LIGHT of slice 0 from port 0 alone. Each later phase floods one
-  // lane from ports 0 and 1 and a lane of the slice beside it from ports 2 and 3, while the
-  // next tile declares their column. There are 2 x LIGHTS phases a column: ports 0 and 1 take
-  // each lane of both slices in turn, from the last light down, and ports 2 and 3 the lane of
-  // the next light (light 0 after the last) in the other slice. Every lane is so flooded in two
-  // phases, and from three lights on beside two different lanes, so a lane that lets its
-  // merges go first is the one lane that its failing phases share
-  localparam int ORDER_PHASES = 1 + SLICES * LIGHTS;
-
-  // The lanes that phase floods from ports 0 and 1 (slice, light) and from ports 2 and 3
-  // (slice ^ 1, side_light), from phase 2 on
-  function automatic void order_lanes(int phase, output int slice, output int light, output int side_light);
-    int j = phase - 2;
-    int r = j % (2 * LIGHTS);
-    slice = 2 * (j / (2 * LIGHTS)) + r % 2;
-    light = LIGHTS - 1 - r / 2;
-    side_light = (light + 1) % LIGHTS;
-  endfunction
-
-  // Each phase declares a tile meanwhile, whose beats must all be taken before the last result
-  // of each flooded lane. The tile's own column holds the next phase's results, and the empty
-  // quads of this phase's column follow where the two differ
-  task automatic order_a0_case();
+  // One result a cycle on port 0 keeps one result in slice 0's lane. The stream's first
+  // declaration meets one and then two waiting and is written, which leaves three waiting, and
+  // every later declaration waits for the merges while the results last. The lane then holds
+  // the slice's four credits, one more quad fills the raster decoder's buffer, and the raster
+  // port has taken 2 x 6 = 12 beats of the stream when it stops. The results come in sample
+  // order, so that no release takes the read slot and empties E2 until the last ones
+  task automatic order_switch_case();
     logic [5:0] lane_tag;
-    int slice;
-    int light;
-    int side_light;
-    int next_slice;
-    int next_light;
-    int next_side_light;
     int first_beat;
     int cycles [$];
-    int side [$];
-    int last_result;
     int taken;
     int gap;
     int gap_end;
-    string lanes;
-    int failed_phases [$];
-    int failed_count [int];
-
-    for (int phase = 1; phase <= ORDER_PHASES; phase++) begin
-      if (phase == 1) begin
-        slice = 0;
-        light = ORDER_LIGHT;
-        side_light = 0;
-        side_ports = 4'b1110;
-        void'(add_order_tile(2, slice, light, 0, 255, 8'hFF, side_light, 8'h00));
-        lane_tag = order_tag;
-        launch_order_results(order_lane_items, ray_queue, beats_queued - 1);
-        result_log.delete();
-        log_results = 1;
-        while (beats_accepted < beats_queued) tick();
-        ticks(40);
-      end else begin
-        lane_tag = order_tag;
-        side_ports = 4'b1100;
-        launch_order_results(order_lane_items, ray_queue, beats_queued);
-        launch_order_results(order_side_items, side_queue, beats_queued);
-        result_log.delete();
-      end
-
-      // The next phase's tile, and after the last phase one for lane ORDER_LIGHT of slice 0
-      if (phase < ORDER_PHASES) order_lanes(phase + 1, next_slice, next_light, next_side_light);
-      else begin
-        next_slice = 0;
-        next_light = ORDER_LIGHT;
-        next_side_light = 0;
-      end
-      first_beat = add_order_tile(4, next_slice, next_light, 0, 7, 8'hFF, next_side_light,
-                                  phase < ORDER_PHASES ? 8'hFF : 8'h00,
-                                  next_slice / 2 != slice / 2 ? slice / 2 : -1);
-      while (ray_queue.size() != 0 || side_queue.size() != 0 || res_valid != '0) tick();
-      ticks(60);
 
-      lane_cycles(lane_tag, slice, light, cycles);
-      lane_cycles(lane_tag, slice ^ 1, side_light, side);
-      lanes = phase == 1 ? $sformatf("slice %0d lane %0d from port 0", slice, light)
-                         : $sformatf("slice %0d lane %0d from ports 0 and 1 and slice %0d lane %0d from ports 2 and 3",
-                                     slice, light, slice ^ 1, side_light);
-      if (cycles.size() != ORDER_RESULTS || side.size() != (phase == 1 ? 0 : ORDER_RESULTS)) begin
-        fail($sformatf("write order phase %0d, %s: %0d and %0d results taken", phase, lanes, cycles.size(),
-                       side.size()));
-      end else begin
-        last_result = (side.size() != 0 && side[$] < cycles[$]) ? side[$] : cycles[$];
-        taken = beats_taken(first_beat, beats_queued - 1, 0, last_result);
-        gap = longest_gap(first_beat, beats_queued - 1, 0, cycle, gap_end);
-        $display("write order phase %0d, %s: %0d of %0d beats taken by the floods' last result, %0d results in %0d cycles, longest raster wait %0d cycles",
-                 phase, lanes, taken, beats_queued - first_beat, ORDER_RESULTS, cycles[$] - cycles[0], gap);
-        if (taken != beats_queued - first_beat || gap > ORDER_WAIT_LIMIT) begin
-          failed_phases.push_back(phase);
-          failed_count[8 * slice + light]++;
-          if (phase > 1) failed_count[8 * (slice ^ 1) + side_light]++;
-        end
-        if (taken != beats_queued - first_beat)
-          fail($sformatf("write order phase %0d, %s: raster port took %0d of %0d beats by the floods' last result, so merges went first",
-                         phase, lanes, taken, beats_queued - first_beat));
-        if (gap > ORDER_WAIT_LIMIT)
-          fail($sformatf("write order phase %0d, %s: raster port waited %0d cycles while the lanes merged, limit %0d",
-                         phase, lanes, gap, ORDER_WAIT_LIMIT));
-      end
-      slice = next_slice;
-      light = next_light;
-      side_light = next_side_light;
-    end
-
-    // The lanes flooded in every failing phase
-    if (failed_phases.size() > 1) begin
-      string phases = $sformatf("%0d", failed_phases[0]);
-      string shared = "";
-      for (int i = 1; i < failed_phases.size(); i++) phases = $sformatf("%s, %0d", phases, failed_phases[i]);
-      foreach (failed_count[lane]) begin
-        if (failed_count[lane] != failed_phases.size()) continue;
-        if (shared.len() != 0) shared = {shared, " and "};
-        shared = {shared, $sformatf("slice %0d lane %0d", lane / 8, lane % 8)};
-      end
-      if (shared.len() == 0) shared = "no one lane";
-      fail($sformatf("write order: merges went first in %s, flooded in each of the failing phases %s", shared, phases));
-    end
+    side_ports = 4'b1110;
+    first_beat = add_order_tile(2, 0, 0, 255, 8'hFF, 8'h00);
+    lane_tag = order_tag;
+    launch_order_results(order_lane_items, ray_queue, beats_queued - 1);
+    result_log.delete();
+    log_results = 1;
+    while (beats_accepted < beats_queued) tick();
+    ticks(40);
 
-    // Results of the last tile
+    first_beat = add_order_tile(4, 0, 0, 7, 8'hFF, 8'hFF);
+    while (ray_queue.size() != 0 || res_valid != '0) tick();
+    ticks(60);
+    lane_cycles(lane_tag, 0, ORDER_LIGHT, cycles);
+    taken = beats_taken(first_beat, beats_queued - 1, 0, cycles[$] - 20);
+    gap = longest_gap(first_beat, beats_queued - 1, 0, cycle, gap_end);
+    if (cycles.size() != ORDER_RESULTS) fail($sformatf("%0d results of the lane taken, %0d sent", cycles.size(), ORDER_RESULTS));
+    if (taken != 12)
+      fail($sformatf("raster port took %0d beats while one result a cycle fed the lane, expected 12", taken));
+    if (gap < 40) fail($sformatf("raster port waited at most %0d cycles while one result a cycle fed the lane", gap));
+    $display("write order, one result a cycle: %0d beats taken, raster port waited %0d cycles, until %0d cycles after the last result",
+             taken, gap, gap_end - cycles[$]);
     log_results = 0;
-    side_ports = '0;
-    foreach (order_lane_items[k]) ray_queue.push_back(order_lane_items[k]);
-    drain();
   endtask
 
-  // A result that reaches E2 after its tile has closed, once the next tile of the same buffer
-  // has declared its word. Tile T expects sample 0 of light 0 at pixel (0, 0), in slice 0, and
-  // gets it. Tile U, in the other buffer, expects every sample of light 0 at pixels (0, 0) and
-  // (0, 1), and tile T2, in T's buffer again, expects sample 0 at (0, 0). T's last flush beat
-  // is held while seven results of U enter lane 0 of slice 0, and then a second copy of T's
-  // sample, alone in the next cycle, so that it is the last in the lane's queue. The beat goes
-  // as the copy leaves the arbiter, T2 declares (0, 0) while the copy still waits, and the
-  // copy meets T2's tag and T2's fresh record in E2. By the drop checks in E2 (specification,
-  // "Slice: merge lane") the slice drops it as a tile error, where the model, which takes each
-  // result at its port, counts a duplicate of T. The case moves that count and reads the
-  // counters. A lane that did not drop a stale result here would neither drop nor merge it
-  localparam int STALE_AHEAD = 7;
+  // Ports 0 and 1 flood slice 0's lane with 128 results of the previous tile while the next
+  // tile declares slice 0's column, and slice 2's with the next case's results. The lane keeps
+  // three waiting and merges one result a cycle, so its declarations wait, the slice's
+  // credits run out and the raster port stalls until the flood ends. Ports 2 and 3 feed slice
+  // 1's lane 0 meanwhile
+  task automatic order_flood_case();
+    logic [5:0] flood_tag = order_tag;
+    int stream_first;
+    int cycles [$];
+    int side [$];
+    int gap;
+    int gap_end;
 
-  task automatic stale_tag_case();
-    logic [7:0] masks [4][MASK_LIGHTS];
-    logic [5:0] tags [3];
-    logic [39:0] copy;
-    ray_item_t fill [$];
-    int quad_beat [3];
-    bit sticky;
-    int unsigned counter;
-    int unsigned total;
-    bit copy_taken;
-    int completed;
+    side_ports = 4'b1100;
+    launch_order_results(order_lane_items, ray_queue, beats_queued);
+    launch_order_results(order_side_items, side_queue, beats_queued);
+    stream_first = add_order_tile(4, 1, 0, 7, 8'hFF, 8'h00, 0);
+    result_log.delete();
+    log_results = 1;
+    while (ray_queue.size() != 0 || side_queue.size() != 0 || res_valid != '0) tick();
+    ticks(60);
 
-    drain();
-    for (int t = 0; t < 3; t++) begin
-      tags[t] = new_tag(bench_next_buffer);
-      bench_next_buffer = 1 - bench_next_buffer;
-      tiles_generated++;
-      foreach (masks[p, l]) masks[p][l] = '0;
-      masks[0][0] = (t == 1) ? 8'hFF : 8'h01;
-      masks[2][0] = (t == 1) ? 8'hFF : 8'h00;
-      quad_beat[t] = push_quad(0, tags[t], 1'b1, masks, 0);
-    end
-    for (int k = 0; k < 16; k++) begin
-      ray_item_t item;
-      item.data = make_result(0, k / 8, 0, k % 8, 1'b1, random_distance(), tags[1]);
-      item.beat = quad_beat[1];
-      item.gap = 0;
-      fill.push_back(item);
+    lane_cycles(flood_tag, 0, ORDER_LIGHT, cycles);
+    lane_cycles(flood_tag, 1, 0, side);
+    gap = longest_gap(stream_first, beats_queued - 1, 0, cycle, gap_end);
+    if (cycles.size() != ORDER_RESULTS || side.size() != ORDER_RESULTS) begin
+      fail($sformatf("%0d and %0d results of the two lanes taken, %0d each sent", cycles.size(), side.size(), ORDER_RESULTS));
+    end else begin
+      if (cycles[$] - cycles[0] > ORDER_RESULTS + 8)
+        fail($sformatf("the flooded lane took %0d cycles for %0d results, so declarations went first",
+                       cycles[$] - cycles[0], ORDER_RESULTS));
+      if (side[$] - side[0] > ORDER_RESULTS + 8)
+        fail($sformatf("the lane beside took %0d cycles for %0d results", side[$] - side[0], ORDER_RESULTS));
+      if (gap < 80) fail($sformatf("raster port waited at most %0d cycles during the flood", gap));
+      if (gap_end < cycles[$] - 24 || gap_end > cycles[$] + 24)
+        fail($sformatf("raster port took beats again %0d cycles after the flood's last result", gap_end - cycles[$]));
+      $display("write order, flood: %0d results in %0d cycles, raster port waited %0d cycles, until %0d cycles after the last result",
+               ORDER_RESULTS, cycles[$] - cycles[0], gap, gap_end - cycles[$]);
     end
+    log_results = 0;
+  endtask
 
-    // T's sample, and T's flush up to its last beat
-    flush_hold_last = 1;
-    push_result(make_result(0, 0, 0, 0, 1'b1, random_distance(), tags[0]), quad_beat[0]);
-    while (!(model.flush_beat == 511 && flush_before[272] === 1'b1 && beats_accepted > quad_beat[1])) tick();
-    ticks(4);
+  // The accepted result equal to data, or -1
+  function automatic int accepted_cycle(logic [39:0] data);
+    foreach (result_log[i]) if (result_log[i].data == data) return result_log[i].cycle;
+    return -1;
+  endfunction
+
+  // One round of a flood on slice 2's lane with, among the flood's results, a sample of row 0
+  // of the quad in entry 3 of the lane's declaration queue and later one of row 1. Once such
+  // a result is at the head of the ingress queue, E0 waits for its declaration, E1 and E2
+  // empty, the ingress queue fills to eight, and the waiting declarations take the write port
+  // one after another while the result's word moves down to entry 0. The raster port goes on
+  // until the lane merges again ahead of the next declarations. The stream's quads 0 to 7 carry
+  // lane_mask, so that the stream is the next round's flood
+  task automatic order_entry_round(ref ray_item_t flood [$], input logic [5:0] flood_tag, logic [7:0] lane_mask);
+    ray_item_t rest [$];
+    ray_item_t held [2];
+    int stream_first;
+    int cycles [$];
 
-    // Seven results of U, four and three, then the copy. The ports take them at the next three
-    // edges, and the last flush beat goes at the edge after the copy's
-    copy = make_result(0, 0, 0, 0, 1'b1, random_distance(), tags[0]);
-    for (int k = 0; k < STALE_AHEAD; k++) ray_queue.push_back(fill.pop_front());
-    push_result(copy, -1, 1);
-    sticky = model.sticky[ERR_DUPLICATE];
-    counter = model.counter[ERR_DUPLICATE];
-    total = model.errors_total[ERR_DUPLICATE];
-    completed = model.tiles_completed;
+    stream_first = add_order_tile(4, 1, 0, 7, lane_mask, 8'h00);
+    foreach (order_lane_items[k]) begin
+      logic [39:0] data = order_lane_items[k].data;
+      if (data[RES_SAMPLE +: 3] == 0 && data[RES_X +: 5] == 26 && data[RES_Y +: 5] == 0) held[0] = order_lane_items[k];
+      else if (data[RES_SAMPLE +: 3] == 0 && data[RES_X +: 5] == 26 && data[RES_Y +: 5] == 3) held[1] = order_lane_items[k];
+      else rest.push_back(order_lane_items[k]);
+    end
+    foreach (flood[k]) begin
+      flood[k].beat = stream_first;
+      ray_queue.push_back(flood[k]);
+      if (k == 47) ray_queue.push_back(held[0]);
+      if (k == 95) ray_queue.push_back(held[1]);
+    end
     result_log.delete();
     log_results = 1;
-    ticks(3);
-    flush_hold_last = 0;
     while (ray_queue.size() != 0 || res_valid != '0) tick();
-    ticks(40);
+    ticks(60);
+
+    lane_cycles(flood_tag, 2, ORDER_LIGHT, cycles);
+    if (cycles.size() != flood.size()) fail($sformatf("%0d flood results taken, %0d sent", cycles.size(), flood.size()));
+    for (int i = 0; i < 2; i++) begin
+      int taken = accepted_cycle(held[i].data);
+      int previous = -1;
+      int resume = -1;
+      for (int b = stream_first; b < beats_queued; b++) begin
+        if (!beat_cycle_of.exists(b)) continue;
+        if (beat_cycle_of[b] <= taken) previous = beat_cycle_of[b];
+        else if (resume < 0) resume = beat_cycle_of[b];
+      end
+      if (taken < 0 || previous < 0 || resume < 0) fail($sformatf("the result for row %0d of a waiting quad or the beats around it were not taken", i));
+      else if (resume - previous < 20 || resume > taken + 40)
+        fail($sformatf("raster port waited %0d cycles and went on %0d cycles after a result for row %0d of a waiting quad",
+                       resume - previous, resume - taken, i));
+      else $display("write order, entry 3 row %0d: raster port waited %0d cycles and went on %0d cycles after the result",
+                    i, resume - previous, resume - taken);
+    end
     log_results = 0;
-    foreach (result_log[i]) if (result_log[i].data == copy) copy_taken = 1;
-    if (result_log.size() != STALE_AHEAD + 1 || !copy_taken || model.tiles_completed != completed + 1)
-      fail($sformatf("stale tag: %0d of %0d results taken, the copy %0d times, and %0d tiles closed",
-                     result_log.size(), STALE_AHEAD + 1, copy_taken, model.tiles_completed - completed));
-
-    // The slice drops the copy as a tile error
-    model.sticky[ERR_DUPLICATE] = sticky;
-    model.counter[ERR_DUPLICATE] = counter;
-    model.errors_total[ERR_DUPLICATE] = total;
-    model.error(ERR_TILE);
-    axi_read(ADDR_COUNTER + 4 * ERR_TILE);
-    axi_read(ADDR_COUNTER + 4 * ERR_DUPLICATE);
-    axi_read(ADDR_STATUS);
-    wait_axi();
+    flood = rest;
+  endtask
 
-    // The rest of U, and T2's sample
-    foreach (fill[k]) ray_queue.push_back(fill[k]);
-    push_result(make_result(0, 0, 0, 0, 1'b1, random_distance(), tags[2]), quad_beat[2]);
-    drain(5000);
-  endtask
-
-  // A result of tile T in E1 of lane 0, slice 0, in the very cycle that T2, the next tile of
-  // T's buffer, pushes the declaration of its pixel under T's own tag. T and T2 expect sample 0
-  // of light 0 at pixel (8, 0), word 1 of slice 0, and tile U in the other buffer expects every
-  // sample of light 0 at (0, 0) and (0, 1). T's last flush beat is held while five results of U
-  // and then a second copy of T's sample enter the lane, and goes as the copy leaves the
-  // arbiter. The push makes the copy declared in E1, but E2 still holds T's record, because
-  // T2's declaration of the word is written at the edge that ends the copy's E2 cycle. The
-  // slice therefore drops the copy as a duplicate of T, as the model counts it at the port, and
-  // T2's own result merges. A lane that misses the push drops the copy as undeclared.
-  //
-  // The case passes only in that cycle. A copy one cycle early is undeclared, and one a cycle
-  // late merges into T2's new record, which the model does not predict. The copy and T2's
-  // result carry different distances, so that a late copy shows in T2's flush beat.
-  localparam int REUSE_AHEAD = 5;
+  // Two rounds, so that the waiting declarations are in both buffers
+  task automatic order_entry_case();
+    ray_item_t flood [$];
+    logic [5:0] flood_tag = order_tag;
+
+    side_ports = 4'b1100;
+    flood = order_lane_items;
+    sample_major(flood);
+    order_entry_round(flood, flood_tag, 8'hFF);
+    flood_tag = order_tag;
+    sample_major(flood);
+    order_entry_round(flood, flood_tag, 8'h01);
+    foreach (flood[k]) ray_queue.push_back(flood[k]);
+    side_ports = '0;
+    drain();
+  endtask
 
-  task automatic reused_tag_case();
+  // Review case S2. A tile fills slice 0's records of quad row 0 with results, and the tile two
+  // later in the same buffer declares quad rows 0 and 1 empty, but for 16 samples in the row 1
+  // pixels of quads 0 and 4 in lane ORDER_LIGHT. Their results reach the lane just as quad 8
+  // is declared, so that quad 8's empty declaration waits behind their merges while the flush
+  // has reached it and the release pointer stands at its row 0 word. A release before the
+  // record is written would flush the old record
+  task automatic order_empty_case();
+    logic [5:0] tag;
     logic [7:0] masks [4][MASK_LIGHTS];
-    logic [5:0] tags [3];
-    logic [39:0] copy;
-    ray_item_t fill [$];
-    int quad_beat [3];
-    int copy_cycle;
-    int completed;
+    int launch;
 
+    void'(add_order_tile(1, 0, 0, 255, 8'hFF, 8'h00));
+    foreach (order_lane_items[k]) ray_queue.push_back(order_lane_items[k]);
+    foreach (masks[p, l]) masks[p][l] = '0;
+    tag = new_tag(bench_next_buffer);
+    bench_next_buffer = 1 - bench_next_buffer;
+    tiles_generated++;
+    void'(push_quad(0, tag, 1'b1, masks, 0));
     drain();
-    tags[0] = new_tag(bench_next_buffer);
-    tags[1] = new_tag(1 - bench_next_buffer);
-    tags[2] = tags[0];
-    for (int t = 0; t < 3; t++) begin
-      int quad = (t == 1) ? 0 : 4;
-      bench_next_buffer = 1 - bench_next_buffer;
-      tiles_generated++;
+
+    tag = new_tag(bench_next_buffer);
+    bench_next_buffer = 1 - bench_next_buffer;
+    tiles_generated++;
+    for (int q = 0; q < 32; q++) begin
       foreach (masks[p, l]) masks[p][l] = '0;
-      masks[0][0] = (t == 1) ? 8'hFF : 8'h01;
-      masks[2][0] = (t == 1) ? 8'hFF : 8'h00;
-      quad_beat[t] = push_quad(quad, tags[t], 1'b1, masks, 0);
-    end
-    for (int k = 0; k < 16; k++) begin
-      ray_item_t item;
-      item.data = make_result(0, k / 8, 0, k % 8, 1'b1, random_distance(), tags[1]);
-      item.beat = quad_beat[1];
-      item.gap = 0;
-      fill.push_back(item);
+      if (q == 0 || q == 4) masks[2][ORDER_LIGHT] = 8'hFF;
+      launch = push_quad(q, tag, q == 31, masks, 0);
+      if (q == 7) begin
+        for (int k = 0; k < 16; k++)
+          push_result(make_result(8 * (k / 8), 1, ORDER_LIGHT, k % 8, 1'b1, random_distance(), tag), launch);
+      end
     end
-
-    // T's sample, and T's flush up to its last beat
-    flush_hold_last = 1;
-    push_result(make_result(8, 0, 0, 0, 1'b1, random_distance(), tags[0]), quad_beat[0]);
-    while (!(model.flush_beat == 511 && flush_before[272] === 1'b1 && beats_accepted > quad_beat[1])) tick();
-    ticks(4);
-
-    // Results of U, then the copy alone in the next cycle
-    copy = make_result(8, 0, 0, 0, 1'b1, 16'h3C00, tags[0]);
-    for (int k = 0; k < REUSE_AHEAD; k++) ray_queue.push_back(fill.pop_front());
-    push_result(copy, -1, 1);
-    completed = model.tiles_completed;
-    result_log.delete();
-    log_results = 1;
-    ticks(3);
-    flush_hold_last = 0;
-    while (ray_queue.size() != 0 || res_valid != '0 || beats_accepted <= quad_beat[2]) tick();
-    ticks(40);
-    log_results = 0;
-
-    copy_cycle = -1;
-    foreach (result_log[i]) if (result_log[i].data == copy) copy_cycle = result_log[i].cycle;
-    if (result_log.size() != REUSE_AHEAD + 1 || copy_cycle < 0 || model.tiles_completed != completed + 1)
-      fail($sformatf("reused tag: %0d of %0d results taken, the copy at cycle %0d, and %0d tiles closed",
-                     result_log.size(), REUSE_AHEAD + 1, copy_cycle, model.tiles_completed - completed));
-    $display("reused tag: copy taken at cycle %0d, T2's declaring beat at cycle %0d",
-             copy_cycle, beat_cycle_of[quad_beat[2]]);
-
-    // The rest of U, and T2's own result
-    foreach (fill[k]) ray_queue.push_back(fill[k]);
-    push_result(make_result(8, 0, 0, 0, 1'b1, 16'h4000, tags[2]), quad_beat[2]);
-    drain(5000);
-    axi_read(ADDR_COUNTER + 4 * ERR_UNDECLARED);
-    axi_read(ADDR_COUNTER + 4 * ERR_DUPLICATE);
-    axi_read(ADDR_STATUS);
-    wait_axi();
+    drain();
   endtask
 
   task automatic test_directed();
@@ -2573,14 +2692,11 @@
     queue_tile();
     drain();
 
-    // Declarations ahead of a flooded lane
-    order_a0_case();
-
-    // A result that meets the next tile of its buffer in E2
-    stale_tag_case();
-
-    // A late result that comes back in E1 as its pixel is declared under the same tag
-    reused_tag_case();
+    // Write-port order of A1
+    order_switch_case();
+    order_flood_case();
+    order_entry_case();
+    order_empty_case();
   endtask
 
   // Two tiles, one in each buffer, whose slice 0 pixels of the first quad row expect every
@@ -2704,6 +2820,11 @@
     cfg_abort_edge = 0;
     reset_access_pending = 0;
     reset_access_result = '0;
+    flushing_condition = 0;
+    offer_in_reset = 0;
+    quiet_edge = -1;
+    flag_label = 1000;
+    flag_reads = '{0, 0};
     res_valid = '0;
     foreach (res_data[p]) res_data[p] = '0;
     rast_valid = 0;
@@ -2721,7 +2842,6 @@
     flush_ready = 0;
     flush_percent = 100;
     flush_hold_until = 0;
-    flush_hold_last = 0;
     cfg_clk_en = 1;
     axi_awvalid = 0;
     axi_wvalid = 0;
@@ -2749,8 +2869,11 @@
     beats_accepted = 0;
     last_raster_cycle = 0;
     bench_next_buffer = 0;
+    raster_hold_until = 0;
     log_results = 0;
     side_ports = '0;
+    hold_last_flush = 0;
+    last_flush_cycle = -1;
     ray_percent = 100;
     last_launch_cycle = 0;
     foreach (port_blocked[p]) begin
