// Raster decoder. The input side keeps whether a tile is being declared and
// which buffer the next tile must use, and sets its registered ready for the
// next beat only if that beat could complete. The output side sends each beat
// to the slices that own its columns, or to all eight for the end of a tile,
// once they all have a declaration credit, and records per buffer the last
// quad sent for the arbiter. With five lights a quad is a group 0 beat and
// then a group 1 beat, and the output side pairs them from the two entries
// of its buffer before either goes out. Beats that break the stream's rules
// are dropped and counted on the output side, at most one a cycle.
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

  // Tile buffer released by the packer, registered there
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
  localparam bit PAIRED = (GROUPS > 1);

  // Input side
  logic                  declaring;
  logic                  next_buffer;
  logic [1:0]            buffer_open;
  logic                  accept;
  logic                  in_last;
  logic                  in_group;
  logic                  in_buffer;
  logic                  in_ends;
  logic                  start_ok;
  logic                  opening;
  logic                  declaring_next;
  logic                  next_buffer_next;
  logic [1:0]            buffer_open_next;
  logic                  tile_rule_next;
  logic [ENTRY_BITS-1:0] entry_in;

  // Kept as a named net for a later revision that records it
  (* keep *) logic target_flushing;

  assign in_last = rast_data[RAST_LAST];
  assign in_group = rast_data[RAST_GROUP];
  assign in_buffer = rast_data[RAST_TAG];
  assign accept = rast_valid & rast_ready;

  // With five lights only a group 1 beat ends a tile
  assign in_ends = in_last & (~PAIRED | in_group);

  assign start_ok = ~in_group & (in_buffer == next_buffer);
  assign opening = accept & ~declaring & start_ok;

  always_comb begin
    declaring_next = declaring;
    if (accept) begin
      declaring_next = (declaring | start_ok) & ~in_ends;
    end
  end

  assign next_buffer_next = next_buffer ^ opening;

  for (genvar b = 0; b < 2; b++) begin : g_open_next
    assign buffer_open_next[b] = (buffer_open[b] & ~tile_done[b]) | (opening & (in_buffer == 1'(b)));
  end

  // Written out by case so that the late port bits choose last
  logic free_same;
  logic free_other;

  assign free_same = ~(buffer_open[next_buffer] & ~tile_done[next_buffer]);
  assign free_other = ~(buffer_open[~next_buffer] & ~tile_done[~next_buffer]);

  always_comb begin
    if (~accept) begin
      tile_rule_next = declaring | free_same;
    end else if (declaring) begin
      tile_rule_next = ~in_ends | free_same;
    end else if (start_ok) begin
      tile_rule_next = ~in_ends | free_other;
    end else begin
      tile_rule_next = free_same;
    end
  end

  assign target_flushing = rast_valid & ~declaring & buffer_open[next_buffer];

  // The packer's tile_done comes from a register, so a buffer stays open in
  // the decoder for one cycle after its last flush beat. The arbiter and the
  // status bits see it closed from that beat on, as before.
  assign tile_open = buffer_open & ~tile_done;

  // Entry: beat, start flag, outside any tile, tile buffer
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
      buffer_open <= 2'b00;
      tile_tag <= '0;
    end else begin
      declaring <= declaring_next;
      next_buffer <= next_buffer_next;
      buffer_open <= buffer_open_next;
      if (opening) begin
        tile_tag[in_buffer] <= rast_data[RAST_TAG +: TAG_BITS];
      end
    end
  end

  // Beat buffer
  // Two entries with a registered ready, as at the result ports, but with
  // the second entry visible so that a group 0 head can see its partner.
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic [ENTRY_BITS-1:0] head;
  logic [ENTRY_BITS-1:0] second;
  logic                  head_valid;
  logic                  head_pop;
  logic                  load_head;
  logic                  load_second;

  assign count_next = count + 2'(accept) - 2'(head_pop);
  assign load_head = head_pop | (count == 2'd0);
  assign load_second = ((count == 2'd1) & ~head_pop) | ((count == 2'd2) & head_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      rast_ready <= 1'b0;
      head <= '0;
      second <= '0;
    end else begin
      count <= count_next;
      rast_ready <= ready_enable_next & tile_rule_next & (count_next <= 2'd1);
      if (load_head) begin
        head <= (count == 2'd2) ? second : entry_in;
      end
      if (load_second) begin
        second <= entry_in;
      end
    end
  end

  assign head_valid = (count != 2'd0);

  // Output side
  logic [RAST_BITS-1:0] beat;
  logic                 head_start;
  logic                 head_outside;
  logic                 buffer;
  logic [7:0]           quad;
  logic                 group;
  logic                 ends;
  logic                 order_ok;
  logic                 quad_ok;
  logic                 waiting;
  logic                 drop;
  logic                 end_only;
  logic                 send;
  logic                 declares;
  logic [SLICES-1:0]    owners;
  logic [SLICES-1:0]    targets;
  logic [SLICES-1:0]    credit_ok;
  logic                 credits_ready;
  logic [RAST_BITS-1:0] beat_out;

  assign beat = head[RAST_BITS-1:0];
  assign head_start = head[RAST_BITS];
  assign head_outside = head[RAST_BITS + 1];
  assign buffer = head[RAST_BITS + 2];
  assign quad = beat[RAST_QX +: 8];
  assign group = beat[RAST_GROUP];
  assign ends = beat[RAST_LAST] & (~PAIRED | group);

  assign order_ok = ~quad_sent[buffer] | (quad > last_quad[buffer]);
  assign quad_ok = ~head_outside & order_ok;

  // Pairing. A group 0 head waits until the next beat is in the buffer; the
  // input side keeps its ready up meanwhile, so a pause in the stream between
  // the two beats only delays the pair. The pair is judged as one quad on the
  // group 0 beat, and the group 1 beat follows that verdict in the next pop.
  if (PAIRED) begin : g_pairs
    logic [RAST_BITS-1:0] partner;
    logic                 second_valid;
    logic                 pair_first;
    logic                 paired;
    logic                 pair_dropped;

    assign partner = second[RAST_BITS-1:0];
    assign second_valid = (count == 2'd2);
    assign waiting = ~group & ~second_valid;
    assign pair_first = ~group & partner[RAST_GROUP] & (partner[RAST_QX +: 8] == quad);
    assign drop = group ? (~paired | pair_dropped) : (~pair_first | ~quad_ok);
    assign declares = group;

    always_ff @(posedge clk) begin
      if (reset) begin
        paired <= 1'b0;
        pair_dropped <= 1'b0;
      end else if (head_pop) begin
        paired <= pair_first;
        pair_dropped <= ~quad_ok;
      end
    end

    // A group 0 head waits only with an empty second entry, and the port
    // stays open for its partner
    assert property (@(posedge clk) disable iff (reset !== 1'b0) waiting & head_valid |-> count == 2'd1);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) waiting & head_valid & ~accept & ready_enable_next |=> rast_ready);

    // A group 0 beat goes out only as the first of a pair, and its partner
    // goes out in the very next pop, with the same quad and buffer
    assert property (@(posedge clk) disable iff (reset !== 1'b0) head_pop & send & ~group |-> pair_first & second_valid);
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      head_pop & send & ~group |=> head_valid & group & paired & ~pair_dropped & ~head_outside
                                   & (quad == $past(quad)) & (buffer == $past(buffer)));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) head_valid & group & paired & ~pair_dropped |-> order_ok);

    // Only a group 1 beat moves the quad progress or ends a tile
    assert property (@(posedge clk) disable iff (reset !== 1'b0) head_valid & ~group |-> ~ends & ~end_only);
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      head_pop & ~group |=> (quad_sent == $past(quad_sent & ~tile_done)) & $stable(last_quad));
  end else begin : g_single
    assign waiting = 1'b0;
    assign drop = group | ~quad_ok;
    assign declares = 1'b1;
  end

  // A dropped beat that ends its open tile still goes out as an end of tile
  // that declares nothing, so a quad that is already declared keeps its
  // records.
  assign end_only = drop & ~head_outside & ends;
  assign send = ~drop | end_only;

  // Slice 2qx mod 8 and its neighbour own the quad
  always_comb begin
    owners = '0;
    owners[{beat[RAST_QX +: 2], 1'b0}] = 1'b1;
    owners[{beat[RAST_QX +: 2], 1'b1}] = 1'b1;
  end

  assign targets = ends ? {SLICES{1'b1}} : owners;
  assign credits_ready = &(credit_ok | ~targets);
  assign head_pop = head_valid & ~waiting & (~send | credits_ready);

  // Last is cleared on a group 0 beat, and the end-only mark on a real group
  // 1 beat, where no light reads that slot
  always_comb begin
    beat_out = beat;
    beat_out[RAST_TAG +: TAG_BITS] = tile_tag[buffer];
    beat_out[RAST_LAST] = ends;
    if (group) begin
      beat_out[RAST_END_ONLY] = 1'b0;
    end
    if (end_only) begin
      beat_out = '0;
      beat_out[RAST_QX +: 8] = 8'hFF;
      beat_out[RAST_TAG +: TAG_BITS] = tile_tag[buffer];
      beat_out[RAST_LAST] = 1'b1;
      beat_out[RAST_GROUP] = 1'b1;
      beat_out[RAST_END_ONLY] = 1'b1;
    end
  end

  // Declaration register and per-buffer progress
  // A quad counts as sent only with its last beat, so that no result for
  // any light can reach a slice ahead of its declaration.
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

      if (head_pop & end_only) begin
        all_sent[buffer] <= 1'b1;
      end else if (head_pop & send & declares) begin
        quad_sent[buffer] <= 1'b1;
        last_quad[buffer] <= quad;
        all_sent[buffer] <= ends;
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

  // Declaration credits, one for each beat sent to a slice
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
  assert property (@(posedge clk) disable iff (reset !== 1'b0) tile_rule_next == (declaring_next | ~buffer_open_next[next_buffer_next]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) opening |-> !buffer_open[in_buffer]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (tile_done & buffer_open) == tile_done);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) head_valid & head_start & ~head_outside |-> !quad_sent[buffer]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) head_pop & send |-> !tile_done[buffer]);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) count <= 2'd2);
  assert property (@(posedge clk) rast_ready === 1'b1 |-> reset === 1'b0);

endmodule
