// Pending error counts on core_clk. Each kind adds the drops of the arbiter,
// the lanes and the raster decoder every cycle, in two halves (slices 0 to 3
// with the arbiter and the decoder, and slices 4 to 7) to keep the adders
// short. A count restarts at every core edge where cfg_clk_en is high, which
// is the edge at which the configuration block takes it.
module hac_error_count
  import hac_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            cfg_clk_en,

  // Drops
  input  logic [3:0]                      drop_light,
  input  logic [3:0]                      drop_tile,
  input  logic                            drop_raster,
  input  logic [SLICES-1:0][LIGHTS-1:0]   err_tile,
  input  logic [SLICES-1:0][LIGHTS-1:0]   err_undeclared,
  input  logic [SLICES-1:0][LIGHTS-1:0]   err_unexpected,
  input  logic [SLICES-1:0][LIGHTS-1:0]   err_duplicate,

  // Counts of each half in the order ERR_LIGHT, ERR_TILE, ERR_UNDECLARED,
  // ERR_UNEXPECTED, ERR_DUPLICATE, ERR_RASTER
  output logic [1:0][5:0][7:0]            pending
);

  localparam int HALF = SLICES / 2 * LIGHTS;

  logic [3:0]                      drop_light_q;
  logic [3:0]                      drop_tile_q;
  logic                            drop_raster_q;
  logic [1:0][HALF-1:0]            err_tile_q;
  logic [1:0][HALF-1:0]            err_undeclared_q;
  logic [1:0][HALF-1:0]            err_unexpected_q;
  logic [1:0][HALF-1:0]            err_duplicate_q;
  logic [1:0][5:0][5:0]            found;

  // Pulses are registered first, beside the spine
  always_ff @(posedge clk) begin
    if (reset) begin
      drop_light_q <= '0;
      drop_tile_q <= '0;
      drop_raster_q <= 1'b0;
      err_tile_q <= '0;
      err_undeclared_q <= '0;
      err_unexpected_q <= '0;
      err_duplicate_q <= '0;
    end else begin
      drop_light_q <= drop_light;
      drop_tile_q <= drop_tile;
      drop_raster_q <= drop_raster;
      err_tile_q <= err_tile;
      err_undeclared_q <= err_undeclared;
      err_unexpected_q <= err_unexpected;
      err_duplicate_q <= err_duplicate;
    end
  end

  // Drops of this cycle
  always_comb begin
    found = '0;
    for (int i = 0; i < 4; i++) begin
      found[0][0] = found[0][0] + 6'(drop_light_q[i]);
      found[0][1] = found[0][1] + 6'(drop_tile_q[i]);
    end
    found[0][5] = 6'(drop_raster_q);
    for (int h = 0; h < 2; h++) begin
      for (int i = 0; i < HALF; i++) begin
        found[h][1] = found[h][1] + 6'(err_tile_q[h][i]);
        found[h][2] = found[h][2] + 6'(err_undeclared_q[h][i]);
        found[h][3] = found[h][3] + 6'(err_unexpected_q[h][i]);
        found[h][4] = found[h][4] + 6'(err_duplicate_q[h][i]);
      end
    end
  end

  // The sum stops at 255 in case cfg_clk_en stops toggling. Both choices are
  // formed first because cfg_clk_en arrives late from its port.
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar k = 0; k < 6; k++) begin : g_pending
      logic [8:0] sum;
      logic [7:0] kept;

      assign sum = {1'b0, pending[h][k]} + 9'(found[h][k]);
      assign kept = sum[8] ? 8'hFF : sum[7:0];

      always_ff @(posedge clk) begin
        if (reset) begin
          pending[h][k] <= 8'd0;
        end else if (cfg_clk_en) begin
          pending[h][k] <= 8'(found[h][k]);
        end else begin
          pending[h][k] <= kept;
        end
      end
    end
  end

endmodule
