// Packer. Each slice returns its released pixels, one light a beat, into a
// return queue of its own. The packer walks the tile in raster order, pairs
// the pixels of slices (2k) mod 8 and (2k + 1) mod 8 into one flush beat once
// both are complete, and frees the tile buffer in the cycle after the last beat
// transfers.
module hac_packer
  import hac_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // Returns from the slices
  input  logic [SLICES-1:0]                 ret_valid,
  input  logic [SLICES-1:0][RET_BITS-1:0]   ret_data,
  input  logic [SLICES-1:0]                 ret_last,
  output logic [SLICES-1:0]                 ret_credit,

  // Tile tags from the raster decoder
  input  logic [1:0][TAG_BITS-1:0]          tile_tag,
  output logic [1:0]                        tile_done,

  // Flush port
  output logic                              flush_valid,
  output logic [FLUSH_BITS-1:0]             flush_data,
  output logic [FLUSH_ADDR_BITS-1:0]        flush_addr,
  output logic                              flush_last,
  input  logic                              flush_ready
);

  localparam int QUEUE_DEPTH = RETURN_QUEUE_DEPTH;
  localparam int PIXEL_BITS = 128;

  logic [SLICES-1:0]                  pixel_ready;
  logic [SLICES-1:0]                  pixel_pop;
  logic [SLICES-1:0][PIXEL_BITS-1:0]  pixel;

  // Return queues, kept compacted toward entry 0 so that the head pixel is
  // always in entries 0 to LIGHTS - 1
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic [QUEUE_DEPTH-1:0][RET_BITS-1:0] entry;
    logic [3:0]                           count;
    logic [3:0]                           write_slot;
    logic [3:0]                           owed;
    logic [2:0]                           light_in;

    assign write_slot = pixel_pop[s] ? count - 4'(LIGHTS) : count;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry <= '0;
        count <= 4'd0;
        owed <= 4'd0;
        ret_credit[s] <= 1'b0;
      end else begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (ret_valid[s] & (write_slot == 4'(i))) begin
            entry[i] <= ret_data[s];
          end else if (pixel_pop[s] & (i + LIGHTS < QUEUE_DEPTH)) begin
            entry[i] <= entry[(i + LIGHTS) % QUEUE_DEPTH];
          end
        end
        count <= write_slot + 4'(ret_valid[s]);

        // One credit a cycle for each beat taken
        owed <= owed + (pixel_pop[s] ? 4'(LIGHTS) : 4'd0) - 4'(owed != 4'd0);
        ret_credit[s] <= (owed != 4'd0);
      end
    end

    assign pixel_ready[s] = (count >= 4'(LIGHTS));

    always_comb begin
      pixel[s] = '0;
      for (int l = 0; l < LIGHTS; l++) begin
        pixel[s][l*RET_BITS +: RET_BITS] = entry[l];
      end
    end

    // Beats of a pixel arrive together, light 0 first
    always_ff @(posedge clk) begin
      if (reset) begin
        light_in <= 3'd0;
      end else if (ret_valid[s]) begin
        light_in <= ret_last[s] ? 3'd0 : light_in + 3'd1;
      end
    end

    assert property (@(posedge clk) disable iff (reset !== 1'b0) ret_valid[s] |-> ret_last[s] == (light_in == 3'(LIGHTS - 1)));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) ret_valid[s] |-> count < 4'(QUEUE_DEPTH) || pixel_pop[s]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) count <= 4'(QUEUE_DEPTH));
    assert property (@(posedge clk) disable iff (reset !== 1'b0) owed <= 4'(QUEUE_DEPTH));
  end

  // Raster walk
  logic       buffer;
  logic [4:0] row;
  logic [3:0] pair;
  logic [1:0] first_slice;
  logic       pair_ready;
  logic       take;
  logic       tile_end;

  // A beat is formed whenever the skid register is empty, so flush_ready
  // reaches only the flush and skid registers and not the queues
  logic                       skid_valid;
  logic [FLUSH_BITS-1:0]      skid_data;
  logic [FLUSH_ADDR_BITS-1:0] skid_addr;
  logic                       skid_last;
  logic                       skid_buffer;
  logic                       flush_buffer;
  logic                       output_free;
  logic [FLUSH_BITS-1:0]      beat_data;
  logic [FLUSH_ADDR_BITS-1:0] beat_addr;

  assign first_slice = pair[1:0];
  assign pair_ready = pixel_ready[{first_slice, 1'b0}] & pixel_ready[{first_slice, 1'b1}];
  assign take = pair_ready & ~skid_valid;
  assign tile_end = (row == 5'd31) & (pair == 4'd15);

  always_comb begin
    pixel_pop = '0;
    pixel_pop[{first_slice, 1'b0}] = take;
    pixel_pop[{first_slice, 1'b1}] = take;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer <= 1'b0;
      row <= 5'd0;
      pair <= 4'd0;
    end else if (take) begin
      {row, pair} <= {row, pair} + 9'd1;
      buffer <= buffer ^ tile_end;
    end
  end

  assign beat_data = {pixel[{first_slice, 1'b1}], pixel[{first_slice, 1'b0}]};
  assign beat_addr = {tile_tag[buffer], row, pair};

  // Flush and skid registers
  assign output_free = ~flush_valid | flush_ready;

  // Both registers load whatever the flags say they may take, so that
  // flush_ready only enables the flush register
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
      flush_data <= '0;
      flush_addr <= '0;
      flush_last <= 1'b0;
      flush_buffer <= 1'b0;
    end else if (output_free) begin
      flush_valid <= skid_valid | take;
      flush_data <= skid_valid ? skid_data : beat_data;
      flush_addr <= skid_valid ? skid_addr : beat_addr;
      flush_last <= skid_valid ? skid_last : tile_end;
      flush_buffer <= skid_valid ? skid_buffer : buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_addr <= '0;
      skid_last <= 1'b0;
      skid_buffer <= 1'b0;
    end else begin
      skid_valid <= ~output_free & (skid_valid | take);
      if (~skid_valid) begin
        skid_data <= beat_data;
        skid_addr <= beat_addr;
        skid_last <= tile_end;
        skid_buffer <= buffer;
      end
    end
  end

  // Buffer release
  // Registered to keep flush_ready off the decoder's ready logic, which it
  // reached through the buffer's free rule. The decoder closes the tile
  // toward the arbiter with this register, so a buffer is only free for new
  // beats one cycle later.
  logic last_transfer;

  assign last_transfer = flush_valid & flush_ready & flush_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_done <= 2'b00;
    end else begin
      tile_done[0] <= last_transfer & ~flush_buffer;
      tile_done[1] <= last_transfer & flush_buffer;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) flush_valid & ~flush_ready |=> flush_valid & $stable(flush_data) & $stable(flush_addr));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) skid_valid |-> flush_valid);

endmodule
