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

endmodule
