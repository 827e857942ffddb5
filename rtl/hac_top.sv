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

endmodule
