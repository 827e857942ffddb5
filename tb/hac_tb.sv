// Self-checking testbench of hac_top against the reference model
module hac_tb;

  import hac_pkg::*;
  import hac_model_pkg::*;

  // DUT ports
  logic          core_clk;
  logic          core_rst_n;
  logic [3:0]    res_valid;
  logic [39:0]   res_data [4];
  logic [3:0]    res_ready;
  logic          rast_valid;
  logic [143:0]  rast_data;
  logic          rast_ready;
  logic          tex_in_valid;
  logic [511:0]  tex_in_data;
  logic          tex_out_valid;
  logic [511:0]  tex_out_data;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
  logic          flush_valid;
  logic [255:0]  flush_data;
  logic [14:0]   flush_addr;
  logic          flush_last;
  logic          flush_ready;
  logic          cfg_clk_en;
  logic          cfg_rst_n;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;

  hac_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .res0_valid    (res_valid[0]),
    .res0_data     (res_data[0]),
    .res0_ready    (res_ready[0]),
    .res1_valid    (res_valid[1]),
    .res1_data     (res_data[1]),
    .res1_ready    (res_ready[1]),
    .res2_valid    (res_valid[2]),
    .res2_data     (res_data[2]),
    .res2_ready    (res_ready[2]),
    .res3_valid    (res_valid[3]),
    .res3_data     (res_data[3]),
    .res3_ready    (res_ready[3]),
    .rast_valid    (rast_valid),
    .rast_data     (rast_data),
    .rast_ready    (rast_ready),
    .tex_in_valid  (tex_in_valid),
    .tex_in_data   (tex_in_data),
    .tex_out_valid (tex_out_valid),
    .tex_out_data  (tex_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .flush_valid   (flush_valid),
    .flush_data    (flush_data),
    .flush_addr    (flush_addr),
    .flush_last    (flush_last),
    .flush_ready   (flush_ready),
    .cfg_clk_en    (cfg_clk_en),
    .cfg_rst_n     (cfg_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp)
  );

  // Run settings
  string test_name;
  int    seed;
  real   period_ns;
  int    cycle_limit;
  int    verbose;

  hac_model model;

  // Random numbers
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Cycle state
  int cycle;
  int cfg_cycle;
  bit cfg_edge;
  bit checks_armed;
  bit first_reset_done;

  // Failures
  int failures;

  function automatic void fail(string text);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Output samples after an edge and before the next
  logic [4:0]   core_ready_after;
  logic [4:0]   core_ready_before;
  logic [272:0] flush_after;
  logic [272:0] flush_before;
  logic [513:0] tex_after;
  logic [513:0] tex_before;
  logic [40:0]  axi_after;
  logic [40:0]  axi_before;

  function automatic logic [4:0] core_readies();
    return {res_ready, rast_ready};
  endfunction

  function automatic logic [272:0] flush_outputs();
    return {flush_valid, flush_data, flush_addr, flush_last};
  endfunction

  function automatic logic [40:0] axi_outputs();
    return {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
  endfunction

  // Reset pins and their phases, counted in edges of each reset's own clock
  logic core_pin_next;
  logic cfg_pin_next;
  int   core_fall_edge;
  int   core_rise_edge;
  int   cfg_fall_edge;
  int   cfg_rise_edge;
  int   core_quiet_edge;
  bit   core_quiet;
  int   cfg_abort_edge;
  bit   cfg_quiet;
  logic [39:0] reset_access_result;
  bit   reset_access_pending;

  // Texture source and its history
  int           tex_percent;
  bit           tex_script [$];
  logic         tex_valid_history [4];
  logic [511:0] tex_data_history [4];
  logic [511:0] tex_last_beat;
  bit           tex_last_known;
  int           tex_beats_checked;

  // Raster source
  typedef struct {
    logic [143:0] data;
    int           gap;                 // -1 offers the beat in the cycle after the last one
  } raster_item_t;

  raster_item_t raster_queue [$];
  int beats_queued;
  int beats_accepted;
  int last_raster_cycle;
  int bench_next_buffer;

  // Cycle of every accepted beat and, while log_results is set, every accepted result
  typedef struct {
    int          cycle;
    logic [39:0] data;
  } accepted_t;

  int        beat_cycle_of [int];
  bit        log_results;
  accepted_t result_log [$];

  // Ray unit
  typedef struct {
    logic [39:0] data;
    int          beat;
    int          gap;
  } ray_item_t;

  ray_item_t ray_queue [$];
  int ray_percent;
  int last_launch_cycle;
  int offered_cycle [4];
  bit port_blocked [4];
  int port_extra [4];
  longint wait_sum;
  int wait_count;
  int wait_max;

  // Ports in side_ports take only from the side queue, so that two lanes can be fed apart
  ray_item_t side_queue [$];
  bit [3:0]  side_ports;

  // Tile memory side
  int flush_percent;
  int flush_hold_until;
  bit flush_hold_last;                 // holds each tile's last flush beat
  int flush_period;
  int tile_done_cycle [$];
  int last_result_cycle [2][1024];
  longint flush_latency_sum;
  int flush_latency_count;
  int flush_latency_max;
  int tile_first_beat_cycle;
  int beat_cycle [512];
  int results_accepted;
  int last_progress_cycle;
  int idle_empty;
  int idle_beat;
  int idle_other;

  // Tile generation. Masks are drawn for five lights whatever LIGHTS is, and a quad takes
  // two beats at five lights
  localparam int MASK_LIGHTS = 5;
  localparam int QUAD_BEATS = (LIGHTS > 4) ? 2 : 1;

  localparam int MASK_BALANCED = 0;
  localparam int MASK_MIXED    = 1;
  localparam int MASK_FULL     = 2;
  localparam int MASK_SPARSE   = 3;

  localparam int HITS_MIXED = 0;
  localparam int HITS_ALL   = 1;
  localparam int HITS_NONE  = 2;

  localparam int DISTANCE_MIXED = 0;
  localparam int DISTANCE_FAR   = 1;
  localparam int DISTANCE_NEAR  = 2;

  int  mask_style;
  int  hit_style;
  int  distance_style;
  int  skip_percent;
  int  shuffle_window;
  int  raster_gap;
  int  last_quad_limit;
  bit  early_results;
  bit  inject_errors;
  int  tiles_to_feed;
  int  tiles_generated;
  int  hold_cycles;

  // Lane probes: results for one lane offered while its slice writes declarations
  typedef struct {
    int         slice;
    int         light;
    logic [5:0] tag;
    int         window;
    int         least;
    int         most;
  } probe_t;

  // A lane that cannot merge holds eight results in its queue and one each in E1 and E2,
  // and each of the four port buffers then holds two more
  localparam int PROBE_RESULTS = 18;
  localparam int PROBE_WINDOW = 20;

  // A lane with all eight credits is sent eight results in two cycles, and the four port
  // buffers then hold eight more. No credit can come back within the window
  localparam int CREDIT_RESULTS = 16;
  localparam int CREDIT_WINDOW = 6;

  // Cycles between the batches of a paced tile, each with one result for every slice
  localparam int PACED_GAP = 17;

  probe_t probe_queue [$];
  int     probe_open_cycle;
  int     probe_taken;
  int     probes_checked;

  // AXI4-Lite master
  typedef struct {
    bit          do_read;
    bit          do_write;
    logic [11:0] read_address;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  strobe;
    int          write_data_delay;
    int          ready_percent;
    bit          check;
    int          label;
  } axi_op_t;

  typedef struct {
    int          label;
    logic [31:0] data;
    logic [1:0]  response;
    int          read_edge;
    int          write_edge;
  } axi_result_t;

  axi_op_t     axi_queue [$];
  axi_result_t axi_results [$];
  axi_op_t     axi_op;
  bit          axi_active;
  bit          ar_pending;
  bit          aw_pending;
  bit          w_pending;
  bit          r_waiting;
  bit          b_waiting;
  int          w_delay_left;
  int          aw_delay_left;
  bit          r_hold;
  logic [33:0] r_hold_value;
  bit          b_hold;
  logic [1:0]  b_hold_value;
  int          ar_edge;
  int          aw_edge;
  logic [31:0] r_expected;
  logic [1:0]  r_expected_response;
  logic [1:0]  b_expected_response;
  int          r_history_from;
  logic [31:0] r_got;
  logic [1:0]  r_got_response;
  bit          r_done;
  bit          b_done;
  int          axi_reads_done;
  int          axi_writes_done;
  logic [1:0]  open_history [64];

  // Clock
  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // Result and raster fields
  function automatic logic [39:0] make_result(int x, int y, int light, int sample, bit hit,
                                              logic [15:0] distance, logic [5:0] tag);
    logic [39:0] data;
    data = '0;
    data[RES_X +: 5] = 5'(x);
    data[RES_Y +: 5] = 5'(y);
    data[RES_LIGHT +: 3] = 3'(light);
    data[RES_SAMPLE +: 3] = 3'(sample);
    data[RES_HIT] = hit;
    data[RES_DIST +: 16] = hit ? distance : 16'(random32());
    data[RES_TAG +: 6] = tag;
    data[39] = random32() & 1;
    return data;
  endfunction

  function automatic logic [143:0] make_beat(int quad, logic [5:0] tag, bit last, bit group);
    logic [143:0] data;
    data = '0;
    data[RAST_QX +: 8] = 8'(quad);
    data[RAST_TAG +: 6] = tag;
    data[RAST_LAST] = last;
    data[RAST_GROUP] = group;
    return data;
  endfunction

  // A quad's beat of one group. Slots 1 to 3 of group 1 carry noise, since no light uses them
  function automatic logic [143:0] declaration(int quad, logic [5:0] tag, bit last, bit group,
                                               logic [7:0] masks [4][MASK_LIGHTS]);
    logic [143:0] data = make_beat(quad, tag, last, group);
    for (int p = 0; p < 4; p++) begin
      if (group) begin
        data[RAST_MASK + 32 * p +: 32] = random32();
        data[RAST_MASK + 32 * p +: 8] = masks[p][4];
      end else begin
        for (int l = 0; l < 4; l++) data[RAST_MASK + 8 * (4 * p + l) +: 8] = masks[p][l];
      end
    end
    return data;
  endfunction

  function automatic int invalid_light();
    return LIGHTS + random_below(8 - LIGHTS);
  endfunction

  function automatic logic [15:0] random_distance();
    int pick = random_below(100);
    logic [15:0] code;
    code = {1'b0, 5'(8 + random_below(16)), 10'(random32())};
    if (distance_style == DISTANCE_FAR) begin
      if (pick < 20) code = 16'h7C00;
      else if (pick < 30) code = {6'b011111, 1'b1, 9'(random32())};
      else code = {1'b0, 5'(24 + random_below(7)), 10'(random32())};
    end else if (distance_style == DISTANCE_NEAR) begin
      code = {1'b0, 5'(random_below(14)), 10'(random32())};
    end else begin
      if (pick < 2) code = 16'h7C00;
      else if (pick < 3) code = {6'b011111, 1'b1, 9'(random32())};
      else if (pick < 6) code = {6'b0, 10'(random32())};
      else if (pick < 12) code = {1'b0, 5'(24 + random_below(7)), 10'(random32())};
    end
    if (chance(10)) code[15] = 1'b1;
    return code;
  endfunction

  function automatic logic [7:0] random_mask(int count);
    logic [7:0] mask = '0;
    while ($countones(mask) < count) mask[random_below(8)] = 1'b1;
    return mask;
  endfunction

  // Sample counts of the lights. A balanced pixel has sixteen over lights 0 to 3 and none
  // for light 4
  function automatic void pixel_masks(output logic [7:0] masks [MASK_LIGHTS]);
    int counts [4];
    int pick;
    foreach (masks[l]) masks[l] = '0;
    case (mask_style)
      MASK_BALANCED: begin
        pick = random_below(100);
        counts = '{4, 4, 4, 4};
        if (pick >= 70 && pick < 80) counts = '{2, 6, 4, 4};
        else if (pick >= 80 && pick < 85) counts = '{0, 8, 4, 4};
        else if (pick >= 85 && pick < 95) counts = '{3, 5, 3, 5};
        else if (pick >= 95) counts = '{1, 7, 4, 4};
        for (int i = 3; i > 0; i--) begin
          int j = random_below(i + 1);
          int swap = counts[i];
          counts[i] = counts[j];
          counts[j] = swap;
        end
        foreach (counts[l]) masks[l] = random_mask(counts[l]);
      end
      MASK_FULL: foreach (masks[l]) masks[l] = 8'hFF;
      MASK_SPARSE: foreach (masks[l]) masks[l] = chance(50) ? 8'h00 : random_mask(1 + random_below(8));
      default: foreach (masks[l]) masks[l] = chance(20) ? 8'h00 : random_mask(random_below(9));
    endcase
  endfunction

  function automatic int hit_percent_of_pixel();
    int pick;
    if (hit_style == HITS_ALL) return 100;
    if (hit_style == HITS_NONE) return 0;
    pick = random_below(100);
    if (pick < 30) return 0;
    if (pick < 50) return 100;
    return 50;
  endfunction

  // Tag of the last tile drawn for each buffer
  logic [5:0] last_tag [2];
  bit tag_drawn [2] = '{1'b0, 1'b0};

  // Tile n + 2 must not take tile n's tag, or a late copy of tile n could merge into it
  // (interface, "Errors"), so a draw equal to the buffer's last tag is stepped on
  function automatic logic [5:0] new_tag(int buffer);
    logic [5:0] tag = {5'(random32()), 1'(buffer)};

    if (tag_drawn[buffer] && tag == last_tag[buffer]) tag[5:1] = tag[5:1] + 5'd1;
    last_tag[buffer] = tag;
    tag_drawn[buffer] = 1'b1;
    return tag;
  endfunction

  // Tag of a beat that starts a tile in the wrong buffer, which opens no tile
  function automatic logic [5:0] stray_tag(int buffer);
    return {5'(random32()), 1'(buffer)};
  endfunction

  function automatic void push_beat(logic [143:0] data, int gap);
    raster_item_t item;
    item.data = data;
    item.gap = gap;
    raster_queue.push_back(item);
    beats_queued++;
  endfunction

  // A quad's beats, group 1 right behind group 0 at five lights, where group 0 may carry a
  // last bit that must be ignored. Returns the number of the quad's last beat
  function automatic int push_quad(int quad, logic [5:0] tag, bit last, logic [7:0] masks [4][MASK_LIGHTS],
                                   int gap, bit group0_last = 0);
    for (int group = 0; group < QUAD_BEATS; group++) begin
      bit beat_last = (group == QUAD_BEATS - 1) ? last : group0_last;
      push_beat(declaration(quad, tag, beat_last, 1'(group), masks), (group == 0) ? gap : -1);
    end
    return beats_queued - 1;
  endfunction

  // Reorder within blocks of a window, so that results leave out of order but no result
  // drifts far, which would stretch the tail of its tile
  function automatic void shuffle(ref ray_item_t items [$], input int window);
    if (window <= 1) return;
    for (int start = 0; start < items.size(); start += window) begin
      int span = (items.size() - start < window) ? items.size() - start : window;
      for (int i = span - 1; i > 0; i--) begin
        int j = random_below(i + 1);
        ray_item_t swap = items[start + i];
        items[start + i] = items[start + j];
        items[start + j] = swap;
      end
    end
  endfunction

  // One tile: its raster beats, and its results in launch order
  function automatic void add_tile();
    int buffer = bench_next_buffer;
    logic [5:0] tag = new_tag(buffer);
    int quads [$];
    int quad_beat [256];
    ray_item_t items [$];
    ray_item_t front [$];
    ray_item_t back [$];
    logic [7:0] tile_masks [256][4][MASK_LIGHTS];
    int victims;

    bench_next_buffer = 1 - buffer;
    tiles_generated++;

    for (int q = 0; q < 256 && q <= last_quad_limit; q++) begin
      if (q == 0 || !chance(skip_percent)) quads.push_back(q);
    end

    // Raster errors ahead of the tile and inside it. At five lights the beat ahead is dropped
    // alone or, with its group 1 beat, as a pair
    if (inject_errors) begin
      int quad = random_below(256);
      push_beat(make_beat(quad, stray_tag(1 - buffer), 1'b0, 1'b0), 0);
      if (LIGHTS > 4 && chance(50)) push_beat(make_beat(quad, stray_tag(1 - buffer), 1'b0, 1'b1), -1);
    end

    foreach (quads[i]) begin
      bit last = (i == quads.size() - 1) && !inject_errors;
      for (int p = 0; p < 4; p++) pixel_masks(tile_masks[quads[i]][p]);
      quad_beat[quads[i]] = push_quad(quads[i], tag, last, tile_masks[quads[i]], (i == 0) ? 0 : raster_gap,
                                      inject_errors && chance(10));
      if (inject_errors && i == 2) begin
        push_beat(make_beat(quads[1], tag, 1'b0, 1'b0), 0);
        push_beat(make_beat(quads[2] + 1 < 256 ? quads[2] + 1 : quads[2], tag, 1'b0, 1'b1), 0);
        if (LIGHTS > 4) begin
          push_beat(make_beat(quads[1], tag, 1'b0, 1'b0), 0);
          push_beat(make_beat(quads[1], tag, 1'b0, 1'b1), -1);
        end
      end
    end

    // The tile ends on a dropped beat: at five lights a group 1 beat alone, or a pair
    if (inject_errors) begin
      int quad = quads[quads.size() - 1];
      if (LIGHTS > 4 && chance(50)) begin
        push_beat(make_beat(quad, tag, 1'b0, 1'b0), 0);
        push_beat(make_beat(quad, tag, 1'b1, 1'b1), -1);
      end else begin
        push_beat(make_beat(quad, tag, 1'b1, 1'(LIGHTS > 4)), 0);
      end
    end

    // Results of every declared sample
    foreach (quads[i]) begin
      int q = quads[i];
      for (int p = 0; p < 4; p++) begin
        int x = 2 * (q % 16) + p % 2;
        int y = 2 * (q / 16) + p / 2;
        int percent = hit_percent_of_pixel();
        for (int l = 0; l < LIGHTS; l++) begin
          for (int s = 0; s < 8; s++) begin
            if (tile_masks[q][p][l][s]) begin
              ray_item_t item;
              item.data = make_result(x, y, l, s, chance(percent), random_distance(), tag);
              item.beat = early_results ? quad_beat[quads[0]] : quad_beat[q];
              item.gap = 0;
              items.push_back(item);
            end
          end
        end
      end
    end
    shuffle(items, shuffle_window);

    // Dropped results, each kept apart from the completion of its pixel
    if (inject_errors) begin
      victims = 0;
      foreach (quads[i]) begin
        int q = quads[i];
        int p = random_below(4);
        int l = random_below(LIGHTS);
        int x = 2 * (q % 16) + p % 2;
        int y = 2 * (q / 16) + p / 2;
        logic [7:0] mask = tile_masks[q][p][l];
        ray_item_t item;
        int pixel_samples = 0;
        for (int k = 0; k < LIGHTS; k++) pixel_samples += $countones(tile_masks[q][p][k]);
        if (i % 16 != 3 || i + 1 >= quads.size() || pixel_samples < 2) continue;
        item.beat = quad_beat[q];
        item.gap = 0;
        case (victims % 3)
          0: if (mask != 8'hFF) begin
            int s;
            do s = random_below(8); while (mask[s]);
            item.data = make_result(x, y, l, s, 1'b1, random_distance(), tag);
            front.push_back(item);
          end
          1: if ($countones(mask) >= 2) begin
            int s;
            do s = random_below(8); while (!mask[s]);
            item.data = make_result(x, y, l, s, 1'b1, random_distance(), tag);
            front.push_back(item);
            front.push_back(item);
            foreach (items[k]) begin
              if (items[k].data[RES_X +: 16] == item.data[RES_X +: 16]) begin
                items.delete(k);
                break;
              end
            end
          end
          default: begin
            item.data = make_result(x, y, invalid_light(), random_below(8), 1'b0, 16'h0, tag);
            front.push_back(item);
            item.data = make_result(x, y, 0, 0, 1'b0, 16'h0, tag ^ 6'b000010);
            front.push_back(item);
          end
        endcase
        victims++;

        // The victim pixel's own results go last, after a pause
        for (int k = items.size() - 1; k >= 0; k--) begin
          if (items[k].data[RES_X +: 10] == {5'(y), 5'(x)}) begin
            back.push_front(items[k]);
            items.delete(k);
          end
        end
      end

      // A result for a skipped quad, after a later quad is declared
      foreach (quads[i]) begin
        if (i > 0 && quads[i] > quads[i - 1] + 1) begin
          int q = quads[i - 1] + 1;
          ray_item_t item;
          item.data = make_result(2 * (q % 16), 2 * (q / 16), random_below(LIGHTS), random_below(8),
                                  1'b1, random_distance(), tag);
          item.beat = quad_beat[quads[i]];
          item.gap = 0;
          front.push_back(item);
          break;
        end
      end
      if (back.size() != 0) back[0].gap = 100;
    end

    // Keep the tile open, with a result for a tile that is not open ahead of the last one
    if (hold_cycles > 0 && items.size() != 0) begin
      ray_item_t stale;
      stale = items[items.size() - 1];
      stale.data[RES_TAG +: 6] = tag ^ 6'b000100;
      stale.gap = hold_cycles / 2;
      items[items.size() - 1].gap = hold_cycles / 2;
      items.insert(items.size() - 1, stale);
    end

    foreach (front[k]) ray_queue.push_back(front[k]);
    foreach (items[k]) ray_queue.push_back(items[k]);
    foreach (back[k]) ray_queue.push_back(back[k]);
  endfunction

  // Register access helpers
  function automatic void axi_read(logic [11:0] address, int label = 0, bit check = 1,
                                   int ready_percent = 100);
    axi_op_t op;
    op = '{default: 0};
    op.do_read = 1;
    op.read_address = address;
    op.check = check;
    op.label = label;
    op.ready_percent = ready_percent;
    axi_queue.push_back(op);
  endfunction

  function automatic void axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                    int label = 0, int data_delay = 0, int ready_percent = 100);
    axi_op_t op;
    op = '{default: 0};
    op.do_write = 1;
    op.write_address = address;
    op.write_data = data;
    op.strobe = strobe;
    op.write_data_delay = data_delay;
    op.label = label;
    op.check = 1;
    op.ready_percent = ready_percent;
    axi_queue.push_back(op);
  endfunction

  // A read and a write offered in the same cfg_clk cycle
  function automatic void axi_read_write(logic [11:0] read_address, logic [11:0] write_address,
                                         logic [31:0] data, logic [3:0] strobe, int label,
                                         bit check = 1);
    axi_op_t op;
    op = '{default: 0};
    op.do_read = 1;
    op.do_write = 1;
    op.read_address = read_address;
    op.write_address = write_address;
    op.write_data = data;
    op.strobe = strobe;
    op.check = check;
    op.label = label;
    op.ready_percent = 100;
    axi_queue.push_back(op);
  endfunction

  function automatic bit axi_idle();
    return axi_queue.size() == 0 && !axi_active;
  endfunction

  function automatic bit find_result(int label, output axi_result_t found);
    foreach (axi_results[i]) begin
      if (axi_results[i].label == label) begin
        found = axi_results[i];
        return 1;
      end
    end
    return 0;
  endfunction

  // Read data against the model; STATUS bits 9:8 follow tile changes a few cycles late
  function automatic void check_read(logic [11:0] address, logic [31:0] got, logic [1:0] response);
    bit matched;
    if (response !== r_expected_response) begin
      fail($sformatf("read of %h: response %b, expected %b", address, response, r_expected_response));
      return;
    end
    if (address[11:2] != 2) begin
      if (got !== r_expected) fail($sformatf("read of %h: %h, expected %h", address, got, r_expected));
      return;
    end
    if ({got[31:10], got[7:0]} !== {r_expected[31:10], r_expected[7:0]}) begin
      fail($sformatf("STATUS read %h, expected %h in bits other than 9:8", got, r_expected));
    end
    matched = 0;
    for (int c = r_history_from; c <= cycle; c++) begin
      if (c >= 0 && open_history[c % 64] === got[9:8]) matched = 1;
    end
    if (!matched) fail($sformatf("STATUS bits 9:8 read %b, no tile state of cycles %0d to %0d",
                                 got[9:8], r_history_from, cycle));
  endfunction

  // Handshakes at a cfg_clk edge, from the samples before it
  function automatic void axi_edge();
    logic b_awready = axi_before[40];
    logic b_wready = axi_before[39];
    logic b_bvalid = axi_before[38];
    logic [1:0] b_bresp = axi_before[37:36];
    logic b_arready = axi_before[35];
    logic b_rvalid = axi_before[34];
    logic [31:0] b_rdata = axi_before[33:2];
    logic [1:0] b_rresp = axi_before[1:0];
    begin
      if (checks_armed && !cfg_quiet && (cfg_rise_edge < 0 || cfg_rise_edge >= 5)) begin
        if (b_awready !== b_wready) fail("axi_awready and axi_wready differ");
        if (b_awready === 1'b1 && !(axi_awvalid && axi_wvalid)) fail("axi_awready without both valids");
        if (b_arready === 1'b1 && !axi_arvalid) fail("axi_arready without axi_arvalid");
        if (b_arready === 1'b1 && b_rvalid === 1'b1) fail("axi_arready while read data waits");
        if (b_awready === 1'b1 && b_bvalid === 1'b1) fail("axi_awready while a write response waits");
        if (b_bvalid === 1'b1 && !b_waiting) fail("axi_bvalid with no write outstanding");
        if (b_rvalid === 1'b1 && !r_waiting) fail("axi_rvalid with no read outstanding");
        if (b_waiting && !b_done && aw_edge == cfg_cycle - 1 && b_bvalid !== 1'b1)
          fail("axi_bvalid did not follow the write in the next cycle");
        if (r_waiting && !r_done && ar_edge == cfg_cycle - 1 && b_rvalid !== 1'b1)
          fail("axi_rvalid did not follow the read in the next cycle");
      end
    end

    if (checks_armed && !cfg_quiet) begin
      if (r_hold && (b_rvalid !== 1'b1 || {b_rdata, b_rresp} !== r_hold_value))
        fail("read response not held until axi_rready");
      if (b_hold && (b_bvalid !== 1'b1 || b_bresp !== b_hold_value))
        fail("write response not held until axi_bready");
    end
    r_hold = !cfg_quiet && b_rvalid === 1'b1 && !axi_rready;
    r_hold_value = {b_rdata, b_rresp};
    b_hold = !cfg_quiet && b_bvalid === 1'b1 && !axi_bready;
    b_hold_value = b_bresp;

    if (!axi_active) return;

    // Read before write, so that a read in the same cycle sees the old value
    if (ar_pending && b_arready === 1'b1) begin
      ar_pending = 0;
      r_waiting = 1;
      ar_edge = cfg_cycle;
      r_history_from = cycle - 10;
      r_expected_response = model.read(axi_op.read_address, r_expected);
    end
    if (aw_pending && w_pending && b_awready === 1'b1 && b_wready === 1'b1) begin
      aw_pending = 0;
      w_pending = 0;
      b_waiting = 1;
      aw_edge = cfg_cycle;
      b_expected_response = model.write(axi_op.write_address, axi_op.write_data, axi_op.strobe);
    end
    if (r_waiting && !r_done && axi_rready && b_rvalid === 1'b1) begin
      r_done = 1;
      r_got = b_rdata;
      r_got_response = b_rresp;
      if (axi_op.check && !cfg_quiet) check_read(axi_op.read_address, b_rdata, b_rresp);
      axi_reads_done++;
      last_progress_cycle = cycle;
    end
    if (b_waiting && !b_done && axi_bready && b_bvalid === 1'b1) begin
      b_done = 1;
      if (axi_op.check && !cfg_quiet && b_bresp !== b_expected_response)
        fail($sformatf("write of %h: response %b, expected %b", axi_op.write_address, b_bresp,
                       b_expected_response));
      axi_writes_done++;
      last_progress_cycle = cycle;
    end
    if ((!axi_op.do_read || r_done) && (!axi_op.do_write || b_done) && !ar_pending && !aw_pending) begin
      axi_result_t result;
      result.label = axi_op.label;
      result.data = r_got;
      result.response = axi_op.do_read ? r_got_response : 2'b00;
      result.read_edge = axi_op.do_read ? ar_edge : -1;
      result.write_edge = axi_op.do_write ? aw_edge : -1;
      if (axi_op.label != 0) axi_results.push_back(result);
      axi_active = 0;
      r_waiting = 0;
      b_waiting = 0;
    end
  endfunction

  // Master outputs after a cfg_clk edge
  function automatic void axi_drive();
    if (cfg_quiet) begin
      if (cfg_abort_edge > 0) begin
        cfg_abort_edge--;
      end else begin
        axi_arvalid = 0;
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_bready = 0;
        axi_rready = 0;
        axi_active = 0;
        ar_pending = 0;
        aw_pending = 0;
        w_pending = 0;
        r_waiting = 0;
        b_waiting = 0;
      end
      return;
    end
    if (!axi_active && axi_queue.size() != 0) begin
      axi_op = axi_queue.pop_front();
      axi_active = 1;
      ar_pending = axi_op.do_read;
      aw_pending = axi_op.do_write;
      w_pending = axi_op.do_write;
      r_done = 0;
      b_done = 0;
      r_waiting = 0;
      b_waiting = 0;
      r_got = '0;
      r_got_response = '0;
      aw_delay_left = axi_op.write_data_delay < 0 ? -axi_op.write_data_delay : 0;
      w_delay_left = axi_op.write_data_delay > 0 ? axi_op.write_data_delay : 0;
    end else if (axi_active) begin
      if (aw_delay_left > 0) aw_delay_left--;
      if (w_delay_left > 0) w_delay_left--;
      axi_araddr = axi_op.read_address;
      axi_awaddr = axi_op.write_address;
      axi_wdata = axi_op.write_data;
      axi_wstrb = axi_op.strobe;
    end
    axi_arvalid = axi_active && ar_pending;
    axi_awvalid = axi_active && aw_pending && aw_delay_left == 0;
    axi_wvalid = axi_active && w_pending && w_delay_left == 0;
    axi_rready = axi_active && chance(axi_op.ready_percent);
    axi_bready = axi_active && chance(axi_op.ready_percent);
    if (!axi_active) begin
      axi_araddr = 12'(random32());
      axi_awaddr = 12'(random32());
      axi_wdata = random32();
      axi_wstrb = 4'(random32());
    end
  endfunction

  // Texture bus, two cycles late
  function automatic void texture_check();
    int from = (cycle + 2) % 4;
    logic want_valid = tex_valid_history[from];
    if (cycle < 3) return;
    if (tex_before[513] !== want_valid) begin
      fail($sformatf("tex_out_valid %b, tex_in_valid two cycles earlier %b", tex_before[513], want_valid));
      return;
    end
    if (want_valid) begin
      tex_last_beat = tex_data_history[from];
      tex_last_known = 1;
    end
    if (tex_last_known && tex_before[511:0] !== tex_last_beat) begin
      fail($sformatf("tex_out_data does not %s", want_valid ? "match the beat two cycles earlier"
                                                           : "hold the last beat"));
    end
    tex_beats_checked += want_valid;
  endfunction

  function automatic void texture_drive();
    if (tex_script.size() != 0) tex_in_valid = tex_script.pop_front();
    else tex_in_valid = chance(tex_percent);
    for (int i = 0; i < 16; i++) tex_in_data[32 * i +: 32] = random32();
    tex_valid_history[cycle % 4] = tex_in_valid;
    tex_data_history[cycle % 4] = tex_in_data;
  endfunction

  // Core-side handshakes at an edge
  function automatic void core_edge();
    logic b_rast_ready = core_ready_before[0];
    logic [3:0] b_res_ready = core_ready_before[4:1];
    logic b_flush_valid = flush_before[272];

    // Raster beats first, so that a beat and its buffer's last flush beat in one edge are caught
    if (rast_valid && b_rast_ready === 1'b1) begin
      int before_waiting = model.waiting[0].size() + model.waiting[1].size();
      int started = model.tiles_started;
      if (!model.raster(rast_data)) fail(model.message);
      if (model.tiles_started != started) begin
        foreach (last_result_cycle[model.declaring_buffer][p]) last_result_cycle[model.declaring_buffer][p] = -1;
      end
      beat_cycle_of[beats_accepted] = cycle;
      beats_accepted++;
      last_raster_cycle = cycle;
      last_progress_cycle = cycle;
      if (verbose < 0) $display("cycle %0d raster beat %h", cycle, rast_data[15:0]);
      raster_queue.pop_front();
      rast_valid = 0;
      if (model.waiting[0].size() + model.waiting[1].size() < before_waiting) begin
        foreach (port_blocked[p]) port_blocked[p] = 0;
      end
    end

    if (b_flush_valid === 1'b1 && flush_ready) begin
      int beat = model.flush_beat;
      int buffer = model.flush_order.size() != 0 ? model.flush_order[0] : 0;
      int completed = model.tiles_completed;
      int y = beat / 16;
      int latest;
      if (!model.flush(flush_before[271:16], flush_before[15:1], flush_before[0])) fail(model.message);
      latest = last_result_cycle[buffer][32 * y + 2 * (beat % 16)];
      if (last_result_cycle[buffer][32 * y + 2 * (beat % 16) + 1] > latest)
        latest = last_result_cycle[buffer][32 * y + 2 * (beat % 16) + 1];
      if (latest >= 0) begin
        flush_latency_sum += cycle - latest;
        flush_latency_count++;
        if (cycle - latest > flush_latency_max) flush_latency_max = cycle - latest;
      end
      if (beat == 0) tile_first_beat_cycle = cycle;
      beat_cycle[beat] = cycle;
      last_progress_cycle = cycle;
      if (model.tiles_completed != completed) tile_done_cycle.push_back(cycle);
    end

    for (int p = 0; p < 4; p++) begin
      if (res_valid[p] && b_res_ready[p] === 1'b1) begin
        int before_waiting = model.waiting[0].size() + model.waiting[1].size();
        int buffer = res_data[p][RES_TAG];
        int wait_cycles = cycle - offered_cycle[p] - 1;
        if (port_blocked[p]) begin
          port_extra[p]++;
          if (port_extra[p] > 1) fail($sformatf("port %0d took a second result behind one waiting for its quad", p));
        end
        model.result(res_data[p]);
        if (probe_queue.size() != 0 && res_data[p][RES_X +: 3] == 3'(probe_queue[0].slice)
            && res_data[p][RES_LIGHT +: 3] == 3'(probe_queue[0].light)
            && res_data[p][RES_TAG +: 6] == probe_queue[0].tag) begin
          if (probe_open_cycle < 0) probe_open_cycle = cycle;
          if (cycle < probe_open_cycle + probe_queue[0].window) probe_taken++;
        end
        if (model.waiting[0].size() + model.waiting[1].size() > before_waiting) begin
          port_blocked[p] = 1;
          port_extra[p] = 0;
        end
        last_result_cycle[buffer][32 * res_data[p][RES_Y +: 5] + res_data[p][RES_X +: 5]] = cycle;
        if (log_results) result_log.push_back('{cycle, res_data[p]});
        results_accepted++;
        last_progress_cycle = cycle;
        if (verbose < 0) $display("cycle %0d port %0d result %h", cycle, p, res_data[p]);
        wait_sum += wait_cycles;
        wait_count++;
        if (wait_cycles > wait_max) wait_max = wait_cycles;
        res_valid[p] = 0;
      end
    end
  endfunction

  function automatic void clear_core_traffic();
    raster_queue.delete();
    ray_queue.delete();
    side_queue.delete();
    rast_valid = 0;
    res_valid = '0;
    beats_accepted = beats_queued;
    bench_next_buffer = 0;
    foreach (port_blocked[p]) port_blocked[p] = 0;
  endfunction

  function automatic void core_drive();
    int start;
    if (tiles_to_feed > 0 && raster_queue.size() < 32 && ray_queue.size() < 40000 && !core_quiet
        && core_rst_n === 1'b1) begin
      tiles_to_feed--;
      add_tile();
    end

    if (core_quiet || core_rst_n !== 1'b1) begin
      rast_valid = 0;
      res_valid = '0;
    end else begin
      // Raster
      if (!rast_valid && raster_queue.size() != 0 && cycle > last_raster_cycle + raster_queue[0].gap) begin
        rast_valid = 1;
        rast_data = raster_queue[0].data;
      end
      if (!rast_valid) rast_data = {144{1'b1}} ^ 144'(random32());

      // Results, a port at a time from a random start
      if (reset_access_pending) begin
        res_valid[0] = 1;
        res_data[0] = reset_access_result;
        offered_cycle[0] = cycle;
        reset_access_pending = 0;
      end
      start = random_below(4);
      for (int i = 0; i < 4; i++) begin
        int p = (start + i) % 4;
        if (side_ports[p]) begin
          if (!res_valid[p] && side_queue.size() != 0 && side_queue[0].beat < beats_accepted) begin
            ray_item_t item = side_queue.pop_front();
            res_valid[p] = 1;
            res_data[p] = item.data;
            offered_cycle[p] = cycle;
          end
          continue;
        end
        if (!res_valid[p] && ray_queue.size() != 0 && chance(ray_percent)
            && (ray_queue[0].beat < beats_accepted)
            && cycle >= last_launch_cycle + ray_queue[0].gap) begin
          ray_item_t item = ray_queue.pop_front();
          res_valid[p] = 1;
          res_data[p] = item.data;
          offered_cycle[p] = cycle;
          last_launch_cycle = cycle;
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (!res_valid[p]) begin
          res_data[p] = {random32(), 8'(random32())};
          if (ray_queue.size() == 0) idle_empty++;
          else if (ray_queue[0].beat >= beats_accepted) idle_beat++;
          else idle_other++;
        end
      end
    end

    // No flush transfer before the first reset has acted, since the flush
    // register starts from a random state
    if (!first_reset_done || flush_hold_until > cycle) flush_ready = 0;
    else if (flush_period > 0) flush_ready = (cycle % flush_period == 0);
    else flush_ready = chance(flush_percent);
    if (flush_hold_last && model.flush_beat == 511) flush_ready = 0;

    // A probe closes once its window has passed
    if (probe_queue.size() != 0 && probe_open_cycle >= 0 && cycle >= probe_open_cycle + probe_queue[0].window) begin
      if (probe_taken < probe_queue[0].least || probe_taken > probe_queue[0].most)
        fail($sformatf("ports took %0d results for slice %0d light %0d in %0d cycles, expected %0d to %0d",
                       probe_taken, probe_queue[0].slice, probe_queue[0].light, probe_queue[0].window,
                       probe_queue[0].least, probe_queue[0].most));
      probe_queue.pop_front();
      probe_open_cycle = -1;
      probe_taken = 0;
      probes_checked++;
    end

  endfunction

  // Reset phases
  function automatic void reset_edge_checks();
    begin
      bit readies_low = (core_fall_edge >= 3) || (core_rise_edge >= 0 && core_rise_edge < 8);
      bit flush_low = (core_fall_edge >= 5) || (core_rise_edge >= 0 && core_rise_edge <= 4);
      if (checks_armed && readies_low && core_ready_after !== '0)
        fail($sformatf("core readies %b in reset (%0d edges after fall, %0d after rise)",
                       core_ready_after, core_fall_edge, core_rise_edge));
      if (checks_armed && flush_low && flush_after[272] !== 1'b0)
        fail("flush_valid high while the core logic is in reset");
    end
    if (cfg_edge) begin
      bit readies_low = (cfg_fall_edge >= 3) || (cfg_rise_edge >= 0 && cfg_rise_edge < 5);
      bit responses_low = (cfg_fall_edge >= 5) || (cfg_rise_edge >= 0 && cfg_rise_edge < 5);
      if (checks_armed && readies_low && {axi_after[40:39], axi_after[35]} !== '0)
        fail($sformatf("AXI readies %b in reset (%0d cfg edges after fall, %0d after rise)",
                       {axi_after[40:39], axi_after[35]}, cfg_fall_edge, cfg_rise_edge));
      if (checks_armed && responses_low && {axi_after[38], axi_after[34]} !== '0)
        fail("axi_bvalid or axi_rvalid high while the configuration block is in reset");
    end
  endfunction

  function automatic void count_reset_edges();
    if (core_fall_edge >= 0) core_fall_edge++;
    if (core_rise_edge >= 0) core_rise_edge = (core_rise_edge >= 40) ? -1 : core_rise_edge + 1;
    if (cfg_edge) begin
      if (cfg_fall_edge >= 0) cfg_fall_edge++;
      if (cfg_rise_edge >= 0) cfg_rise_edge = (cfg_rise_edge >= 20) ? -1 : cfg_rise_edge + 1;
    end
  endfunction

  // The model follows each domain into reset once its logic is held there
  function automatic void reset_actions();
    if (core_fall_edge >= 0 && core_fall_edge == core_quiet_edge) begin
      core_quiet = 1;
      clear_core_traffic();
    end
    if (core_fall_edge == 5) model.reset_core();
    if (cfg_edge && cfg_fall_edge == 4) model.reset_config();
  endfunction

  function automatic void apply_reset_pins();
    if (core_pin_next !== core_rst_n) begin
      core_rst_n = core_pin_next;
      if (!core_pin_next) begin
        core_fall_edge = 0;
        core_rise_edge = -1;
        core_quiet_edge = random_below(4);
        if (core_quiet_edge == 0) begin
          core_quiet = 1;
          clear_core_traffic();
        end
      end else begin
        core_fall_edge = -1;
        core_rise_edge = 0;
        core_quiet = 0;
      end
    end
    if (cfg_pin_next !== cfg_rst_n) begin
      cfg_rst_n = cfg_pin_next;
      if (!cfg_pin_next) begin
        cfg_fall_edge = 0;
        cfg_rise_edge = -1;
        cfg_quiet = 1;
        cfg_abort_edge = random_below(3);
      end else begin
        cfg_fall_edge = -1;
        cfg_rise_edge = 0;
        cfg_quiet = 0;
      end
    end
  endfunction

  // Every core_clk cycle, from just after an edge to just after the next. The tests only wait
  // for cycle_done, because the simulator inlines a task at every call.
  event cycle_done;

  task automatic cycle_loop();
    forever begin
      #(0.4 * period_ns);
      apply_reset_pins();
      #(0.4 * period_ns);

      core_ready_before = core_readies();
      flush_before = flush_outputs();
      tex_before = {tex_out_valid, 1'b0, tex_out_data};
      axi_before = axi_outputs();
      if (checks_armed) begin
        if (core_ready_before !== core_ready_after) fail("a core ready changed between clock edges");
        if (flush_before !== flush_after) fail("a flush output changed between clock edges");
        if (axi_before !== axi_after) fail("an AXI4-Lite output changed between clock edges");
        if (tex_before !== tex_after) fail("a texture output changed between clock edges");
      end
      texture_check();
      cfg_edge = cfg_clk_en;

      @(posedge core_clk);
      cycle++;
      if (cfg_edge) cfg_cycle++;
      #(0.1 * period_ns);

      core_ready_after = core_readies();
      flush_after = flush_outputs();
      tex_after = {tex_out_valid, 1'b0, tex_out_data};
      axi_after = axi_outputs();
      if (checks_armed && !cfg_edge && axi_after !== axi_before)
        fail("an AXI4-Lite output changed on a core_clk edge without a cfg_clk edge");

      count_reset_edges();
      reset_edge_checks();
      if (core_rst_n === 1'b1 || core_fall_edge <= 5) core_edge();
      if (cfg_edge) axi_edge();
      reset_actions();
      open_history[cycle % 64] = {model.open[1], model.open[0]};

      // Next inputs
      core_drive();
      texture_drive();
      if (cfg_edge) axi_drive();
      cfg_clk_en = ~cfg_clk_en;

      if (cycle - last_progress_cycle > 20000) begin
        fail("watchdog: no transfer on any port for 20000 cycles");
        finish_run();
      end
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d cycles", cycle_limit));
        finish_run();
      end
      if (failures >= 10) finish_run();
      if (verbose > 0 && cycle < verbose)
        $display("cycle %0d feed %0d quiet %0d rst %b%b readies %b rast %b flush %b axi %h queued %0d/%0d", cycle,
                 tiles_to_feed, core_quiet, core_rst_n, cfg_rst_n, core_ready_after, rast_valid, flush_after[272], axi_after, raster_queue.size(),
                 ray_queue.size());
      -> cycle_done;
    end
  endtask

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Wait for the traffic and the register accesses to finish
  task automatic drain(int limit = 100000);
    int start = cycle;
    while (!(raster_queue.size() == 0 && ray_queue.size() == 0 && side_queue.size() == 0 && res_valid == '0 && !rast_valid
             && model.idle() && model.waiting[0].size() == 0 && model.waiting[1].size() == 0
             && axi_idle() && tiles_to_feed == 0)) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles (%0d beats, %0d results queued, %0d tiles open)",
                       limit, raster_queue.size(), ray_queue.size(), model.flush_order.size()));
        finish_run();
      end
    end
    ticks(64);
  endtask

  task automatic wait_axi(int limit = 2000);
    int start = cycle;
    while (!axi_idle()) begin
      tick();
      if (cycle - start > limit) begin
        fail("AXI4-Lite access did not complete");
        finish_run();
      end
    end
  endtask

  // Every register against the model
  task automatic check_registers();
    drain();
    for (int a = 0; a <= 12'h24; a += 4) axi_read(12'(a));
    axi_read(12'h028);
    wait_axi();
  endtask

  task automatic finish_run();
    $display("results %0d, flush beats %0d, tiles %0d, texture beats %0d, AXI reads %0d writes %0d",
             results_accepted, model.beats_flushed, model.tiles_completed, tex_beats_checked,
             axi_reads_done, axi_writes_done);
    $display("errors counted: light %0d tile %0d undeclared %0d unexpected %0d duplicate %0d raster %0d",
             model.errors_total[0], model.errors_total[1], model.errors_total[2],
             model.errors_total[3], model.errors_total[4], model.errors_total[5]);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  endtask

  // Tests
  // Tiles one at a time, each with the settings in force when it is made
  task automatic queue_tile();
    tiles_to_feed = 1;
    while (tiles_to_feed != 0) tick();
  endtask

  task automatic set_style(int masks, int hits, int distances, int skips, int window);
    mask_style = masks;
    hit_style = hits;
    distance_style = distances;
    skip_percent = skips;
    shuffle_window = window;
  endtask

  function automatic void push_result(logic [39:0] data, int beat = -1, int gap = 0);
    ray_item_t item;
    item.data = data;
    item.beat = beat;
    item.gap = gap;
    ray_queue.push_back(item);
  endfunction

  // Sustained load, four samples a pixel and light on average
  task automatic test_workload();
    int first;
    int last;
    string intervals;
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 5, 256);
    queue_tile();
    queue_tile();
    set_style(MASK_BALANCED, HITS_MIXED, DISTANCE_MIXED, 0, 256);
    tiles_to_feed = 5;
    while (tiles_to_feed != 0 || ray_queue.size() != 0) begin
      tick();
      if (cycle % 500 == 0) axi_read(ADDR_STATUS);
    end
    drain();
    if (tile_done_cycle.size() != 7) begin
      fail($sformatf("%0d tiles completed, expected 7", tile_done_cycle.size()));
      return;
    end
    $display("idle port cycles: no result %0d, quad not declared %0d, other %0d", idle_empty, idle_beat, idle_other);
    intervals = "";
    for (int i = 1; i < tile_done_cycle.size(); i++)
      intervals = $sformatf("%s %0d", intervals, tile_done_cycle[i] - tile_done_cycle[i - 1]);
    $display("cycles between tile completions:%s", intervals);

    // Steady state from the second balanced tile on
    first = tile_done_cycle[3];
    last = tile_done_cycle[6];
    $display("FIGURE tile_cycles %0d", (last - first + 1) / 3);
    if ((last - first + 1) / 3 > 4096) fail($sformatf("%0d cycles a tile in steady state, at most 4096 allowed",
                                                     (last - first + 1) / 3));
    $display("FIGURE flush_latency_mean %0d", flush_latency_sum / (flush_latency_count > 0 ? flush_latency_count : 1));
    $display("FIGURE flush_latency_max %0d", flush_latency_max);
    $display("FIGURE result_wait_max %0d", wait_max);
    $display("mean result wait at the ports %0d.%02d cycles",
             wait_sum / wait_count, (wait_sum * 100 / wait_count) % 100);
  endtask

  // Random and long flush back-pressure
  task automatic test_backpressure();
    int accepted;
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 10, 128);
    last_quad_limit = 127;
    flush_percent = 40;
    tiles_to_feed = 4;
    ticks(1500);

    // Everything fills and stops, and then drains with nothing lost
    flush_hold_until = cycle + 5000;
    ticks(4000);
    accepted = results_accepted;
    ticks(400);
    if (results_accepted != accepted) fail("results still accepted after a long flush stall");
    if (ray_queue.size() == 0) fail("the flush stall began with no results left to stop");
    flush_percent = 15;
    ticks(2000);
    flush_percent = 70;
    drain();
    if (model.tiles_completed != 4) fail($sformatf("%0d tiles completed, expected 4", model.tiles_completed));
  endtask

  // Resets of one domain or both in mid-traffic, at the minimum length. Tiles of four quad
  // rows keep the traffic that drains after the last reset short
  task automatic test_reset(bit core, bit cfg);
    int rounds = cfg ? 10 : 4;
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 5, 64);
    last_quad_limit = 63;
    flush_percent = 80;
    tiles_to_feed = 1000;
    ticks(200);
    for (int round = 0; round < rounds; round++) begin
      // Errors well ahead of the reset, so that each counter has something to keep or lose
      ray_queue.push_front('{make_result(1, 1, 5, 0, 1'b0, 16'h0, 6'h00), -1, 0});
      ticks(60 + random_below(cfg ? 100 : 1000));
      wait_axi();
      axi_write(ADDR_CONTROL, 0);
      axi_read(ADDR_COUNTER);
      wait_axi();
      ticks(random_below(2));

      // A transfer on the configuration side, with the reset swept over its phases
      if (round % 2 == 0) axi_write(ADDR_CONTROL, 32'h1, 4'h1, 0, 0, 60);
      else axi_read(ADDR_COUNTER, 0, 1, 60);
      while (!axi_active) tick();
      ticks(round % 10);
      // Accesses wait from inside the reset, so that each is offered in the first cycle after it
      if (core) core_pin_next = 0;
      if (cfg) cfg_pin_next = 0;
      tick();
      axi_read(ADDR_CONTROL);
      axi_read(ADDR_STATUS);
      ticks(15);
      reset_access_result = make_result(2, 3, 6, 1, 1'b0, 16'h0, 6'h00);
      reset_access_pending = core && !cfg;
      core_pin_next = 1;
      cfg_pin_next = 1;
      ticks(31);
      axi_read(ADDR_COUNTER);
      wait_axi();
      if (cfg) ray_queue.push_front('{make_result(4, 4, 7, 2, 1'b0, 16'h0, 6'h00), -1, 0});
      ticks(60);
      wait_axi();
      axi_write(ADDR_CONTROL, 32'h1);
      axi_read(ADDR_COUNTER);
      wait_axi();
    end

    // Two complete tiles after the last reset, one in each buffer
    tiles_to_feed = 0;
    drain();
    tiles_to_feed = 2;
  endtask

  // Registers and their access rules
  task automatic test_axi();
    axi_result_t found;
    for (int a = 0; a < 12'h40; a += 4) axi_read(12'(a));
    axi_read(12'h001);
    axi_read(12'h006);
    axi_read(12'h00B);
    axi_read(12'h100);
    axi_read(12'h800);
    axi_read(12'hFFC);
    axi_write(12'h00C, 32'hFFFF_FFFF);
    axi_write(12'h030, 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    axi_write(ADDR_ID, 32'h0);
    axi_read(ADDR_ID);
    wait_axi();

    // CONTROL with byte strobes and data ahead of or behind the address
    axi_write(ADDR_CONTROL, 32'h0, 4'b1110);
    axi_read(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'h0, 4'b0001, 0, 3);
    axi_read(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b0001, 0, -3);
    axi_read(ADDR_CONTROL, 0, 1, 30);
    axi_write(ADDR_CONTROL + 2, 32'h0, 4'b0001, 0, 0, 20);
    axi_read(ADDR_CONTROL + 1);
    axi_write(ADDR_CONTROL, 32'h1, 4'b1111);
    wait_axi();

    // Errors of three kinds set their bits and counters
    push_result(make_result(0, 0, LIGHTS, 0, 1'b0, 16'h0, 6'h00));
    push_result(make_result(0, 0, 7, 7, 1'b1, 16'h3C00, 6'h00));
    push_result(make_result(3, 9, 1, 2, 1'b1, 16'h3C00, 6'h15));
    push_beat(make_beat(0, 6'h21, 1'b0, 1'b0), 0);
    if (LIGHTS > 4) push_beat(make_beat(0, 6'h21, 1'b0, 1'b1), -1);
    ticks(64);
    for (int a = 12'h008; a <= 12'h024; a += 4) axi_read(12'(a));

    // RW1C only through byte lane 0; bits 9:8 and 6 are not writable
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'b1110);
    axi_read(ADDR_STATUS);
    axi_write(ADDR_STATUS, 32'h0000_0301);
    axi_read(ADDR_STATUS, 0, 1, 40);
    axi_write(ADDR_STATUS, 32'h0000_0022);
    axi_read(ADDR_STATUS);

    // A counter clears only with wstrb[0], whatever the data
    axi_write(ADDR_COUNTER, 32'h0, 4'b1110);
    axi_read(ADDR_COUNTER);
    axi_write(ADDR_COUNTER, 32'h1234_5678, 4'b0001);
    axi_read(ADDR_COUNTER);
    wait_axi();

    // Read and write of one register in one cycle
    axi_read_write(ADDR_CONTROL, ADDR_CONTROL, 32'h0, 4'hF, 101);
    axi_read(ADDR_CONTROL);
    axi_write(ADDR_CONTROL, 32'h1);
    push_result(make_result(0, 0, 5, 0, 1'b0, 16'h0, 6'h00));
    push_result(make_result(0, 0, 1, 0, 1'b0, 16'h0, 6'h22));
    wait_axi();
    ticks(64);
    axi_read_write(ADDR_STATUS, ADDR_STATUS, 32'h3F, 4'h1, 102);
    axi_read(ADDR_STATUS);
    axi_read_write(ADDR_COUNTER + 4, ADDR_COUNTER + 4, 32'h0, 4'h1, 103);
    axi_read(ADDR_COUNTER + 4);
    axi_read_write(ADDR_ID, 12'h00C, 32'h0, 4'hF, 104);
    wait_axi();
    for (int label = 101; label <= 104; label++) begin
      if (!find_result(label, found)) fail($sformatf("no result for access %0d", label));
      else if (found.read_edge != found.write_edge)
        fail($sformatf("read and write of access %0d taken in different cycles (%0d, %0d)",
                       label, found.read_edge, found.write_edge));
    end

    // STATUS bits 9:8 while tiles open and close, with slow response readies
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 20, 64);
    last_quad_limit = 63;
    tiles_to_feed = 3;
    flush_percent = 60;
    while (tiles_to_feed != 0 || ray_queue.size() != 0 || !model.idle()) begin
      tick();
      if (axi_queue.size() == 0) begin
        if (chance(50)) axi_read(ADDR_STATUS, 0, 1, 50);
        else axi_write(ADDR_STATUS, 32'h0, 4'h1, 0, 0, 50);
      end
    end
  endtask

  // Dropped results and beats, their counts and sticky bits. Four quad rows give each tile
  // three dropped results, one of each kind
  task automatic test_errors();
    axi_result_t first_read;
    axi_result_t second_read;
    int flood;
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 20, 64);
    last_quad_limit = 63;
    inject_errors = 1;
    flush_percent = 70;
    tiles_to_feed = 3;
    drain();
    for (int a = 12'h008; a <= 12'h024; a += 4) axi_read(12'(a));
    wait_axi();

    // Counting off: only the sticky bits move
    axi_write(ADDR_STATUS, 32'h3F);
    axi_write(ADDR_CONTROL, 32'h0);
    wait_axi();
    queue_tile();
    drain();
    for (int a = 12'h004; a <= 12'h024; a += 4) axi_read(12'(a));
    axi_write(ADDR_CONTROL, 32'h1);
    wait_axi();
    inject_errors = 0;

    // A counter cleared, and a STATUS bit cleared, while errors arrive in every cycle
    axi_write(ADDR_COUNTER, 32'h0);
    wait_axi();
    flood = 1200;
    for (int i = 0; i < flood; i++) push_result(make_result(i % 32, i / 32, LIGHTS + i % (8 - LIGHTS), i % 8, 1'b0, 16'h0, 6'(i)));
    ticks(100);
    axi_read_write(ADDR_COUNTER, ADDR_COUNTER, 32'h0, 4'h1, 201, 0);
    ticks(50);
    axi_write(ADDR_STATUS, 32'h1);
    drain();
    axi_read(ADDR_COUNTER, 202, 0);
    axi_read(ADDR_STATUS);
    wait_axi();
    if (!find_result(201, first_read) || !find_result(202, second_read)) begin
      fail("counter reads missing");
    end else begin
      if (first_read.read_edge != first_read.write_edge)
        fail("read and clear of ERR_LIGHT taken in different cycles");
      if (first_read.data + second_read.data != flood)
        fail($sformatf("ERR_LIGHT %0d before the clear and %0d after, %0d errors sent",
                       first_read.data, second_read.data, flood));
      model.counter[ERR_LIGHT] = second_read.data;
    end

    // Saturation at 0xFFFF, with 64 errors more than it takes
    flood = 32'hFFFF - model.counter[ERR_LIGHT] + 64;
    for (int i = 0; i < flood; i++) push_result(make_result(i % 32, 0, LIGHTS + i % (8 - LIGHTS), 0, 1'b0, 16'h0, 6'h00));
    drain();
  endtask

  // A tile in which one pixel and light gets a burst of eight results
  function automatic void add_burst_tile(int kind);
    int buffer = bench_next_buffer;
    logic [5:0] tag = new_tag(buffer);
    int quads [$];
    int beat_of_last;
    bench_next_buffer = 1 - buffer;
    tiles_generated++;
    case (kind)
      0, 1: quads = '{0};
      default: quads = '{0, 4, 8, 12};
    endcase
    foreach (quads[i]) begin
      logic [7:0] masks [4][MASK_LIGHTS];
      foreach (masks[p, l]) masks[p][l] = '0;
      if (kind == 0) masks[0][0] = 8'hFF;
      if (kind == 1) masks[0][0] = 8'h01;
      if (kind == 2) begin
        masks[0][0] = 8'h01;
        masks[2][0] = 8'h01;
      end
      beat_of_last = push_quad(quads[i], tag, i == quads.size() - 1, masks, 0);
    end
    if (kind == 0) begin
      for (int s = 0; s < 8; s++) push_result(make_result(0, 0, 0, s, 1'b1, random_distance(), tag), beat_of_last);
    end else if (kind == 1) begin
      push_result(make_result(0, 0, 0, 0, 1'b1, random_distance(), tag), beat_of_last);
    end else begin
      foreach (quads[i]) begin
        push_result(make_result(2 * quads[i], 0, 0, 0, 1'b1, random_distance(), tag), beat_of_last);
        push_result(make_result(2 * quads[i], 1, 0, 0, 1'b1, random_distance(), tag), beat_of_last);
      end
    end
  endfunction

  task automatic burst_case(int kind, string name);
    int done = model.tiles_completed;
    int buffer = bench_next_buffer;
    add_burst_tile(kind);
    while (model.tiles_completed == done) tick();
    if (kind < 2) $display("FIGURE %s %0d", name, tile_first_beat_cycle - last_result_cycle[buffer][0]);
    else $display("FIGURE %s %0d", name, beat_cycle[16 + 12] - last_result_cycle[buffer][32 + 24]);
  endtask

  // Probe hits keep bit 5 of the fixed-point distance clear, so that a queue entry bit
  // that sticks at 1 shows in the sum
  function automatic logic [15:0] probe_distance();
    logic [15:0] code;
    do code = {1'b0, 5'(13 + random_below(8)), 10'(random32())}; while (distance_fixed(code) & 32);
    return code;
  endfunction

  // Lanes probed in the tile of a pair of slices
  function automatic bit probe_lane(int pair, int slice, int light);
    for (int j = 0; j < 4; j++) begin
      if (2 * pair + j / 2 == slice && (pair + 2 + j) % 4 == light) return 1;
    end
    return 0;
  endfunction

  // A tile whose quads all belong to slices 2 pair and 2 pair + 1, so that its beats come in
  // bursts that keep both slices writing declarations. Without probes, the tile has the first
  // eight quad rows, its beats come back to back in four bursts, every sample is expected and
  // the results of earlier bursts still flow when the next one arrives. With probes, the beats
  // come every other cycle, which the lanes write just as fast, the first row of quads comes
  // alone, and then each of four bursts carries a probe of one lane, aimed at it from all four
  // ports
  function automatic void add_pair_tile(int pair, bit probes);
    int buffer = bench_next_buffer;
    logic [5:0] tag = new_tag(buffer);
    int quads [$];
    int quad_beat [256];
    logic [7:0] tile_masks [256][4][MASK_LIGHTS];

    bench_next_buffer = 1 - buffer;
    tiles_generated++;
    for (int q = 0; q < (probes ? 256 : 128); q++) if ((q % 16) % 4 == pair) quads.push_back(q);

    // At five lights both beats of a quad are offered back to back, as fast as the port takes
    // them
    foreach (quads[i]) begin
      int gap = (probes && LIGHTS <= 4) ? 0 : -1;
      for (int p = 0; p < 4; p++) begin
        if (i < 4 || !probes) foreach (tile_masks[quads[i]][p][l]) tile_masks[quads[i]][p][l] = 8'hFF;
        else pixel_masks(tile_masks[quads[i]][p]);
      end
      if (probes && i >= 4 && (i - 4) % 15 == 0) gap = 60;
      if (!probes && i > 0 && i % 8 == 0) gap = 100;
      quad_beat[quads[i]] = push_quad(quads[i], tag, i == quads.size() - 1, tile_masks[quads[i]], gap);
    end

    // Probes, three pixels of the first quad row each, launched once a burst is under way
    for (int j = 0; j < 4 && probes; j++) begin
      int slice = 2 * pair + j / 2;
      int light = (pair + 2 + j) % 4;
      for (int k = 0; k < 3; k++) begin
        for (int s = 0; s < 8; s++) begin
          ray_item_t item;
          item.data = make_result(slice + 8 * k, 0, light, s, 1'b1, probe_distance(), tag);
          item.beat = quad_beat[quads[4 + 15 * j]] + 2 * QUAD_BEATS;
          item.gap = 0;
          ray_queue.push_back(item);
        end
      end
      // At five lights a quad takes about three cycles at the decoder, which leaves the lane
      // one free write cycle in three, so its merges let a few more results in. There the
      // probe only bounds the count, which still catches a lane that takes fewer.
      probe_queue.push_back('{slice, light, tag, PROBE_WINDOW, PROBE_RESULTS,
                              (LIGHTS <= 4) ? PROBE_RESULTS : PROBE_RESULTS + PROBE_WINDOW / 2});
    end

    // The rest a pixel and light at a time, so that all four ports feed one lane
    foreach (quads[i]) begin
      int q = quads[i];
      for (int p = 0; p < 4; p++) begin
        int x = 2 * (q % 16) + p % 2;
        int y = 2 * (q / 16) + p / 2;
        for (int l = 0; l < LIGHTS; l++) begin
          for (int s = 0; s < 8; s++) begin
            ray_item_t item;
            if (!tile_masks[q][p][l][s]) continue;
            if (probes && y == 0 && x / 8 < 3 && probe_lane(pair, x % 8, l)) continue;
            item.data = make_result(x, y, l, s, chance(60), random_distance(), tag);
            item.beat = quad_beat[q];
            item.gap = 0;
            ray_queue.push_back(item);
          end
        end
      end
    end
  endfunction

  // A tile in which each pixel expects samples of one light only, (x + y) mod LIGHTS, so that
  // the others are done as soon as they are declared. Every result waits until the whole tile
  // is declared, and every lane first gets one sample twice
  function automatic void add_late_tile(int delay);
    int buffer = bench_next_buffer;
    logic [5:0] tag = new_tag(buffer);
    int last_beat;
    bit doubled [8][LIGHTS];
    ray_item_t items [$];
    ray_item_t front [$];

    bench_next_buffer = 1 - buffer;
    tiles_generated++;
    foreach (doubled[s, l]) doubled[s][l] = 0;

    for (int q = 0; q < 256; q++) begin
      logic [7:0] masks [4][MASK_LIGHTS];
      foreach (masks[p, l]) masks[p][l] = '0;
      for (int p = 0; p < 4; p++) begin
        int x = 2 * (q % 16) + p % 2;
        int y = 2 * (q / 16) + p / 2;
        int light = (x + y) % LIGHTS;
        logic [7:0] mask = random_mask(1 + random_below(8));
        bit first = 1;
        masks[p][light] = mask;
        for (int s = 0; s < 8; s++) begin
          ray_item_t item;
          if (!mask[s]) continue;
          item.data = make_result(x, y, light, s, first || chance(60), random_distance(), tag);
          item.gap = 0;
          if (first && $countones(mask) >= 2 && !doubled[x % 8][light]) begin
            doubled[x % 8][light] = 1;
            front.push_back(item);
            front.push_back(item);
          end else begin
            items.push_back(item);
          end
          first = 0;
        end
      end
      last_beat = push_quad(q, tag, q == 255, masks, 0);
    end

    shuffle(items, 64);
    foreach (front[k]) ray_queue.push_back(front[k]);
    foreach (items[k]) ray_queue.push_back(items[k]);
    for (int k = ray_queue.size() - front.size() - items.size(); k < ray_queue.size(); k++) begin
      ray_queue[k].beat = last_beat;
    end
    ray_queue[ray_queue.size() - front.size() - items.size()].gap = delay;
  endfunction

  // One quad row whose results come a lane at a time, sixteen for each lane from all four
  // ports at once, each batch a probe of that lane's credits
  function automatic void add_credit_tile();
    int buffer = bench_next_buffer;
    logic [5:0] tag = new_tag(buffer);
    int last_beat;

    bench_next_buffer = 1 - buffer;
    tiles_generated++;
    for (int q = 0; q < 16; q++) begin
      logic [7:0] masks [4][MASK_LIGHTS];
      foreach (masks[p, l]) masks[p][l] = (p < 2 && q < 8) ? 8'hFF : 8'h00;
      last_beat = push_quad(q, tag, q == 15, masks, 0);
    end

    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LIGHTS; l++) begin
        for (int k = 0; k < CREDIT_RESULTS; k++) begin
          ray_item_t item;
          item.data = make_result(s + 8 * (k / 8), 0, l, k % 8, chance(50), random_distance(), tag);
          item.beat = last_beat;
          item.gap = (k == 0) ? 20 : 0;
          ray_queue.push_back(item);
        end
        probe_queue.push_back('{s, l, tag, CREDIT_WINDOW, CREDIT_RESULTS, CREDIT_RESULTS});
      end
    end
  endfunction

  // A tile whose pixels each expect one sample, a hit, of one light that rotates over the
  // pixels and with the buffer. The results wait for the whole tile and then come in release
  // order, eight at a time with one for each slice, far enough apart that every release
  // pointer waits at its word while the other lights of the pixel are already done
  function automatic void add_paced_tile();
    int buffer = bench_next_buffer;
    logic [5:0] tag = new_tag(buffer);
    int last_beat;
    int sample [1024];

    bench_next_buffer = 1 - buffer;
    tiles_generated++;
    for (int q = 0; q < 256; q++) begin
      logic [7:0] masks [4][MASK_LIGHTS];
      foreach (masks[p, l]) masks[p][l] = '0;
      for (int p = 0; p < 4; p++) begin
        int x = 2 * (q % 16) + p % 2;
        int y = 2 * (q / 16) + p / 2;
        sample[32 * y + x] = random_below(8);
        masks[p][(x + 2 * y + 2 * buffer) % LIGHTS][sample[32 * y + x]] = 1'b1;
      end
      last_beat = push_quad(q, tag, q == 255, masks, 0);
    end

    for (int pixel = 0; pixel < 1024; pixel++) begin
      int x = pixel % 32;
      int y = pixel / 32;
      ray_item_t item;
      item.data = make_result(x, y, (x + 2 * y + 2 * buffer) % LIGHTS, sample[pixel], 1'b1,
                              random_distance(), tag);
      item.beat = last_beat;
      item.gap = (x % 8 == 0) ? PACED_GAP : 0;
      ray_queue.push_back(item);
    end
  endfunction

  task automatic test_stress();
    // Declaration bursts into each pair of slices, with lane probes
    for (int pair = 3; pair >= 0; pair--) begin
      add_pair_tile(pair, 0);
      drain();
      add_pair_tile(pair, 1);
      drain();
    end
    if (probes_checked != 16) fail($sformatf("%0d lane probes checked, expected 16", probes_checked));

    // Late results and duplicates in every lane, one tile in each buffer. The second tile's
    // flush is held until its pixels are complete and then taken every third cycle, so
    // that every beat passes through the flush register's skid entry
    add_late_tile(150);
    drain();
    flush_hold_until = cycle + 100000;
    add_late_tile(150);
    while (ray_queue.size() != 0) tick();
    ticks(300);
    flush_hold_until = 0;
    flush_period = 3;
    drain();
    flush_period = 0;

    // The credits of every lane
    add_credit_tile();
    drain();
    if (probes_checked != 16 + SLICES * LIGHTS)
      fail($sformatf("%0d lane probes checked, expected %0d", probes_checked, 16 + SLICES * LIGHTS));

    // No release ahead of the last light of a pixel, one tile in each buffer
    add_paced_tile();
    add_paced_tile();
    drain();
  endtask

  // Results of every expected sample of a quad, launched once beat number beat is taken. One
  // loop rather than three nested ones keeps the simulator from unrolling it
  function automatic void quad_results(ref ray_item_t items [$], input int quad, logic [5:0] tag,
                                      logic [7:0] masks [4][MASK_LIGHTS], int beat);
    for (int k = 0; k < 32 * LIGHTS; k++) begin
      int p = k / (8 * LIGHTS);
      int l = (k / 8) % LIGHTS;
      int s = k % 8;
      ray_item_t item;
      if (!masks[p][l][s]) continue;
      item.data = make_result(2 * (quad % 16) + p % 2, 2 * (quad / 16) + p / 2, l, s, chance(50),
                              random_distance(), tag);
      item.beat = beat;
      item.gap = 0;
      items.push_back(item);
    end
  endfunction

  // Beats of the raster rule tiles, written as a list first so that the beats are made at
  // one place
  typedef struct {
    int         quad;
    int         tile;
    bit         group;
    bit         last;
    bit         empty;
    int         gap;
    bit         declares;
    logic [5:0] tag_change;
  } rule_beat_t;

  rule_beat_t rule_beats [$];

  function automatic void rule_beat(int quad, int tile, bit group, bit last, bit empty = 0, int gap = 0,
                                    bit declares = 0, logic [5:0] tag_change = '0);
    rule_beats.push_back('{quad, tile, group, last, empty, gap, declares, tag_change});
  endfunction

  // A quad's beats as push_quad sends them
  function automatic void rule_quad(int quad, int tile, bit last = 0, int gap = 0, bit group0_last = 0);
    if (LIGHTS > 4) begin
      rule_beat(quad, tile, 1'b0, group0_last, 0, gap);
      rule_beat(quad, tile, 1'b1, last, 0, -1, 1);
    end else begin
      rule_beat(quad, tile, 1'b0, last, 0, gap, 1);
    end
  endfunction

  // Two tiles that take the raster rules a case at a time, with their results. At up to four
  // lights every group 1 beat is dropped, and each group 0 beat that five lights drop alone
  // either repeats the quad that follows or has empty masks, so the flush is the same. Returns
  // the number of beats that must be dropped
  function automatic int add_rule_tiles(int pause);
    int buffer = bench_next_buffer;
    logic [5:0] tags [2];
    logic [7:0] masks [128][4][MASK_LIGHTS];
    logic [7:0] empty [4][MASK_LIGHTS];
    int pause_step;
    int pause_beat;
    int drops = 0;
    bit five = LIGHTS > 4;
    int declared_quad [$];
    int declared_tile [$];
    int declared_beat [$];
    int first_later = -1;
    int first_second = -1;
    ray_item_t items [$];
    ray_item_t waiting [$];
    ray_item_t later [$];
    ray_item_t second [$];
    ray_item_t early [$];

    tiles_generated += 2;
    tags[0] = new_tag(buffer);
    tags[1] = new_tag(1 - buffer);
    for (int q = 0; q < 128; q++) for (int p = 0; p < 4; p++) pixel_masks(masks[q][p]);
    foreach (empty[p, l]) empty[p][l] = '0;
    masks[8][0][LIGHTS - 1] = random_mask(3);
    masks[8][1][0] = random_mask(3);
    rule_beats.delete();

    // Ahead of the first tile, a pair in the wrong buffer and a group 1 beat alone with last
    rule_beat(0, 1, 1'b0, 1'b0);
    rule_beat(0, 1, 1'b1, 1'b0, 0, -1);
    rule_beat(0, 0, 1'b1, 1'b1);
    drops += 3;

    // A group 0 beat that the next one replaces, then the pair that starts the tile
    rule_beat(0, 0, 1'b0, 1'b0);
    rule_quad(0, 0);
    drops += 1;

    // Group 0 alone, group 1 alone, and then (q3, g0), (q5, g0), (q5, g1), (q6, g1), which
    // declare quad 5 only
    rule_beat(2, 0, 1'b0, 1'b0, 1);
    rule_beat(3, 0, 1'b1, 1'b0);
    rule_beat(3, 0, 1'b0, 1'b0, 1);
    rule_quad(5, 0, 0, -1);
    rule_beat(6, 0, 1'b1, 1'b0, 0, -1);
    drops += five ? 4 : 2;

    // Last on group 0, then the same quad again and an earlier one as whole pairs
    rule_quad(7, 0, 0, 0, 1);
    rule_beat(7, 0, 1'b0, 1'b0);
    if (five) rule_beat(7, 0, 1'b1, 1'b0, 0, -1);
    rule_beat(4, 0, 1'b0, 1'b0);
    if (five) rule_beat(4, 0, 1'b1, 1'b0, 0, -1);
    drops += 2 * QUAD_BEATS;

    // A pause inside the pair of quad 8
    pause_step = rule_beats.size();
    rule_beat(8, 0, 1'b0, 1'b0);
    rule_beat(8, 0, 1'b1, 1'b0, 0, pause, 1);
    drops += five ? 0 : 1;

    // Group 1 alone ahead of its pair, and a pair whose group 1 beat has another tag
    rule_beat(9, 0, 1'b1, 1'b0);
    rule_quad(9, 0);
    rule_beat(10, 0, 1'b0, 1'b0);
    rule_beat(10, 0, 1'b1, 1'b0, 0, -1, 1, 6'h04);
    drops += five ? 1 : 2;
    for (int q = 11; q < 20; q++) rule_quad(q, 0);

    // Group 0 alone, then group 1 alone with last, which ends the tile
    rule_beat(20, 0, 1'b0, 1'b0, 1);
    rule_beat(21, 0, 1'b1, 1'b1, 0, -1);
    drops += five ? 2 : 1;

    // The second tile starts with a pair whose group 1 beat has another tag, skips quads, and
    // ends on a pair out of order whose group 1 beat has last
    rule_beat(0, 1, 1'b0, 1'b0);
    rule_beat(0, 1, 1'b1, 1'b0, 0, -1, 1, 6'h08);
    drops += five ? 0 : 1;
    for (int q = 1; q <= 40; q++) if (q == 40 || chance(60)) rule_quad(q, 1);
    rule_beat(3, 1, 1'b0, 1'b0, 1);
    rule_beat(3, 1, 1'b1, 1'b1, 1, -1);
    drops += 2;

    foreach (rule_beats[k]) begin
      rule_beat_t step = rule_beats[k];
      if (k == pause_step) pause_beat = beats_queued;
      push_beat(declaration(step.quad, tags[step.tile] ^ step.tag_change, step.last, step.group,
                            step.empty ? empty : masks[step.quad + 64 * step.tile]), step.gap);
      if (step.declares) begin
        declared_quad.push_back(step.quad);
        declared_tile.push_back(step.tile);
        declared_beat.push_back(beats_queued - 1);
      end
    end

    // Results of the quads ahead of quad 8 wait for its first beat and flow during the pause.
    // Two results of quad 8, one of light LIGHTS - 1, go out among them and wait at their ports
    foreach (declared_quad[j]) begin
      int quad = declared_quad[j];
      int tile = declared_tile[j];
      if (tile == 0 && quad == 8) first_later = items.size();
      if (tile == 1 && first_second < 0) first_second = items.size();
      quad_results(items, quad, tags[tile], masks[quad + 64 * tile],
                   (tile == 0 && quad < 8) ? pause_beat : declared_beat[j]);
    end
    waiting = items[0:first_later - 1];
    later = items[first_later:first_second - 1];
    second = items[first_second:$];
    for (int k = later.size() - 1; k >= 0; k--) begin
      logic [39:0] data = later[k].data;
      if ((data[RES_X +: 10] == 16 && data[RES_LIGHT +: 3] == 3'(LIGHTS - 1))
          || (data[RES_X +: 10] == 17 && data[RES_LIGHT +: 3] == 0)) begin
        if (early.size() < 2 && (early.size() == 0 || early[0].data[RES_X +: 10] != data[RES_X +: 10])) begin
          later[k].beat = pause_beat;
          early.push_back(later[k]);
          later.delete(k);
        end
      end
    end
    shuffle(waiting, 64);
    waiting.insert(0, early[0]);
    waiting.insert(waiting.size() < 12 ? waiting.size() : 12, early[1]);
    shuffle(later, 64);
    shuffle(second, 64);
    foreach (waiting[k]) ray_queue.push_back(waiting[k]);
    foreach (later[k]) ray_queue.push_back(later[k]);
    foreach (second[k]) ray_queue.push_back(second[k]);
    return drops;
  endfunction

  // Two small tiles at five lights, each opened by a group 0 beat that is then dropped alone.
  // The first such beat has another tag than the pairs after it, which still belong to its
  // tile, so the results carry the lone beat's tag. The second is followed by a group 1 beat
  // alone with last, which closes a tile that declares nothing
  function automatic void add_unpaired_start_tiles();
    int buffer = bench_next_buffer;
    logic [5:0] tags [2];
    logic [7:0] masks [4][MASK_LIGHTS];
    ray_item_t items [$];

    tiles_generated += 2;
    tags[0] = new_tag(buffer);
    tags[1] = new_tag(1 - buffer);
    push_beat(make_beat(0, tags[0] ^ 6'h20, 1'b0, 1'b0), 0);
    for (int q = 0; q < 4; q++) begin
      int beat;
      for (int p = 0; p < 4; p++) pixel_masks(masks[p]);
      beat = push_quad(q, tags[0], q == 3, masks, 0);
      quad_results(items, q, tags[0] ^ 6'h20, masks, beat);
    end
    push_beat(make_beat(0, tags[1], 1'b0, 1'b0), 0);
    push_beat(make_beat(1, tags[1], 1'b1, 1'b1), -1);
    foreach (items[k]) ray_queue.push_back(items[k]);
  endfunction

  task automatic check_raster_drops(int earlier, int drops);
    if (model.errors_total[ERR_RASTER] - earlier != drops)
      fail($sformatf("the model dropped %0d raster beats, the cases drop %0d",
                     model.errors_total[ERR_RASTER] - earlier, drops));
    axi_read(ADDR_COUNTER + 4 * ERR_RASTER);
    wait_axi();
  endtask

  // Raster rules case by case, then tiles whose dropped beats wait for a busy buffer, and at
  // five lights the unpaired beats ahead of a tile
  task automatic test_raster();
    int earlier = model.errors_total[ERR_RASTER];
    int drops = add_rule_tiles(300);
    drain();
    if (model.tiles_completed != 2) fail($sformatf("%0d tiles completed, expected 2", model.tiles_completed));
    check_raster_drops(earlier, drops);

    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 20, 32);
    last_quad_limit = 63;
    inject_errors = 1;
    flush_percent = 50;
    tiles_to_feed = 3;
    drain();
    inject_errors = 0;
    flush_percent = 100;

    if (LIGHTS > 4) begin
      earlier = model.errors_total[ERR_RASTER];
      add_unpaired_start_tiles();
      drain();
      if (model.tiles_completed != 7) fail($sformatf("%0d tiles completed, expected 7", model.tiles_completed));
      check_raster_drops(earlier, 3);
    end
  endtask

  // Write-port order. Slices 2c and 2c + 1 own columns 2qx and 2qx + 1 of the quads with
  // qx mod 4 = c, and each lane of a slice writes every declaration that the slice takes. The
  // case floods a lane of a slice while that slice receives declarations, and a lane of the
  // slice beside it. Each tile of declarations is also the source of the next phase's results
  localparam int ORDER_LIGHT = LIGHTS - 1;
  localparam int ORDER_RESULTS = 128;

  ray_item_t order_lane_items [$];
  ray_item_t order_side_items [$];
  logic [5:0] order_tag;

  // A tile of the quads with qx mod 4 = slice / 2 in quad rows 0 to rows - 1, and with
  // empty_column set, the empty quads of that column too. The quads of the slice's column
  // numbered first to last expect lane_mask in lane light of slice slice and side_mask in lane
  // side_light of the slice beside it (slice ^ 1), and every other record is empty. The results
  // go to order_lane_items and order_side_items, and the number of the tile's first beat is
  // returned
  function automatic int add_order_tile(int rows, int slice, int light, int first, int last, logic [7:0] lane_mask,
                                        int side_light, logic [7:0] side_mask, int empty_column = -1);
    int buffer = bench_next_buffer;
    int first_beat = beats_queued;
    int column = slice / 2;
    int dx = slice % 2;

    order_tag = new_tag(buffer);
    bench_next_buffer = 1 - buffer;
    tiles_generated++;
    order_lane_items.delete();
    order_side_items.delete();
    for (int q = 0; q < 16 * rows; q++) begin
      int i = q / 4;
      bit chosen = (q % 4 == column && i >= first && i <= last);
      logic [7:0] masks [4][MASK_LIGHTS];
      int beat;
      if (q % 4 != column && q % 4 != empty_column) continue;
      foreach (masks[p, l]) masks[p][l] = '0;
      if (chosen) begin
        masks[dx][light] = lane_mask;
        masks[2 + dx][light] = lane_mask;
        masks[1 - dx][side_light] = side_mask;
        masks[3 - dx][side_light] = side_mask;
      end
      beat = push_quad(q, order_tag, q == 16 * rows - 4 + (column > empty_column ? column : empty_column), masks, 0);
      for (int k = 0; k < 32 && chosen; k++) begin
        bit side = k >= 16;
        int s = k % 8;
        ray_item_t item;
        if (!(side ? side_mask[s] : lane_mask[s])) continue;
        item.data = make_result(2 * (q % 16) + (side ? 1 - dx : dx), 2 * (q / 16) + (k / 8) % 2,
                                side ? side_light : light, s, chance(50), random_distance(), order_tag);
        item.beat = beat;
        item.gap = 0;
        if (side) order_side_items.push_back(item);
        else order_lane_items.push_back(item);
      end
    end
    return first_beat;
  endfunction

  // Sample 0 of every record first, then sample 1 and so on, so that no record is complete,
  // and no release takes the lane's read slot, before the last samples
  function automatic void sample_major(ref ray_item_t items [$]);
    ray_item_t sorted [$];
    for (int s = 0; s < 8; s++) foreach (items[k]) if (items[k].data[RES_SAMPLE +: 3] == 3'(s)) sorted.push_back(items[k]);
    items = sorted;
  endfunction

  // Results of a tile taken after beat number first, in sample order
  function automatic void launch_order_results(ref ray_item_t items [$], ref ray_item_t queue [$], input int first);
    sample_major(items);
    foreach (items[k]) begin
      items[k].beat = first;
      queue.push_back(items[k]);
    end
  endfunction

  // Cycles at which the ports took the results of one tile for one lane
  function automatic void lane_cycles(logic [5:0] tag, int slice, int light, ref int cycles [$]);
    cycles.delete();
    foreach (result_log[i]) begin
      logic [39:0] data = result_log[i].data;
      if (data[RES_TAG +: 6] == tag && data[RES_X +: 3] == 3'(slice) && data[RES_LIGHT +: 3] == 3'(light))
        cycles.push_back(result_log[i].cycle);
    end
  endfunction

  // Beats numbered first to last that the raster port took in cycles from to to
  function automatic int beats_taken(int first, int last, int from, int to);
    int count = 0;
    for (int b = first; b <= last; b++) begin
      if (beat_cycle_of.exists(b) && beat_cycle_of[b] >= from && beat_cycle_of[b] <= to) count++;
    end
    return count;
  endfunction

  // The longest wait between two beats that the raster port took in cycles from to to, and the
  // cycle that ended it
  function automatic int longest_gap(int first, int last, int from, int to, output int end_cycle);
    int previous = -1;
    int longest = 0;
    end_cycle = -1;
    for (int b = first; b <= last; b++) begin
      if (!beat_cycle_of.exists(b) || beat_cycle_of[b] < from || beat_cycle_of[b] > to) continue;
      if (previous >= 0 && beat_cycle_of[b] - previous > longest) begin
        longest = beat_cycle_of[b] - previous;
        end_cycle = beat_cycle_of[b];
      end
      previous = beat_cycle_of[b];
    end
    return longest;
  endfunction

  // Write-port order of A0. Declarations take a lane's write port ahead of its merges, so the
  // raster port goes on taking beats while one lane merges a result every cycle. A0 waits at
  // most 2 cycles between beats here. A lane that lets its merges go first stalls the port for
  // 40 cycles or more once the slice's credits run out, so the limit sits well between the two
  localparam int ORDER_WAIT_LIMIT = 12;

  // Phase 1 feeds lane ORDER_LIGHT of slice 0 from port 0 alone. Each later phase floods one
  // lane from ports 0 and 1 and a lane of the slice beside it from ports 2 and 3, while the
  // next tile declares their column. There are 2 x LIGHTS phases a column: ports 0 and 1 take
  // each lane of both slices in turn, from the last light down, and ports 2 and 3 the lane of
  // the next light (light 0 after the last) in the other slice. Every lane is so flooded in two
  // phases, and from three lights on beside two different lanes, so a lane that lets its
  // merges go first is the one lane that its failing phases share
  localparam int ORDER_PHASES = 1 + SLICES * LIGHTS;

  // The lanes that phase floods from ports 0 and 1 (slice, light) and from ports 2 and 3
  // (slice ^ 1, side_light), from phase 2 on
  function automatic void order_lanes(int phase, output int slice, output int light, output int side_light);
    int j = phase - 2;
    int r = j % (2 * LIGHTS);
    slice = 2 * (j / (2 * LIGHTS)) + r % 2;
    light = LIGHTS - 1 - r / 2;
    side_light = (light + 1) % LIGHTS;
  endfunction

  // Each phase declares a tile meanwhile, whose beats must all be taken before the last result
  // of each flooded lane. The tile's own column holds the next phase's results, and the empty
  // quads of this phase's column follow where the two differ
  task automatic order_a0_case();
    logic [5:0] lane_tag;
    int slice;
    int light;
    int side_light;
    int next_slice;
    int next_light;
    int next_side_light;
    int first_beat;
    int cycles [$];
    int side [$];
    int last_result;
    int taken;
    int gap;
    int gap_end;
    string lanes;
    int failed_phases [$];
    int failed_count [int];

    for (int phase = 1; phase <= ORDER_PHASES; phase++) begin
      if (phase == 1) begin
        slice = 0;
        light = ORDER_LIGHT;
        side_light = 0;
        side_ports = 4'b1110;
        void'(add_order_tile(2, slice, light, 0, 255, 8'hFF, side_light, 8'h00));
        lane_tag = order_tag;
        launch_order_results(order_lane_items, ray_queue, beats_queued - 1);
        result_log.delete();
        log_results = 1;
        while (beats_accepted < beats_queued) tick();
        ticks(40);
      end else begin
        lane_tag = order_tag;
        side_ports = 4'b1100;
        launch_order_results(order_lane_items, ray_queue, beats_queued);
        launch_order_results(order_side_items, side_queue, beats_queued);
        result_log.delete();
      end

      // The next phase's tile, and after the last phase one for lane ORDER_LIGHT of slice 0
      if (phase < ORDER_PHASES) order_lanes(phase + 1, next_slice, next_light, next_side_light);
      else begin
        next_slice = 0;
        next_light = ORDER_LIGHT;
        next_side_light = 0;
      end
      first_beat = add_order_tile(4, next_slice, next_light, 0, 7, 8'hFF, next_side_light,
                                  phase < ORDER_PHASES ? 8'hFF : 8'h00,
                                  next_slice / 2 != slice / 2 ? slice / 2 : -1);
      while (ray_queue.size() != 0 || side_queue.size() != 0 || res_valid != '0) tick();
      ticks(60);

      lane_cycles(lane_tag, slice, light, cycles);
      lane_cycles(lane_tag, slice ^ 1, side_light, side);
      lanes = phase == 1 ? $sformatf("slice %0d lane %0d from port 0", slice, light)
                         : $sformatf("slice %0d lane %0d from ports 0 and 1 and slice %0d lane %0d from ports 2 and 3",
                                     slice, light, slice ^ 1, side_light);
      if (cycles.size() != ORDER_RESULTS || side.size() != (phase == 1 ? 0 : ORDER_RESULTS)) begin
        fail($sformatf("write order phase %0d, %s: %0d and %0d results taken", phase, lanes, cycles.size(),
                       side.size()));
      end else begin
        last_result = (side.size() != 0 && side[$] < cycles[$]) ? side[$] : cycles[$];
        taken = beats_taken(first_beat, beats_queued - 1, 0, last_result);
        gap = longest_gap(first_beat, beats_queued - 1, 0, cycle, gap_end);
        $display("write order phase %0d, %s: %0d of %0d beats taken by the floods' last result, %0d results in %0d cycles, longest raster wait %0d cycles",
                 phase, lanes, taken, beats_queued - first_beat, ORDER_RESULTS, cycles[$] - cycles[0], gap);
        if (taken != beats_queued - first_beat || gap > ORDER_WAIT_LIMIT) begin
          failed_phases.push_back(phase);
          failed_count[8 * slice + light]++;
          if (phase > 1) failed_count[8 * (slice ^ 1) + side_light]++;
        end
        if (taken != beats_queued - first_beat)
          fail($sformatf("write order phase %0d, %s: raster port took %0d of %0d beats by the floods' last result, so merges went first",
                         phase, lanes, taken, beats_queued - first_beat));
        if (gap > ORDER_WAIT_LIMIT)
          fail($sformatf("write order phase %0d, %s: raster port waited %0d cycles while the lanes merged, limit %0d",
                         phase, lanes, gap, ORDER_WAIT_LIMIT));
      end
      slice = next_slice;
      light = next_light;
      side_light = next_side_light;
    end

    // The lanes flooded in every failing phase
    if (failed_phases.size() > 1) begin
      string phases = $sformatf("%0d", failed_phases[0]);
      string shared = "";
      for (int i = 1; i < failed_phases.size(); i++) phases = $sformatf("%s, %0d", phases, failed_phases[i]);
      foreach (failed_count[lane]) begin
        if (failed_count[lane] != failed_phases.size()) continue;
        if (shared.len() != 0) shared = {shared, " and "};
        shared = {shared, $sformatf("slice %0d lane %0d", lane / 8, lane % 8)};
      end
      if (shared.len() == 0) shared = "no one lane";
      fail($sformatf("write order: merges went first in %s, flooded in each of the failing phases %s", shared, phases));
    end

    // Results of the last tile
    log_results = 0;
    side_ports = '0;
    foreach (order_lane_items[k]) ray_queue.push_back(order_lane_items[k]);
    drain();
  endtask

  // A result that reaches E2 after its tile has closed, once the next tile of the same buffer
  // has declared its word. Tile T expects sample 0 of light 0 at pixel (0, 0), in slice 0, and
  // gets it. Tile U, in the other buffer, expects every sample of light 0 at pixels (0, 0) and
  // (0, 1), and tile T2, in T's buffer again, expects sample 0 at (0, 0). T's last flush beat
  // is held while seven results of U enter lane 0 of slice 0, and then a second copy of T's
  // sample, alone in the next cycle, so that it is the last in the lane's queue. The beat goes
  // as the copy leaves the arbiter, T2 declares (0, 0) while the copy still waits, and the
  // copy meets T2's tag and T2's fresh record in E2. By the drop checks in E2 (specification,
  // "Slice: merge lane") the slice drops it as a tile error, where the model, which takes each
  // result at its port, counts a duplicate of T. The case moves that count and reads the
  // counters. A lane that did not drop a stale result here would neither drop nor merge it
  localparam int STALE_AHEAD = 7;

  task automatic stale_tag_case();
    logic [7:0] masks [4][MASK_LIGHTS];
    logic [5:0] tags [3];
    logic [39:0] copy;
    ray_item_t fill [$];
    int quad_beat [3];
    bit sticky;
    int unsigned counter;
    int unsigned total;
    bit copy_taken;
    int completed;

    drain();
    for (int t = 0; t < 3; t++) begin
      // T2 shares T's buffer, and its tag is T's with a nonzero change in the drawn bits, since
      // a tag equal to T's would keep the copy current
      if (t == 2) begin
        tags[t] = {tags[0][5:1] ^ 5'(1 + random_below(31)), tags[0][0]};
        last_tag[tags[t][0]] = tags[t];
      end else begin
        tags[t] = new_tag(bench_next_buffer);
      end
      bench_next_buffer = 1 - bench_next_buffer;
      tiles_generated++;
      foreach (masks[p, l]) masks[p][l] = '0;
      masks[0][0] = (t == 1) ? 8'hFF : 8'h01;
      masks[2][0] = (t == 1) ? 8'hFF : 8'h00;
      quad_beat[t] = push_quad(0, tags[t], 1'b1, masks, 0);
    end
    for (int k = 0; k < 16; k++) begin
      ray_item_t item;
      item.data = make_result(0, k / 8, 0, k % 8, 1'b1, random_distance(), tags[1]);
      item.beat = quad_beat[1];
      item.gap = 0;
      fill.push_back(item);
    end

    // T's sample, and T's flush up to its last beat
    flush_hold_last = 1;
    push_result(make_result(0, 0, 0, 0, 1'b1, random_distance(), tags[0]), quad_beat[0]);
    while (!(model.flush_beat == 511 && flush_before[272] === 1'b1 && beats_accepted > quad_beat[1])) tick();
    ticks(4);

    // Seven results of U, four and three, then the copy. The ports take them at the next three
    // edges, and the last flush beat goes at the edge after the copy's
    copy = make_result(0, 0, 0, 0, 1'b1, random_distance(), tags[0]);
    for (int k = 0; k < STALE_AHEAD; k++) ray_queue.push_back(fill.pop_front());
    push_result(copy, -1, 1);
    sticky = model.sticky[ERR_DUPLICATE];
    counter = model.counter[ERR_DUPLICATE];
    total = model.errors_total[ERR_DUPLICATE];
    completed = model.tiles_completed;
    result_log.delete();
    log_results = 1;
    ticks(3);
    flush_hold_last = 0;
    while (ray_queue.size() != 0 || res_valid != '0) tick();
    ticks(40);
    log_results = 0;
    foreach (result_log[i]) if (result_log[i].data == copy) copy_taken = 1;
    if (result_log.size() != STALE_AHEAD + 1 || !copy_taken || model.tiles_completed != completed + 1)
      fail($sformatf("stale tag: %0d of %0d results taken, the copy %0d times, and %0d tiles closed",
                     result_log.size(), STALE_AHEAD + 1, copy_taken, model.tiles_completed - completed));

    // The slice drops the copy as a tile error
    model.sticky[ERR_DUPLICATE] = sticky;
    model.counter[ERR_DUPLICATE] = counter;
    model.errors_total[ERR_DUPLICATE] = total;
    model.error(ERR_TILE);
    axi_read(ADDR_COUNTER + 4 * ERR_TILE);
    axi_read(ADDR_COUNTER + 4 * ERR_DUPLICATE);
    axi_read(ADDR_STATUS);
    wait_axi();

    // The rest of U, and T2's sample
    foreach (fill[k]) ray_queue.push_back(fill[k]);
    push_result(make_result(0, 0, 0, 0, 1'b1, random_distance(), tags[2]), quad_beat[2]);
    drain(5000);
  endtask

  // A result of tile T in E1 of lane 0, slice 0, in the very cycle that T2, the next tile of
  // T's buffer, pushes the declaration of its pixel under T's own tag. T and T2 expect sample 0
  // of light 0 at pixel (8, 0), word 1 of slice 0, and tile U in the other buffer expects every
  // sample of light 0 at (0, 0) and (0, 1). T's last flush beat is held while seven results of
  // U and then a second copy of T's sample enter the lane, and goes as the copy leaves the
  // arbiter. The push makes the copy declared in E1, but E2 still holds T's record, because
  // T2's declaration of the word is written at the edge that ends the copy's E2 cycle. The
  // slice therefore drops the copy as a duplicate of T, as the model counts it at the port, and
  // T2's own result merges. A lane that misses the push drops the copy as undeclared.
  //
  // Only that one cycle tests the push. A copy a cycle early is undeclared, and one a cycle
  // late merges into T2's new record, which the model does not predict. The case therefore
  // aims T2's beats itself. Lane 0 pops one result a cycle, so the copy's turn follows from the
  // cycles at which the ports took it and the results ahead of it, and T2's declaring beat is
  // queued to be taken REUSE_LEAD cycles after that turn. REUSE_LEAD is the copy's latency from
  // its turn to E1 less that of the push from the raster port. The case fails when the beat is
  // taken at any other cycle. The copy and T2's result carry different distances, so that a
  // copy which comes late shows in T2's flush beat.
  localparam int REUSE_AHEAD = 7;
  localparam int REUSE_LEAD = 1;

  task automatic reused_tag_case();
    logic [7:0] masks [4][MASK_LIGHTS];
    logic [5:0] tags [3];
    logic [39:0] copy;
    ray_item_t fill [$];
    int quad_beat [3];
    int copy_cycle;
    int turn;
    int beat_cycle;
    int completed;

    drain();
    tags[0] = new_tag(bench_next_buffer);
    tags[1] = new_tag(1 - bench_next_buffer);
    tags[2] = tags[0];
    for (int t = 0; t < 2; t++) begin
      bench_next_buffer = 1 - bench_next_buffer;
      tiles_generated++;
      foreach (masks[p, l]) masks[p][l] = '0;
      masks[0][0] = (t == 1) ? 8'hFF : 8'h01;
      masks[2][0] = (t == 1) ? 8'hFF : 8'h00;
      quad_beat[t] = push_quad((t == 1) ? 0 : 4, tags[t], 1'b1, masks, 0);
    end
    for (int k = 0; k < 16; k++) begin
      ray_item_t item;
      item.data = make_result(0, k / 8, 0, k % 8, 1'b1, random_distance(), tags[1]);
      item.beat = quad_beat[1];
      item.gap = 0;
      fill.push_back(item);
    end

    // T's sample, and T's flush up to its last beat
    flush_hold_last = 1;
    push_result(make_result(8, 0, 0, 0, 1'b1, random_distance(), tags[0]), quad_beat[0]);
    while (!(model.flush_beat == 511 && flush_before[272] === 1'b1 && beats_accepted > quad_beat[1])) tick();
    ticks(4);

    // Results of U, then the copy alone in the next cycle
    copy = make_result(8, 0, 0, 0, 1'b1, 16'h3C00, tags[0]);
    for (int k = 0; k < REUSE_AHEAD; k++) ray_queue.push_back(fill.pop_front());
    push_result(copy, -1, 1);
    completed = model.tiles_completed;
    result_log.delete();
    log_results = 1;
    ticks(3);
    flush_hold_last = 0;
    for (int wait_cycles = 0; result_log.size() < REUSE_AHEAD + 1 && wait_cycles < 100; wait_cycles++) tick();

    // The copy's turn in lane 0
    copy_cycle = -1;
    turn = -1;
    foreach (result_log[i]) begin
      turn = (result_log[i].cycle > turn) ? result_log[i].cycle : turn + 1;
      if (result_log[i].data == copy) begin
        copy_cycle = result_log[i].cycle;
        break;
      end
    end
    if (result_log.size() != REUSE_AHEAD + 1 || copy_cycle < 0)
      fail($sformatf("reused tag: %0d of %0d results taken, the copy at cycle %0d",
                     result_log.size(), REUSE_AHEAD + 1, copy_cycle));

    // T2's beats, queued now, are offered at the next cycle and taken at the two edges after it
    while (cycle < turn + REUSE_LEAD - 3) tick();
    bench_next_buffer = 1 - bench_next_buffer;
    tiles_generated++;
    foreach (masks[p, l]) masks[p][l] = '0;
    masks[0][0] = 8'h01;
    quad_beat[2] = push_quad(4, tags[2], 1'b1, masks, 0);
    while (ray_queue.size() != 0 || res_valid != '0 || beats_accepted <= quad_beat[2]) tick();
    ticks(40);
    log_results = 0;
    if (model.tiles_completed != completed + 1)
      fail($sformatf("reused tag: %0d tiles closed, expected T alone", model.tiles_completed - completed));

    beat_cycle = beat_cycle_of[quad_beat[2]];
    $display("reused tag: copy taken at cycle %0d, its turn in lane 0 at cycle %0d, T2's declaring beat at cycle %0d",
             copy_cycle, turn, beat_cycle);
    if (beat_cycle != turn + REUSE_LEAD)
      fail($sformatf("reused tag: aim missed, T2's declaring beat came %0d cycles after the copy's turn in lane 0 instead of %0d, so the copy did not meet T2's push in E1",
                     beat_cycle - turn, REUSE_LEAD));

    // The rest of U, and T2's own result
    foreach (fill[k]) ray_queue.push_back(fill[k]);
    push_result(make_result(8, 0, 0, 0, 1'b1, 16'h4000, tags[2]), quad_beat[2]);
    drain(5000);
    axi_read(ADDR_COUNTER + 4 * ERR_UNDECLARED);
    axi_read(ADDR_COUNTER + 4 * ERR_DUPLICATE);
    axi_read(ADDR_STATUS);
    wait_axi();
  endtask

  // Every lane of every slice gets a second copy of a sample that it has merged, while the
  // pixel still waits for its other sample. Pixel (x, 0) for x = 0 to 7 expects samples 0 and
  // 1 of each light, so each of the 40 lanes drops one duplicate. Sample 1 goes out only after
  // a pause, because a pixel that completes is released, and a copy that reached E2 after the
  // release would be dropped as undeclared
  localparam int DUPLICATE_PAUSE = 60;

  task automatic duplicate_lanes_case();
    logic [7:0] masks [4][MASK_LIGHTS];
    logic [5:0] tag;
    int beat;
    int unsigned duplicates;

    drain();
    tag = new_tag(bench_next_buffer);
    bench_next_buffer = 1 - bench_next_buffer;
    tiles_generated++;
    foreach (masks[p, l]) masks[p][l] = (p < 2) ? 8'h03 : 8'h00;
    for (int q = 0; q < 4; q++) beat = push_quad(q, tag, q == 3, masks, 0);

    duplicates = model.errors_total[ERR_DUPLICATE];
    for (int x = 0; x < 8; x++) begin
      for (int l = 0; l < LIGHTS; l++) begin
        logic [39:0] first = make_result(x, 0, l, 0, 1'b1, random_distance(), tag);
        push_result(first, beat);
        push_result(first, beat);
      end
    end
    for (int x = 0; x < 8; x++) begin
      for (int l = 0; l < LIGHTS; l++)
        push_result(make_result(x, 0, l, 1, chance(50), random_distance(), tag), beat,
                    (x == 0 && l == 0) ? DUPLICATE_PAUSE : 0);
    end
    drain();
    if (model.errors_total[ERR_DUPLICATE] - duplicates != 8 * LIGHTS)
      fail($sformatf("duplicates in every lane: the model counted %0d, expected %0d",
                     model.errors_total[ERR_DUPLICATE] - duplicates, 8 * LIGHTS));
    axi_read(ADDR_COUNTER + 4 * ERR_DUPLICATE);
    axi_read(ADDR_STATUS);
    wait_axi();
  endtask

  // A result for a skipped quad in a column that no beat of its open tile has reached. The
  // tile declares quads 0 and 42, each with sample 0 of light 0 at pixel 0, and stays open, so
  // quad 41 is skipped and its pixel (18, 4) lies in slice 2, which takes no declaration of the
  // tile. The result carries the open tile's tag, so it counts in ERR_UNDECLARED and never in
  // ERR_TILE. The first tile sends it on port 1 after quad 42, and the second before, so that
  // it waits at its port until quad 42 shows the skip. The tile then ends with an empty quad
  localparam int SKIPPED_DELAY = 60;
  localparam int SKIPPED_READ = 80;

  task automatic skipped_quad_case();
    logic [7:0] masks [4][MASK_LIGHTS];
    logic [7:0] empty [4][MASK_LIGHTS];
    logic [5:0] tag;
    ray_item_t skipped;
    int first_beat;
    int second_beat;
    int last_beat;
    int unsigned tile_errors;
    int unsigned undeclared;
    axi_result_t counts [4];
    axi_result_t status;

    drain();
    foreach (masks[p, l]) begin
      masks[p][l] = (p == 0 && l == 0) ? 8'h01 : 8'h00;
      empty[p][l] = '0;
    end
    side_ports = 4'b0010;

    for (int early = 0; early < 2; early++) begin
      int label = 300 + 10 * early;
      string sent = early ? "before" : "after";

      // Counters ahead of the tile, with the sticky bits cleared
      axi_read(ADDR_COUNTER + 4 * ERR_TILE, label);
      axi_read(ADDR_COUNTER + 4 * ERR_UNDECLARED, label + 1);
      axi_write(ADDR_STATUS, 32'h3F);
      wait_axi();
      tile_errors = model.errors_total[ERR_TILE];
      undeclared = model.errors_total[ERR_UNDECLARED];

      tag = new_tag(bench_next_buffer);
      bench_next_buffer = 1 - bench_next_buffer;
      tiles_generated++;
      skipped.data = make_result(18, 4, 2, 0, 1'b0, 16'h0, tag);
      skipped.gap = 0;

      first_beat = push_quad(0, tag, 1'b0, masks, 0);
      if (early) begin
        skipped.beat = first_beat;
        side_queue.push_back(skipped);
        while (side_queue.size() != 0 || res_valid[1]) tick();
        if (model.waiting[tag[0]].size() != 1)
          fail($sformatf("skipped quad: %0d results wait for their quad, expected the one sent early",
                         model.waiting[tag[0]].size()));
        ticks(SKIPPED_DELAY);
      end
      second_beat = push_quad(42, tag, 1'b0, masks, 0);
      while (beats_accepted <= second_beat) tick();
      if (!early) begin
        ticks(SKIPPED_DELAY);
        skipped.beat = second_beat;
        side_queue.push_back(skipped);
        while (side_queue.size() != 0 || res_valid[1]) tick();
      end
      ticks(SKIPPED_READ);

      // One undeclared result and nothing else, in the model and in the registers
      if (model.errors_total[ERR_UNDECLARED] - undeclared != 1 || model.errors_total[ERR_TILE] != tile_errors)
        fail($sformatf("skipped quad, result %s the skip: the model counted %0d undeclared and %0d tile errors, expected 1 and 0",
                       sent, model.errors_total[ERR_UNDECLARED] - undeclared, model.errors_total[ERR_TILE] - tile_errors));
      axi_read(ADDR_COUNTER + 4 * ERR_TILE, label + 2);
      axi_read(ADDR_COUNTER + 4 * ERR_UNDECLARED, label + 3);
      axi_read(ADDR_STATUS, label + 4);
      wait_axi();
      if (!find_result(label, counts[0]) || !find_result(label + 1, counts[1]) || !find_result(label + 2, counts[2])
          || !find_result(label + 3, counts[3]) || !find_result(label + 4, status)) begin
        fail("skipped quad: register reads missing");
      end else begin
        if (counts[2].data != counts[0].data || counts[3].data - counts[1].data != 1)
          fail($sformatf("skipped quad, result %s the skip: ERR_TILE rose by %0d and ERR_UNDECLARED by %0d, expected 0 and 1",
                         sent, counts[2].data - counts[0].data, counts[3].data - counts[1].data));
        if (status.data[5:0] !== 6'b000100)
          fail($sformatf("skipped quad, result %s the skip: STATUS bits 5:0 read %b, expected ERR_UNDECLARED's bit alone",
                         sent, status.data[5:0]));
      end

      // The end of the tile, and its two samples
      last_beat = push_quad(43, tag, 1'b1, empty, 0);
      push_result(make_result(0, 0, 0, 0, 1'b1, random_distance(), tag), last_beat);
      push_result(make_result(20, 4, 0, 0, 1'b1, random_distance(), tag), last_beat);
      drain();
    end
    side_ports = '0;
  endtask

  task automatic test_directed();
    // Texture beats alone, in pairs and in runs, with gaps
    tex_script = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 0, 0, 1, 1, 0,
                   1, 1, 1, 1, 1, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    tex_percent = 30;

    // Bursts into one lane, against a single result
    burst_case(1, "single_result_flush_cycles");
    burst_case(0, "burst_one_record_flush_cycles");
    burst_case(2, "burst_one_lane_flush_cycles");
    drain();

    // Partial and empty masks, unshadowed pixels and skipped quads. The tiles from here on
    // have four quad rows at most, which is enough for each case
    set_style(MASK_SPARSE, HITS_MIXED, DISTANCE_MIXED, 30, 64);
    last_quad_limit = 63;
    queue_tile();
    set_style(MASK_MIXED, HITS_NONE, DISTANCE_MIXED, 0, 64);
    last_quad_limit = 0;
    queue_tile();
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 100, 64);
    last_quad_limit = 63;
    queue_tile();
    drain();

    // Results ahead of their quad wait for it
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 10, 16);
    early_results = 1;
    raster_gap = 6;
    queue_tile();
    drain();
    early_results = 0;
    raster_gap = 0;

    // Same-record results behind declarations of the same slices
    set_style(MASK_FULL, HITS_MIXED, DISTANCE_MIXED, 0, 1);
    last_quad_limit = 31;
    queue_tile();
    drain();

    // Far and near distances, and duplicates
    set_style(MASK_FULL, HITS_ALL, DISTANCE_FAR, 0, 32);
    last_quad_limit = 31;
    inject_errors = 1;
    queue_tile();
    inject_errors = 0;
    set_style(MASK_MIXED, HITS_ALL, DISTANCE_NEAR, 0, 32);
    queue_tile();
    drain();
    last_quad_limit = 63;

    // Tile N lacks one sample while tile N + 2 waits for its buffer
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 0, 64);
    hold_cycles = 800;
    queue_tile();
    hold_cycles = 0;
    queue_tile();
    queue_tile();
    drain();

    // Empty masks over a record that the tile two earlier filled
    last_quad_limit = 31;
    set_style(MASK_FULL, HITS_ALL, DISTANCE_MIXED, 0, 64);
    queue_tile();
    set_style(MASK_MIXED, HITS_MIXED, DISTANCE_MIXED, 0, 64);
    queue_tile();
    set_style(MASK_SPARSE, HITS_MIXED, DISTANCE_MIXED, 0, 64);
    queue_tile();
    drain();

    // A duplicate in every lane
    duplicate_lanes_case();

    // Declarations ahead of a flooded lane
    order_a0_case();

    // A result that meets the next tile of its buffer in E2
    stale_tag_case();

    // A late result that comes back in E1 as its pixel is declared under the same tag
    reused_tag_case();

    // A result for a skipped quad whose slice has no beat of the open tile
    skipped_quad_case();
  endtask

  // Two tiles, one in each buffer, whose slice 0 pixels of the first quad row expect every
  // sample of every light. A lane at a time gets their results two from one tile and two from
  // the other on the same pixel, so that while E2 merges a result of one buffer the ingress
  // head holds the same word of the other
  function automatic void add_twin_tiles();
    logic [5:0] tags [2];
    int last_beat;

    for (int t = 0; t < 2; t++) begin
      tags[t] = new_tag(bench_next_buffer);
      bench_next_buffer = 1 - bench_next_buffer;
      tiles_generated++;
      for (int q = 0; q < 16; q++) begin
        logic [7:0] masks [4][MASK_LIGHTS];
        foreach (masks[p, l]) masks[p][l] = (q % 4 == 0 && p % 2 == 0 && l < LIGHTS) ? 8'hFF : 8'h00;
        last_beat = push_quad(q, tags[t], q == 15, masks, 0);
      end
    end

    for (int l = 0; l < LIGHTS; l++) begin
      for (int word = 0; word < 8; word++) begin
        for (int s = 0; s < 8; s += 2) begin
          for (int t = 0; t < 2; t++) begin
            for (int j = 0; j < 2; j++) begin
              push_result(make_result(8 * (word % 4), word / 4, l, s + j, 1'b1, random_distance(), tags[t]),
                          last_beat);
            end
          end
        end
      end
    end
  endfunction

  // A tile declared only in the quads of slices 0 and 1, in which each pixel of slice 0
  // expects one sample of every light. The results of four lights come first. Those of the
  // last light, which rotates over the words and with the turn, follow in release order,
  // LATE_GAP cycles apart, so that slice 0's release pointer waits at each word for one lane
  localparam int LATE_GAP = 12;

  function automatic void add_last_light_tile(int turn);
    int buffer = bench_next_buffer;
    logic [5:0] tag = new_tag(buffer);
    int last_beat;
    int sample [128][MASK_LIGHTS];
    ray_item_t late [$];

    bench_next_buffer = 1 - buffer;
    tiles_generated++;
    for (int q = 0; q < 256; q += 4) begin
      logic [7:0] masks [4][MASK_LIGHTS];
      foreach (masks[p, l]) masks[p][l] = '0;
      for (int p = 0; p < 4; p += 2) begin
        int word = 4 * (2 * (q / 16) + p / 2) + (q % 16) / 4;
        for (int l = 0; l < LIGHTS; l++) begin
          sample[word][l] = random_below(8);
          masks[p][l][sample[word][l]] = 1'b1;
        end
      end
      last_beat = push_quad(q, tag, q == 252, masks, 0);
    end

    for (int word = 0; word < 128; word++) begin
      int last = (word + turn) % LIGHTS;
      for (int l = 0; l < LIGHTS; l++) begin
        ray_item_t item;
        item.data = make_result(8 * (word % 4), word / 4, l, sample[word][l], l == last || chance(60),
                                random_distance(), tag);
        item.beat = last_beat;
        item.gap = (l == last) ? LATE_GAP : 0;
        if (l == last) late.push_back(item);
        else ray_queue.push_back(item);
      end
    end
    foreach (late[k]) ray_queue.push_back(late[k]);
  endfunction

  // Same words of both buffers in one lane, then pixels that wait for one lane each. The
  // tiles alternate buffers, so each word of slice 0 waits for three lights in buffer 0 and
  // two in buffer 1
  task automatic test_lanes();
    add_twin_tiles();
    drain();
    if (model.tiles_completed != 2) fail($sformatf("%0d tiles completed, expected 2", model.tiles_completed));

    for (int turn = 0; turn < LIGHTS; turn++) add_last_light_tile(turn);
    drain();
    if (model.tiles_completed != 2 + LIGHTS)
      fail($sformatf("%0d tiles completed, expected %0d", model.tiles_completed, 2 + LIGHTS));
  endtask

  // The design's own assertions hold only once the first reset has acted,
  // since every run may start from a random state
  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 300000;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;
    model = new();

    cycle = 0;
    cfg_cycle = 0;
    failures = 0;
    checks_armed = 0;
    first_reset_done = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    core_pin_next = 0;
    cfg_pin_next = 0;
    core_fall_edge = 0;
    core_rise_edge = -1;
    cfg_fall_edge = 0;
    cfg_rise_edge = -1;
    core_quiet_edge = -1;
    core_quiet = 1;
    cfg_quiet = 1;
    cfg_abort_edge = 0;
    reset_access_pending = 0;
    reset_access_result = '0;
    res_valid = '0;
    foreach (res_data[p]) res_data[p] = '0;
    rast_valid = 0;
    rast_data = '0;
    tex_in_valid = 0;
    tex_in_data = '0;
    tex_percent = 50;
    tex_last_known = 0;
    tex_last_beat = '0;
    tex_beats_checked = 0;
    foreach (tex_valid_history[i]) tex_valid_history[i] = 0;
    foreach (tex_data_history[i]) tex_data_history[i] = '0;
    scan_en = 0;
    scan_in = '0;
    flush_ready = 0;
    flush_percent = 100;
    flush_hold_until = 0;
    flush_hold_last = 0;
    cfg_clk_en = 1;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = '0;
    axi_araddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_active = 0;
    ar_pending = 0;
    aw_pending = 0;
    w_pending = 0;
    r_waiting = 0;
    b_waiting = 0;
    r_done = 0;
    b_done = 0;
    ar_edge = -10;
    aw_edge = -10;
    axi_reads_done = 0;
    axi_writes_done = 0;
    foreach (open_history[i]) open_history[i] = '0;
    beats_queued = 0;
    beats_accepted = 0;
    last_raster_cycle = 0;
    bench_next_buffer = 0;
    log_results = 0;
    side_ports = '0;
    ray_percent = 100;
    last_launch_cycle = 0;
    foreach (port_blocked[p]) begin
      port_blocked[p] = 0;
      port_extra[p] = 0;
      offered_cycle[p] = 0;
    end
    wait_sum = 0;
    wait_count = 0;
    wait_max = 0;
    foreach (last_result_cycle[b, p]) last_result_cycle[b][p] = -1;
    flush_latency_sum = 0;
    flush_latency_count = 0;
    flush_latency_max = 0;
    tile_first_beat_cycle = -1;
    r_hold = 0;
    b_hold = 0;
    hold_cycles = 0;
    probe_open_cycle = -1;
    probe_taken = 0;
    probes_checked = 0;
    flush_period = 0;
    results_accepted = 0;
    last_progress_cycle = 0;
    idle_empty = 0;
    idle_beat = 0;
    idle_other = 0;
    mask_style = MASK_BALANCED;
    hit_style = HITS_MIXED;
    distance_style = DISTANCE_MIXED;
    skip_percent = 0;
    shuffle_window = 64;
    raster_gap = 0;
    last_quad_limit = 255;
    early_results = 0;
    inject_errors = 0;
    tiles_to_feed = 0;
    tiles_generated = 0;
    core_ready_after = '0;
    flush_after = '0;
    tex_after = '0;
    axi_after = '0;

    // Align to the clock, then the first reset from whatever state the block starts in
    @(posedge core_clk);
    #(0.1 * period_ns);
    texture_drive();
    cfg_clk_en = ~cfg_clk_en;
    fork
      cycle_loop();
    join_none
    ticks(3);
    checks_armed = 1;
    ticks(5);
    first_reset_done = 1;
    ticks(8);
    core_pin_next = 1;
    cfg_pin_next = 1;
    ticks(24);
    $asserton;

    // Each test is forked, which makes it a C++ function of its own. With all of them inlined
    // here, their function calls came to more than 32768 lambdas in one function, and past
    // that count g++ 12 gives lambdas duplicate symbols.
    case (test_name)
      "workload":     fork test_workload(); join
      "backpressure": fork test_backpressure(); join
      "core_reset":   fork test_reset(1, 0); join
      "cfg_reset":    fork test_reset(0, 1); join
      "both_reset":   fork test_reset(1, 1); join
      "axi":          fork test_axi(); join
      "errors":       fork test_errors(); join
      "directed":     fork test_directed(); join
      "stress":       fork test_stress(); join
      "raster":       fork test_raster(); join
      "lanes":        fork test_lanes(); join
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    check_registers();
    finish_run();
  end

endmodule
