// Raster decoder. The input side keeps whether a tile is being declared and
// which buffer the next tile must use, and sets its registered ready for the
// next beat only if that beat could complete: one inside a tile always can,
// one that starts a tile only once the tile's buffer is free. The output side
// sends each beat to the slices that own its columns, or to all eight for a
// last beat, once they all have a declaration credit, and records per buffer
// the last quad sent for the arbiter. Beats that break the stream's rules are
// dropped and counted there.
module hac_raster_decoder
  import hac_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        ready_enable_next,

  // Raster port
  input  logic                        rast_valid,
  input  logic [RAST_BITS-1:0]        rast_data,
  output logic                        rast_ready,

  // Tile buffer released by the packer
  input  logic [1:0]                  tile_done,

  // Tile state
  output logic [1:0]                  tile_open,
  output logic [1:0][TAG_BITS-1:0]    tile_tag,
  output logic [1:0]                  quad_sent,
  output logic [1:0][7:0]             last_quad,
  output logic [1:0]                  all_sent,

  // Declarations to the slices
  output logic [SLICES-1:0]           decl_valid,
  output logic [RAST_BITS-1:0]        decl_data,
  input  logic [SLICES-1:0]           decl_credit,

  // Dropped beat
  output logic                        drop_raster
);

  localparam int ENTRY_BITS = RAST_BITS + 3;

  // Input side
  logic                  declaring;
  logic                  next_buffer;
  logic                  accept;
  logic                  in_last;
  logic                  in_group;
  logic                  in_buffer;
  logic                  start_ok;
  logic                  opening;
  logic                  declaring_next;
  logic                  next_buffer_next;
  logic [1:0]            tile_open_next;
  logic                  tile_rule_next;
  logic [ENTRY_BITS-1:0] entry_in;

  // Kept as a named net for a later revision that records it
  (* keep *) logic target_flushing;

  assign in_last = rast_data[RAST_LAST];
  assign in_group = rast_data[RAST_GROUP];
  assign in_buffer = rast_data[RAST_TAG];
  assign accept = rast_valid & rast_ready;

  assign start_ok = ~in_group & (in_buffer == next_buffer);
  assign opening = accept & ~declaring & start_ok;

  always_comb begin
    declaring_next = declaring;
    if (accept) begin
      declaring_next = (declaring | start_ok) & ~in_last;
    end
  end

  assign next_buffer_next = next_buffer ^ opening;

  for (genvar b = 0; b < 2; b++) begin : g_open_next
    assign tile_open_next[b] = (tile_open[b] & ~tile_done[b]) | (opening & (in_buffer == 1'(b)));
  end

  // Written out by case so that the late port bits choose last
  logic free_same;
  logic free_other;

  assign free_same = ~(tile_open[next_buffer] & ~tile_done[next_buffer]);
  assign free_other = ~(tile_open[~next_buffer] & ~tile_done[~next_buffer]);

  always_comb begin
    if (~accept) begin
      tile_rule_next = declaring | free_same;
    end else if (declaring) begin
      tile_rule_next = ~in_last | free_same;
    end else if (start_ok) begin
      tile_rule_next = ~in_last | free_other;
    end else begin
      tile_rule_next = free_same;
    end
  end

  assign target_flushing = rast_valid & ~declaring & tile_open[next_buffer];

  // Entry: beat, start flag, start dropped, tile buffer
  assign entry_in = {
    declaring ? ~next_buffer : in_buffer,
    accept & ~declaring & ~start_ok,
    ~declaring,
    rast_data
  };

  always_ff @(posedge clk) begin
    if (reset) begin
      declaring <= 1'b0;
      next_buffer <= 1'b0;
      tile_open <= 2'b00;
      tile_tag <= '0;
    end else begin
      declaring <= declaring_next;
      next_buffer <= next_buffer_next;
      tile_open <= tile_open_next;
      if (opening) begin
        tile_tag[in_buffer] <= rast_data[RAST_TAG +: TAG_BITS];
      end
    end
  end

  // Beat buffer
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_pop;

  hac_input_buffer #(
    .WIDTH (ENTRY_BITS)
  ) u_buffer (
    .clk              (clk),
    .reset            (reset),
    .ready_allow_next (ready_enable_next & tile_rule_next),
    .in_valid         (rast_valid),
    .in_data          (entry_in),
    .in_ready         (rast_ready),
    .out_valid        (head_valid),
    .out_data         (head),
    .out_pop          (head_pop)
  );

  // Output side
  logic [RAST_BITS-1:0] beat;
  logic                 head_start;
  logic                 head_start_dropped;
  logic                 buffer;
  logic [7:0]           quad;
  logic                 last;
  logic                 order_ok;
  logic                 drop;
  logic                 end_only;
  logic                 send;
  logic [SLICES-1:0]    owners;
  logic [SLICES-1:0]    targets;
  logic [SLICES-1:0]    credit_ok;
  logic                 credits_ready;
  logic [RAST_BITS-1:0] beat_out;

  assign beat = head[RAST_BITS-1:0];
  assign head_start = head[RAST_BITS];
  assign head_start_dropped = head[RAST_BITS + 1];
  assign buffer = head[RAST_BITS + 2];
  assign quad = beat[RAST_QX +: 8];
  assign last = beat[RAST_LAST];

  assign order_ok = ~quad_sent[buffer] | (quad > last_quad[buffer]);
  assign drop = head_start_dropped | beat[RAST_GROUP] | ~order_ok;

  // A dropped last beat that is not a start still ends its tile. It goes out
  // with the group bit set, which the slices take as an end of tile that
  // declares nothing, so a quad that is already declared keeps its records.
  assign end_only = drop & ~head_start_dropped & last;
  assign send = ~drop | end_only;

  // Slice 2qx mod 8 and its neighbour own the quad
  always_comb begin
    owners = '0;
    owners[{beat[RAST_QX +: 2], 1'b0}] = 1'b1;
    owners[{beat[RAST_QX +: 2], 1'b1}] = 1'b1;
  end

  assign targets = last ? {SLICES{1'b1}} : owners;
  assign credits_ready = &(credit_ok | ~targets);
  assign head_pop = head_valid & (~send | credits_ready);

  always_comb begin
    beat_out = beat;
    beat_out[RAST_TAG +: TAG_BITS] = tile_tag[buffer];
    if (end_only) begin
      beat_out = '0;
      beat_out[RAST_QX +: 8] = 8'hFF;
      beat_out[RAST_TAG +: TAG_BITS] = tile_tag[buffer];
      beat_out[RAST_LAST] = 1'b1;
      beat_out[RAST_GROUP] = 1'b1;
    end
  end

  // Declaration register and per-buffer progress
  always_ff @(posedge clk) begin
    if (reset) begin
      decl_valid <= '0;
      decl_data <= '0;
      quad_sent <= 2'b00;
      last_quad <= '0;
      all_sent <= 2'b00;
    end else begin
      decl_valid <= (head_pop & send) ? targets : '0;
      if (head_pop & send) begin
        decl_data <= beat_out;
      end

      if (head_pop & send & end_only) begin
        all_sent[buffer] <= 1'b1;
      end else if (head_pop & send) begin
        quad_sent[buffer] <= 1'b1;
        last_quad[buffer] <= quad;
        all_sent[buffer] <= last;
      end

      // Progress is cleared when the buffer is freed, which keeps the late
      // raster port bits off these flops
      for (int b = 0; b < 2; b++) begin
        if (tile_done[b]) begin
          quad_sent[b] <= 1'b0;
          all_sent[b] <= 1'b0;
        end
      end
    end
  end

  assign drop_raster = head_pop & drop;

  // Declaration credits
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    logic [2:0] credit;
    logic       returned;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit <= 3'(DECL_QUEUE_DEPTH);
        returned <= 1'b0;
      end else begin
        credit <= credit - {2'd0, head_pop & send & targets[s]} + {2'd0, returned};
        returned <= decl_credit[s];
      end
    end

    assign credit_ok[s] = (credit != 3'd0);

    assert property (@(posedge clk) disable iff (reset !== 1'b0) credit <= 3'(DECL_QUEUE_DEPTH));
  end

  // Local rules
  assert property (@(posedge clk) disable iff (reset !== 1'b0) tile_rule_next == (declaring_next | ~tile_open_next[next_buffer_next]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) opening |-> !tile_open[in_buffer]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (tile_done & tile_open) == tile_done);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) head_valid & head_start & ~head_start_dropped |-> !quad_sent[buffer]);

endmodule
