// Top level of the hit accumulator. Results enter at four two-entry port
// buffers and the arbiter broadcasts them over the spine to the eight slices,
// raster beats are declared to the slices by the decoder, and the packer pairs
// the slices' released pixels into flush beats. The texture bus crosses in two
// stages, and the configuration block runs on cfg_clk, gated from core_clk.
module hac_top
  import hac_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  // Results
  input  logic          res0_valid,
  input  logic [39:0]   res0_data,
  output logic          res0_ready,
  input  logic          res1_valid,
  input  logic [39:0]   res1_data,
  output logic          res1_ready,
  input  logic          res2_valid,
  input  logic [39:0]   res2_data,
  output logic          res2_ready,
  input  logic          res3_valid,
  input  logic [39:0]   res3_data,
  output logic          res3_ready,

  // Raster stream
  input  logic          rast_valid,
  input  logic [143:0]  rast_data,
  output logic          rast_ready,

  // Texture return bus
  input  logic          tex_in_valid,
  input  logic [511:0]  tex_in_data,
  output logic          tex_out_valid,
  output logic [511:0]  tex_out_data,

  // Scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // Flush to tile memory
  output logic          flush_valid,
  output logic [255:0]  flush_data,
  output logic [14:0]   flush_addr,
  output logic          flush_last,
  input  logic          flush_ready,

  // Configuration clocking
  input  logic          cfg_clk_en,
  input  logic          cfg_rst_n,

  // AXI4-Lite
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

  // Clocks and resets
  logic cfg_clk;
  logic core_reset;
  logic core_ready_enable_next;
  logic cfg_reset;
  logic cfg_ready_enable_next;
  logic slice_rst_n;

  hac_clock_gate u_cfg_gate (
    .clk         (core_clk),
    .enable      (cfg_clk_en),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  // Core readies wait three cycles after the logic so that the slices, one
  // register further down the spine, are out of reset first
  hac_reset_ctrl #(
    .SETTLE_CYCLES (3)
  ) u_core_reset (
    .clk               (core_clk),
    .rst_pin_n         (core_rst_n),
    .logic_reset       (core_reset),
    .ready_enable_next (core_ready_enable_next)
  );

  hac_reset_ctrl #(
    .SETTLE_CYCLES (0)
  ) u_cfg_reset (
    .clk               (cfg_clk),
    .rst_pin_n         (cfg_rst_n),
    .logic_reset       (cfg_reset),
    .ready_enable_next (cfg_ready_enable_next)
  );

  always_ff @(posedge core_clk) begin
    slice_rst_n <= ~core_reset;
  end

  // Result ports
  logic [3:0]                 res_valid;
  logic [3:0][RES_BITS-1:0]   res_data;
  logic [3:0]                 res_ready;
  logic [3:0]                 head_valid;
  logic [3:0][RES_BITS-1:0]   head_data;
  logic [3:0]                 head_pop;

  assign res_valid = {res3_valid, res2_valid, res1_valid, res0_valid};
  assign res_data = {res3_data, res2_data, res1_data, res0_data};
  assign {res3_ready, res2_ready, res1_ready, res0_ready} = res_ready;

  for (genvar i = 0; i < 4; i++) begin : g_result_port
    hac_input_buffer #(
      .WIDTH (RES_BITS)
    ) u_buffer (
      .clk              (core_clk),
      .reset            (core_reset),
      .ready_allow_next (core_ready_enable_next),
      .in_valid         (res_valid[i]),
      .in_data          (res_data[i]),
      .in_ready         (res_ready[i]),
      .out_valid        (head_valid[i]),
      .out_data         (head_data[i]),
      .out_pop          (head_pop[i])
    );
  end

  // Raster decoder
  logic [1:0]                   tile_open;
  logic [1:0][TAG_BITS-1:0]     tile_tag;
  logic [1:0]                   quad_sent;
  logic [1:0][7:0]              last_quad;
  logic [1:0]                   all_sent;
  logic [1:0]                   tile_done;
  logic [SLICES-1:0]            decl_valid;
  logic [RAST_BITS-1:0]         decl_data;
  logic [SLICES-1:0]            decl_credit;
  logic                         drop_raster;

  hac_raster_decoder u_decoder (
    .clk               (core_clk),
    .reset             (core_reset),
    .ready_enable_next (core_ready_enable_next),
    .rast_valid        (rast_valid),
    .rast_data         (rast_data),
    .rast_ready        (rast_ready),
    .tile_done         (tile_done),
    .tile_open         (tile_open),
    .tile_tag          (tile_tag),
    .quad_sent         (quad_sent),
    .last_quad         (last_quad),
    .all_sent          (all_sent),
    .decl_valid        (decl_valid),
    .decl_data         (decl_data),
    .decl_credit       (decl_credit),
    .drop_raster       (drop_raster)
  );

  // Result arbiter
  logic [3:0]                   result_valid;
  logic [4*RES_BITS-1:0]        result_data;
  logic [SLICES-1:0][LIGHTS-1:0] lane_credit;
  logic [3:0]                   drop_light;
  logic [3:0]                   drop_tile;

  hac_result_arbiter u_arbiter (
    .clk          (core_clk),
    .reset        (core_reset),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .tile_open    (tile_open),
    .tile_tag     (tile_tag),
    .quad_sent    (quad_sent),
    .last_quad    (last_quad),
    .all_sent     (all_sent),
    .lane_credit  (lane_credit),
    .result_valid (result_valid),
    .result_data  (result_data),
    .drop_light   (drop_light),
    .drop_tile    (drop_tile)
  );

  // Slices
  logic [SLICES-1:0]                 ret_valid;
  logic [SLICES-1:0][RET_BITS-1:0]   ret_data;
  logic [SLICES-1:0]                 ret_last;
  logic [SLICES-1:0]                 ret_credit;
  logic [SLICES-1:0][LIGHTS-1:0]     err_tile;
  logic [SLICES-1:0][LIGHTS-1:0]     err_undeclared;
  logic [SLICES-1:0][LIGHTS-1:0]     err_unexpected;
  logic [SLICES-1:0][LIGHTS-1:0]     err_duplicate;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    hac_slice u_slice (
      .core_clk       (core_clk),
      .rst_n          (slice_rst_n),
      .scan_en        (scan_en),
      .scan_in        (scan_in[s]),
      .scan_out       (scan_out[s]),
      .slice_id       (3'(s)),
      .result_valid   (result_valid),
      .result_data    (result_data),
      .lane_credit    (lane_credit[s]),
      .tile_tag       (tile_tag),
      .decl_valid     (decl_valid[s]),
      .decl_data      (decl_data),
      .decl_credit    (decl_credit[s]),
      .ret_valid      (ret_valid[s]),
      .ret_data       (ret_data[s]),
      .ret_last       (ret_last[s]),
      .ret_credit     (ret_credit[s]),
      .err_tile       (err_tile[s]),
      .err_undeclared (err_undeclared[s]),
      .err_unexpected (err_unexpected[s]),
      .err_duplicate  (err_duplicate[s])
    );
  end

  // Texture bus
  logic         tex_mid_valid;
  logic [511:0] tex_mid_data;

  hac_texture_stage u_texture_west (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (tex_in_valid),
    .in_data   (tex_in_data),
    .out_valid (tex_mid_valid),
    .out_data  (tex_mid_data)
  );

  hac_texture_stage u_texture_east (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (tex_mid_valid),
    .in_data   (tex_mid_data),
    .out_valid (tex_out_valid),
    .out_data  (tex_out_data)
  );

  // Packer
  hac_packer u_packer (
    .clk         (core_clk),
    .reset       (core_reset),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .ret_last    (ret_last),
    .ret_credit  (ret_credit),
    .tile_tag    (tile_tag),
    .tile_done   (tile_done),
    .flush_valid (flush_valid),
    .flush_data  (flush_data),
    .flush_addr  (flush_addr),
    .flush_last  (flush_last),
    .flush_ready (flush_ready)
  );

  // Errors and configuration
  logic [1:0][5:0][7:0] pending;

  hac_error_count u_errors (
    .clk            (core_clk),
    .reset          (core_reset),
    .cfg_clk_en     (cfg_clk_en),
    .drop_light     (drop_light),
    .drop_tile      (drop_tile),
    .drop_raster    (drop_raster),
    .err_tile       (err_tile),
    .err_undeclared (err_undeclared),
    .err_unexpected (err_unexpected),
    .err_duplicate  (err_duplicate),
    .pending        (pending)
  );

  hac_config u_config (
    .clk               (cfg_clk),
    .reset             (cfg_reset),
    .ready_enable_next (cfg_ready_enable_next),
    .pending           (pending),
    .tile_open         (tile_open),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

endmodule
