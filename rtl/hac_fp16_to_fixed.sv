// FP16 distance magnitude to the 13-bit fixed-point distance
module hac_fp16_to_fixed
  import hac_pkg::*;
(
  input  logic [14:0] magnitude,
  output logic [12:0] fixed
);

  logic [4:0]  exponent;
  logic [10:0] significand;
  logic [3:0]  shift;
  logic [23:0] scaled;
  logic [12:0] rounded;

  assign exponent = magnitude[14:10];
  assign significand = {1'b1, magnitude[9:0]};

  // 16|d| with 11 fraction bits, for exponents 10 to 23
  assign shift = exponent[3:0] - 4'd10;
  assign scaled = {13'b0, significand} << shift;

  // floor(x + 1/2)
  assign rounded = scaled[23:11] + {12'b0, scaled[10]};

  // Exponents below 10 round to 0; 24 and up (infinity and NaN too) clip
  always_comb begin
    if (exponent >= 5'd24) begin
      fixed = FIXED_CEILING;
    end else if (exponent < 5'd10) begin
      fixed = '0;
    end else begin
      fixed = rounded;
    end
  end

endmodule
