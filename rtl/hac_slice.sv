// One slice: the columns x with x mod 8 = slice_id of both tile buffers. The
// results and declarations from the spine are registered first. Each light has
// an ingress queue, a declaration queue and a merge lane with its two tile
// RAMs; the scoreboard releases words in raster order to the reducer, which
// returns one light a beat. With five lights a quad arrives as a group 0 beat
// and then its group 1 beat; the slice holds the first beat's masks and
// declares the quad to every lane with the second.
module hac_slice
  import hac_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                scan_in,
  output logic                scan_out,
  input  logic [2:0]          slice_id,

  // Broadcast results
  input  logic [3:0]          result_valid,
  input  logic [159:0]        result_data,
  output logic [LIGHTS-1:0]   lane_credit,

  // Tag of the tile that each buffer holds, buffer b in bits 6b + 5 to 6b
  input  logic [11:0]         tile_tag,

  // Declarations
  input  logic                decl_valid,
  input  logic [143:0]        decl_data,
  output logic                decl_credit,

  // Released pixels
  output logic                ret_valid,
  output logic [23:0]         ret_data,
  output logic                ret_last,
  input  logic                ret_credit,

  // Dropped results
  output logic [LIGHTS-1:0]   err_tile,
  output logic [LIGHTS-1:0]   err_undeclared,
  output logic [LIGHTS-1:0]   err_unexpected,
  output logic [LIGHTS-1:0]   err_duplicate
);

  // Scan chains are stitched in the layout
  assign scan_out = 1'b0;

  // Queue entry: tag, word, sample, hit, distance magnitude, fixed distance
  localparam int ENTRY_FIXED = 0;
  localparam int ENTRY_DISTANCE = 13;
  localparam int ENTRY_HIT = 28;
  localparam int ENTRY_SAMPLE = 29;
  localparam int ENTRY_WORD = 32;
  localparam int ENTRY_TAG = 39;
  localparam int ENTRY_BITS = 45;

  // Input registers
  logic [3:0]               input_valid;
  logic [3:0][RES_BITS-1:0] input_result;
  logic                     input_decl_valid;
  logic [RAST_BITS-1:0]     input_decl;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_valid <= '0;
      input_decl_valid <= 1'b0;
    end else begin
      input_valid <= result_valid;
      input_decl_valid <= decl_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    input_result <= result_data;
    input_decl <= decl_data;
  end

  // Results of this slice, converted and sorted by light
  logic [3:0][ENTRY_BITS-1:0]    entry;
  logic [LIGHTS-1:0][3:0]        lane_push;

  for (genvar i = 0; i < 4; i++) begin : g_result
    logic [RES_BITS-1:0] result;
    logic [12:0]         fixed;

    assign result = input_result[i];

    hac_fp16_to_fixed u_convert (
      .magnitude (result[RES_DIST +: 15]),
      .fixed     (fixed)
    );

    assign entry[i] = {result[RES_TAG +: TAG_BITS],
                       result[RES_Y +: 5],
                       result[RES_X + 3 +: 2],
                       result[RES_SAMPLE +: 3],
                       result[RES_HIT],
                       result[RES_DIST +: 15],
                       fixed};

    for (genvar l = 0; l < LIGHTS; l++) begin : g_light
      assign lane_push[l][i] = input_valid[i]
                               && result[RES_X +: 3] == slice_id
                               && result[RES_LIGHT +: 3] == 3'(l);
    end
  end

  // Declaration of this slice's column: x = 2qx + dx with dx = slice_id[0]
  logic [3:0]          decl_qx;
  logic [3:0]          decl_qy;
  logic [TAG_BITS-1:0] decl_tag;
  logic                decl_owned;
  logic                push_valid;
  logic                push_buffer;
  logic [5:0]          push_base;
  logic                end_valid;

  assign decl_qx = input_decl[RAST_QX +: 4];
  assign decl_qy = input_decl[RAST_QY +: 4];
  assign decl_tag = input_decl[RAST_TAG +: TAG_BITS];
  assign decl_owned = decl_qx[1:0] == slice_id[2:1];

  logic decl_group;

  assign decl_group = input_decl[RAST_GROUP];

  // Masks of pixels p = dx (row 2qy) and p = 2 + dx (row 2qy + 1), by slot
  logic [3:0][7:0] beat_mask_even;
  logic [3:0][7:0] beat_mask_odd;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign beat_mask_even[slot] = slice_id[0] ? input_decl[RAST_MASK + 8 * (4 + slot) +: 8]
                                              : input_decl[RAST_MASK + 8 * slot +: 8];
    assign beat_mask_odd[slot] = slice_id[0] ? input_decl[RAST_MASK + 8 * (12 + slot) +: 8]
                                             : input_decl[RAST_MASK + 8 * (8 + slot) +: 8];
  end

  // Lane masks, from the pushed beat or from the held group 0 beat
  logic [LIGHTS-1:0][7:0] lane_mask_even;
  logic [LIGHTS-1:0][7:0] lane_mask_odd;

  if (GROUPS > 1) begin : g_two_beats
    logic            decl_end_only;
    logic            hold;
    logic [3:0][7:0] held_even;
    logic [3:0][7:0] held_odd;

    // A group 1 beat with the end-only mark declares nothing and only ends
    // its tile. The decoder sends a quad's two beats to its owners one after
    // the other, with nothing between them, so one holding register is enough.
    assign decl_end_only = decl_group && input_decl[RAST_END_ONLY];
    assign hold = input_decl_valid && decl_owned && !decl_group;
    assign push_valid = input_decl_valid && decl_owned && decl_group && !decl_end_only;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held_even <= '0;
        held_odd <= '0;
      end else if (hold) begin
        held_even <= beat_mask_even;
        held_odd <= beat_mask_odd;
      end
    end

    for (genvar l = 0; l < LIGHTS; l++) begin : g_lane_mask
      if (l < 4) begin : g_held
        assign lane_mask_even[l] = held_even[l];
        assign lane_mask_odd[l] = held_odd[l];
      end else begin : g_beat
        assign lane_mask_even[l] = beat_mask_even[l - 4];
        assign lane_mask_odd[l] = beat_mask_odd[l - 4];
      end
    end

`ifndef SYNTHESIS
    // Pairing as seen by an owning slice
    logic       held_valid;
    logic [7:0] held_quad;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
        held_quad <= '0;
      end else if (hold) begin
        held_valid <= 1'b1;
        held_quad <= {decl_qy, decl_qx};
      end else if (push_valid) begin
        held_valid <= 1'b0;
      end
    end

    assert property (@(posedge core_clk) disable iff (!rst_n)
      input_decl_valid && !decl_group |-> !input_decl[RAST_LAST]);

    assert property (@(posedge core_clk) disable iff (!rst_n)
      hold |-> !held_valid);

    assert property (@(posedge core_clk) disable iff (!rst_n)
      input_decl_valid && held_valid |-> push_valid);

    assert property (@(posedge core_clk) disable iff (!rst_n)
      push_valid |-> held_valid && held_quad == {decl_qy, decl_qx});
`endif
  end else begin : g_one_beat
    // Every declaration is a group 0 beat, and a group 1 beat only ends its
    // tile
    assign push_valid = input_decl_valid && decl_owned && !decl_group;

    for (genvar l = 0; l < LIGHTS; l++) begin : g_lane_mask
      assign lane_mask_even[l] = beat_mask_even[l];
      assign lane_mask_odd[l] = beat_mask_odd[l];
    end
  end

  assign push_buffer = decl_tag[0];
  assign push_base = {decl_qy, decl_qx[3:2]};
  assign end_valid = input_decl_valid && input_decl[RAST_LAST];

  // Current tag of each buffer. The decoder takes a tile's tag in the cycle
  // that the tile opens, so every slice has it a cycle later, whether or not
  // it owns a column of the tile's quads. The register needs no reset of its
  // own, since the decoder's copy is cleared a cycle before the slice's reset.
  logic [1:0][TAG_BITS-1:0] buffer_tag;

  always_ff @(posedge core_clk) begin
    buffer_tag <= tile_tag;
  end

  // Lanes
  logic [LIGHTS-1:0]                        done_valid;
  logic [LIGHTS-1:0]                        done_buffer;
  logic [LIGHTS-1:0][ADDR_BITS-1:0]         done_word;
  logic [LIGHTS-1:0]                        lookup_buffer;
  logic [LIGHTS-1:0][ADDR_BITS-1:0]         lookup_word;
  logic [LIGHTS-1:0]                        lookup_declared;
  logic [LIGHTS-1:0][REC_BITS-1:0]          release_record;
  logic [LIGHTS-1:0][DECL_QUEUE_DEPTH-1:0]  decl_entry_valid;
  logic [LIGHTS-1:0]                        decl_pop;
  logic                                     release_valid;
  logic                                     release_read;
  logic                                     release_buffer;
  logic [ADDR_BITS-1:0]                     release_word;

  for (genvar l = 0; l < LIGHTS; l++) begin : g_lane
    logic [LANE_QUEUE_DEPTH-1:0] entry_valid;
    logic [ENTRY_BITS-1:0]       head;
    logic                        head_pop;
    logic                        decl_request;
    logic                        decl_buffer;
    logic [ADDR_BITS-1:0]        decl_word;
    logic [7:0]                  decl_expected;
    logic                        decl_grant;
    logic                        decl_pending;
    logic                        check_buffer;
    logic [ADDR_BITS-1:0]        check_word;
    logic                        check_pending;

    hac_lane_queue #(
      .WIDTH (ENTRY_BITS)
    ) u_lane_queue (
      .clk         (core_clk),
      .rst_n       (rst_n),
      .push        (lane_push[l]),
      .push_data   (entry),
      .pop         (head_pop),
      .entry_valid (entry_valid),
      .head        (head)
    );

    hac_decl_queue u_decl_queue (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .push           (push_valid),
      .push_buffer    (push_buffer),
      .push_base      (push_base),
      .push_mask_even (lane_mask_even[l]),
      .push_mask_odd  (lane_mask_odd[l]),
      .request        (decl_request),
      .head_buffer    (decl_buffer),
      .head_word      (decl_word),
      .head_expected  (decl_expected),
      .grant          (decl_grant),
      .pop            (decl_pop[l]),
      .entry_valid    (decl_entry_valid[l]),
      .probe_buffer   (head[ENTRY_TAG]),
      .probe_word     (head[ENTRY_WORD +: ADDR_BITS]),
      .probe_hit      (decl_pending),
      .check_buffer   (check_buffer),
      .check_word     (check_word),
      .check_hit      (check_pending)
    );

    hac_merge_lane u_merge_lane (
      .clk             (core_clk),
      .rst_n           (rst_n),
      .head_valid      (entry_valid[0]),
      .three_waiting   (entry_valid[2]),
      .head_tag        (head[ENTRY_TAG +: TAG_BITS]),
      .head_word       (head[ENTRY_WORD +: ADDR_BITS]),
      .head_sample     (head[ENTRY_SAMPLE +: 3]),
      .head_hit        (head[ENTRY_HIT]),
      .head_distance   (head[ENTRY_DISTANCE +: 15]),
      .head_fixed      (head[ENTRY_FIXED +: 13]),
      .head_pop        (head_pop),
      .decl_request    (decl_request),
      .decl_buffer     (decl_buffer),
      .decl_word       (decl_word),
      .decl_expected   (decl_expected),
      .decl_pending    (decl_pending),
      .decl_grant      (decl_grant),
      .check_buffer    (check_buffer),
      .check_word      (check_word),
      .check_pending   (check_pending),
      .release_valid   (release_valid),
      .release_read    (release_read),
      .release_buffer  (release_buffer),
      .release_word    (release_word),
      .release_record  (release_record[l]),
      .buffer_tag      (buffer_tag),
      .push_valid      (push_valid),
      .push_buffer     (push_buffer),
      .push_base       (push_base),
      .lookup_buffer   (lookup_buffer[l]),
      .lookup_word     (lookup_word[l]),
      .lookup_declared (lookup_declared[l]),
      .done_valid      (done_valid[l]),
      .done_buffer     (done_buffer[l]),
      .done_word       (done_word[l]),
      .lane_credit     (lane_credit[l]),
      .err_tile        (err_tile[l]),
      .err_undeclared  (err_undeclared[l]),
      .err_unexpected  (err_unexpected[l]),
      .err_duplicate   (err_duplicate[l])
    );
  end

  // Declaration credits, one for each beat. Every lane gets every declaration
  // that has pixels here, in order, so a lane whose count equals the
  // outstanding count still holds the oldest one. A beat that pushes nothing,
  // a held group 0 beat among them, returns its credit at once.
  logic [DECL_QUEUE_DEPTH-1:0] outstanding;
  logic                        retire;
  logic                        no_pixels;
  logic [2:0]                  credit_pending;
  logic [2:0]                  credit_total;

  always_comb begin
    retire = outstanding[0];
    for (int l = 0; l < LIGHTS; l++) begin
      if (decl_entry_valid[l] == outstanding && !decl_pop[l]) begin
        retire = 1'b0;
      end
    end
  end

  assign no_pixels = input_decl_valid && !push_valid;
  assign credit_total = credit_pending + {2'b0, retire} + {2'b0, no_pixels};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      credit_pending <= '0;
      decl_credit <= 1'b0;
    end else begin
      if (push_valid && !retire) begin
        outstanding <= {outstanding[DECL_QUEUE_DEPTH-2:0], 1'b1};
      end else if (!push_valid && retire) begin
        outstanding <= {1'b0, outstanding[DECL_QUEUE_DEPTH-1:1]};
      end
      decl_credit <= credit_total != '0;
      credit_pending <= credit_total - {2'b0, credit_total != '0};
    end
  end

  // Scoreboard and release
  logic release_allowed;

  hac_scoreboard u_scoreboard (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .push_valid      (push_valid),
    .push_buffer     (push_buffer),
    .push_base       (push_base),
    .end_valid       (end_valid),
    .end_buffer      (decl_tag[0]),
    .done_valid      (done_valid),
    .done_buffer     (done_buffer),
    .done_word       (done_word),
    .lookup_buffer   (lookup_buffer),
    .lookup_word     (lookup_word),
    .lookup_declared (lookup_declared),
    .release_allowed (release_allowed),
    .release_valid   (release_valid),
    .release_read    (release_read),
    .release_buffer  (release_buffer),
    .release_word    (release_word)
  );

  hac_reducer u_reducer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .release_valid   (release_valid),
    .release_read    (release_read),
    .lane_record     (release_record),
    .release_allowed (release_allowed),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_last        (ret_last),
    .ret_credit      (ret_credit)
  );

`ifndef SYNTHESIS
  // The top's declaration credits bound the outstanding declarations
  assert property (@(posedge core_clk) disable iff (!rst_n)
    push_valid && outstanding[DECL_QUEUE_DEPTH-1] |-> retire);
`endif

endmodule
