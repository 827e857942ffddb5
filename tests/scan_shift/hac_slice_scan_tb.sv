// Shift run of the slice netlist through its one chain
`timescale 1ns/1ps

module hac_slice_scan_tb;

  logic       clk;
  logic [0:0] scan_in;
  logic [0:0] scan_out;

  hac_scan_shift_driver #(.CHAINS(1)) driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs held at 0, which the scan enable masks
  hac_slice dut (
    .core_clk      (clk),
    .rst_n         (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in[0]),
    .scan_out      (scan_out[0]),
    .slice_id      (3'd0),
    .result_valid  (4'd0),
    .result_data   (160'd0),
    .lane_credit   (),
    .tile_tag      (12'd0),
    .decl_valid    (1'b0),
    .decl_data     (144'd0),
    .decl_credit   (),
    .ret_valid     (),
    .ret_data      (),
    .ret_last      (),
    .ret_credit    (1'b0),
    .err_tile      (),
    .err_undeclared(),
    .err_unexpected(),
    .err_duplicate ()
  );

endmodule
