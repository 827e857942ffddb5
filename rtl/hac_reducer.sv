// Reducer and return stage of one slice. A release reserves a whole pixel's
// return credit, and the records that it reads from every lane are held in a
// pixel buffer (all zero for a pixel released undeclared). One light a cycle
// then goes through a short pipeline: visibility by table, the sum normalized
// and divided by the odd part of the hit count over several stages, and the
// quotient rounded to FP16 and raised to the minimum. Each light leaves as one
// return beat, so the pipeline never stalls.
module hac_reducer
  import hac_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Release, records in the next cycle
  input  logic                             release_valid,
  input  logic                             release_read,
  input  logic [LIGHTS-1:0][REC_BITS-1:0]  lane_record,
  output logic                             release_allowed,

  // Return
  output logic                             ret_valid,
  output logic [RET_BITS-1:0]              ret_data,
  output logic                             ret_last,
  input  logic                             ret_credit
);

  localparam int LIGHT_BITS = (LIGHTS > 2) ? $clog2(LIGHTS) : 1;
  localparam int DIVIDE_STAGES = 4;
  localparam int DIVIDE_BITS = 16 / DIVIDE_STAGES;
  localparam logic [3:0] CREDITS = 4'(RETURN_QUEUE_DEPTH);

  // floor(255 (e - h) / e + 1/2), and 255 for e = 0
  typedef logic [8:0][8:0][7:0] visibility_table_t;

  function automatic visibility_table_t visibility_table();
    visibility_table_t table_value;
    for (int e = 0; e <= 8; e++) begin
      for (int h = 0; h <= 8; h++) begin
        if (e == 0) begin
          table_value[e][h] = 8'd255;
        end else if (h > e) begin
          table_value[e][h] = 8'd0;
        end else begin
          table_value[e][h] = 8'((510 * (e - h) + e) / (2 * e));
        end
      end
    end
    return table_value;
  endfunction

  localparam visibility_table_t VISIBILITY = visibility_table();

  // Return credit, reserved a pixel at a time
  logic [3:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDITS;
    end else begin
      credit <= credit - (release_valid ? 4'(LIGHTS) : 4'd0) + {3'b0, ret_credit};
    end
  end

  // Pixel buffer
  typedef struct packed {
    logic [7:0]  expected;
    logic [7:0]  hits;
    logic [14:0] minimum;
    logic [15:0] sum;
  } light_t;

  logic                         capture_pending;
  logic                         capture_empty;
  logic                         pixel_valid;
  logic [LIGHT_BITS-1:0]        light_index;
  light_t [LIGHTS-1:0]          pixel;

  // The buffer frees as its last light leaves, which is the edge after a
  // release issued now would capture
  assign release_allowed = credit >= 4'(LIGHTS)
                           && !capture_pending
                           && (!pixel_valid || light_index >= LIGHT_BITS'(LIGHTS - 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      pixel_valid <= 1'b0;
      light_index <= '0;
    end else begin
      capture_pending <= release_valid;
      if (capture_pending) begin
        pixel_valid <= 1'b1;
        light_index <= '0;
      end else if (pixel_valid) begin
        light_index <= light_index + 1'b1;
        if (light_index == LIGHT_BITS'(LIGHTS - 1)) begin
          pixel_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      capture_empty <= !release_read;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_pending) begin
      for (int l = 0; l < LIGHTS; l++) begin
        if (capture_empty) begin
          pixel[l] <= '0;
        end else begin
          pixel[l].expected <= lane_record[l][REC_EXPECTED +: 8];
          pixel[l].hits <= lane_record[l][REC_HIT +: 8];
          pixel[l].minimum <= lane_record[l][REC_MIN +: 15];
          pixel[l].sum <= lane_record[l][REC_SUM +: 16];
        end
      end
    end
  end

  // Stage record
  typedef struct packed {
    logic        last;
    logic [7:0]  visibility;
    logic        no_hits;
    logic        sum_zero;
    logic [14:0] minimum;
    logic [3:0]  leading;
    logic [1:0]  halvings;
    logic [2:0]  divisor;
    logic [15:0] dividend;
    logic [2:0]  remainder;
  } stage_t;

  // Visibility, normalization and divisor of one light
  light_t      current;
  logic [3:0]  expected_count;
  logic [3:0]  hit_count;
  logic [3:0]  leading;
  stage_t      first;

  assign current = pixel[light_index];

  always_comb begin
    expected_count = '0;
    hit_count = '0;
    for (int i = 0; i < 8; i++) begin
      expected_count = expected_count + {3'b0, current.expected[i]};
      hit_count = hit_count + {3'b0, current.hits[i]};
    end
  end

  always_comb begin
    leading = 4'd15;
    for (int i = 0; i < 16; i++) begin
      if (current.sum[i]) begin
        leading = 4'(15 - i);
      end
    end
  end

  always_comb begin
    first.last = light_index == LIGHT_BITS'(LIGHTS - 1);
    first.visibility = VISIBILITY[expected_count][hit_count];
    first.no_hits = hit_count == '0;
    first.sum_zero = current.sum == '0;
    first.minimum = current.minimum;
    first.leading = leading;
    first.dividend = current.sum << leading;
    first.remainder = '0;

    // Hit count as odd part times 2^halvings
    case (hit_count)
      4'd2:    begin first.divisor = 3'd1; first.halvings = 2'd1; end
      4'd3:    begin first.divisor = 3'd3; first.halvings = 2'd0; end
      4'd4:    begin first.divisor = 3'd1; first.halvings = 2'd2; end
      4'd5:    begin first.divisor = 3'd5; first.halvings = 2'd0; end
      4'd6:    begin first.divisor = 3'd3; first.halvings = 2'd1; end
      4'd7:    begin first.divisor = 3'd7; first.halvings = 2'd0; end
      4'd8:    begin first.divisor = 3'd1; first.halvings = 2'd3; end
      default: begin first.divisor = 3'd1; first.halvings = 2'd0; end
    endcase
  end

  // Long division by the odd part, DIVIDE_BITS quotient bits a stage. The
  // dividend shifts out at the top as the quotient shifts in at the bottom.
  function automatic stage_t divide_step(input stage_t stage_in);
    stage_t     stage_out;
    logic [3:0] partial;
    stage_out = stage_in;
    for (int i = 0; i < DIVIDE_BITS; i++) begin
      partial = {stage_out.remainder, stage_out.dividend[15]};
      stage_out.dividend = stage_out.dividend << 1;
      if (partial >= {1'b0, stage_out.divisor}) begin
        stage_out.remainder = 3'(partial - {1'b0, stage_out.divisor});
        stage_out.dividend[0] = 1'b1;
      end else begin
        stage_out.remainder = partial[2:0];
      end
    end
    return stage_out;
  endfunction

  logic [DIVIDE_STAGES:0] stage_valid;
  stage_t                 stage [DIVIDE_STAGES+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DIVIDE_STAGES-1:0], pixel_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage[0] <= first;
    for (int s = 1; s <= DIVIDE_STAGES; s++) begin
      stage[s] <= divide_step(stage[s-1]);
    end
  end

  // Round to FP16, nearest even, and raise to the minimum
  stage_t      quotient;
  logic [15:0] normalized;
  logic [4:0]  position;
  logic [5:0]  exponent;
  logic        guard;
  logic        sticky;
  logic [14:0] rounded;
  logic [15:0] mean;

  assign quotient = stage[DIVIDE_STAGES];

  always_comb begin
    if (quotient.dividend[15]) begin
      position = 5'd15;
      normalized = quotient.dividend;
    end else if (quotient.dividend[14]) begin
      position = 5'd14;
      normalized = quotient.dividend << 1;
    end else if (quotient.dividend[13]) begin
      position = 5'd13;
      normalized = quotient.dividend << 2;
    end else begin
      position = 5'd12;
      normalized = quotient.dividend << 3;
    end
  end

  // S / (16 h) = quotient * 2^(-leading - 4 - halvings), biased by 15
  assign exponent = 6'(position) + 6'd11 - 6'(quotient.leading) - 6'(quotient.halvings);
  assign guard = normalized[4];
  assign sticky = normalized[3:0] != '0 || quotient.remainder != '0;
  assign rounded = {exponent[4:0], normalized[14:5]} + 15'(guard && (sticky || normalized[5]));

  always_comb begin
    if (quotient.no_hits) begin
      mean = 16'h0000;
    end else if (quotient.sum_zero || rounded < quotient.minimum) begin
      mean = {1'b0, quotient.minimum};
    end else begin
      mean = {1'b0, rounded};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_last <= 1'b0;
    end else begin
      ret_valid <= stage_valid[DIVIDE_STAGES];
      ret_last <= stage_valid[DIVIDE_STAGES] && quotient.last;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= {mean, quotient.visibility};
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n)
    release_valid |-> release_allowed);

  assert property (@(posedge clk) disable iff (!rst_n)
    credit <= CREDITS);

  assert property (@(posedge clk) disable iff (!rst_n)
    capture_pending |-> !pixel_valid || light_index == LIGHT_BITS'(LIGHTS - 1));
`endif

endmodule
