// Shift run of the top netlist, with the slice netlists under it, through all eight chains
`timescale 1ns/1ps

module hac_top_scan_tb;

  logic       clk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  hac_scan_shift_driver #(.CHAINS(8)) driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs held at 0, which the scan enable masks. cfg_clk_en
  // may stay low, because the scan enable also opens the cfg_clk gate.
  hac_top dut (
    .core_clk      (clk),
    .core_rst_n    (1'b0),
    .res0_valid    (1'b0),
    .res0_data     (40'd0),
    .res0_ready    (),
    .res1_valid    (1'b0),
    .res1_data     (40'd0),
    .res1_ready    (),
    .res2_valid    (1'b0),
    .res2_data     (40'd0),
    .res2_ready    (),
    .res3_valid    (1'b0),
    .res3_data     (40'd0),
    .res3_ready    (),
    .rast_valid    (1'b0),
    .rast_data     (144'd0),
    .rast_ready    (),
    .tex_in_valid  (1'b0),
    .tex_in_data   (512'd0),
    .tex_out_valid (),
    .tex_out_data  (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .flush_valid   (),
    .flush_data    (),
    .flush_addr    (),
    .flush_last    (),
    .flush_ready   (1'b0),
    .cfg_clk_en    (1'b0),
    .cfg_rst_n     (1'b0),
    .axi_awvalid   (1'b0),
    .axi_awready   (),
    .axi_awaddr    (12'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (),
    .axi_bready    (1'b0),
    .axi_bresp     (),
    .axi_arvalid   (1'b0),
    .axi_arready   (),
    .axi_araddr    (12'd0),
    .axi_rvalid    (),
    .axi_rready    (1'b0),
    .axi_rdata     (),
    .axi_rresp     ()
  );

endmodule
