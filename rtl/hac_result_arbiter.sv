// Result arbiter. Every cycle it looks at the four port heads, drops those
// whose light is out of range or whose tile is not open, and sends the others
// once their quad has been declared and their lane has a credit left after the
// lower-numbered ports that go to the same lane. Sent results are broadcast to
// every slice from one register; a head that cannot go holds only its own port.
module hac_result_arbiter
  import hac_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,

  // Port heads
  input  logic [3:0]                      head_valid,
  input  logic [3:0][RES_BITS-1:0]        head_data,
  output logic [3:0]                      head_pop,

  // Tile state from the raster decoder
  input  logic [1:0]                      tile_open,
  input  logic [1:0][TAG_BITS-1:0]        tile_tag,
  input  logic [1:0]                      quad_sent,
  input  logic [1:0][7:0]                 last_quad,
  input  logic [1:0]                      all_sent,

  // Lane credits from the slices
  input  logic [SLICES-1:0][LIGHTS-1:0]   lane_credit,

  // Broadcast to the slices
  output logic [3:0]                      result_valid,
  output logic [4*RES_BITS-1:0]           result_data,

  // Drops
  output logic [3:0]                      drop_light,
  output logic [3:0]                      drop_tile
);

  // Credits of each lane as a thermometer code, bit k set while more than k
  // are left. The send decision reads bits 0 to 3 directly, and the update is
  // a shift by the number sent, without a subtractor on the late path.
  localparam int DEPTH = LANE_QUEUE_DEPTH;

  logic [SLICES-1:0][LIGHTS-1:0][DEPTH-1:0] credit;
  logic [SLICES-1:0][LIGHTS-1:0][DEPTH-1:0] credit_next;
  logic [SLICES-1:0][LIGHTS-1:0]            lane_credit_q;

  logic [3:0][2:0]          head_slice;
  logic [3:0][2:0]          head_light;
  logic [3:0][5:0]          head_lane;
  logic [3:0][TAG_BITS-1:0] head_tag;
  logic [3:0][7:0]          head_quad;
  logic [3:0]               light_ok;
  logic [3:0]               open_ok;
  logic [3:0]               declared;
  logic [3:0]               eligible;
  logic [3:0][3:0]          lane_has;
  logic [3:0][1:0]          rank;
  logic [3:0]               send;

  // Head fields
  for (genvar i = 0; i < 4; i++) begin : g_head
    logic buffer;

    assign head_slice[i] = head_data[i][RES_X +: 3];
    assign head_light[i] = head_data[i][RES_LIGHT +: 3];
    assign head_lane[i] = {head_slice[i], head_light[i]};
    assign head_tag[i] = head_data[i][RES_TAG +: TAG_BITS];
    assign head_quad[i] = {head_data[i][RES_Y + 1 +: 4], head_data[i][RES_X + 1 +: 4]};
    assign buffer = head_tag[i][0];

    assign light_ok[i] = (head_light[i] < 3'(LIGHTS));
    assign open_ok[i] = tile_open[buffer] & (tile_tag[buffer] == head_tag[i]);
    assign declared[i] = all_sent[buffer] | (quad_sent[buffer] & (head_quad[i] <= last_quad[buffer]));
    assign eligible[i] = head_valid[i] & light_ok[i] & open_ok[i] & declared[i];

    assign drop_light[i] = head_valid[i] & ~light_ok[i];
    assign drop_tile[i] = head_valid[i] & light_ok[i] & ~open_ok[i];

    // A light out of range reads no credit; its head is dropped anyway
    always_comb begin
      lane_has[i] = 4'd0;
      for (int l = 0; l < LIGHTS; l++) begin
        if (head_light[i] == 3'(l)) begin
          lane_has[i] = credit[head_slice[i]][l][3:0];
        end
      end
    end
  end

  // Eligible heads of lower ports that go to the same lane
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = 2'd0;
      for (int j = 0; j < i; j++) begin
        rank[i] = rank[i] + 2'(eligible[j] & (head_lane[j] == head_lane[i]));
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_send
    assign send[i] = eligible[i] & lane_has[i][rank[i]];
    assign head_pop[i] = send[i] | drop_light[i] | drop_tile[i];
  end

  // Credit update. A lane has taken at least n credits when some head of
  // rank n - 1 was sent to it, because sends to one lane are always the
  // lowest-ranked eligible heads.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LIGHTS; l++) begin
        logic [4:1]       taken_at_least;
        logic [DEPTH-1:0] left;

        taken_at_least = '0;
        for (int i = 0; i < 4; i++) begin
          for (int n = 1; n <= 4; n++) begin
            if (send[i] & (head_lane[i] == 6'({s[2:0], l[2:0]})) & (rank[i] == 2'(n - 1))) begin
              taken_at_least[n] = 1'b1;
            end
          end
        end

        for (int k = 0; k < DEPTH; k++) begin
          left[k] = credit[s][l][k];
          for (int n = 1; n <= 4; n++) begin
            if (taken_at_least[n]) begin
              left[k] = left[k] & ((k + n < DEPTH) ? credit[s][l][(k + n) % DEPTH] : 1'b0);
            end
          end
        end

        if (lane_credit_q[s][l]) begin
          credit_next[s][l] = {left[DEPTH-2:0], 1'b1};
        end else begin
          credit_next[s][l] = left;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_credit_q <= '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LIGHTS; l++) begin
          credit[s][l] <= {DEPTH{1'b1}};
        end
      end
    end else begin
      lane_credit_q <= lane_credit;
      credit <= credit_next;
    end
  end

  // Broadcast register
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 4'd0;
      result_data <= '0;
    end else begin
      result_valid <= send;
      for (int i = 0; i < 4; i++) begin
        if (head_valid[i]) begin
          result_data[i*RES_BITS +: RES_BITS] <= head_data[i];
        end
      end
    end
  end

  // Local rules
  for (genvar s = 0; s < SLICES; s++) begin : g_check_slice
    for (genvar l = 0; l < LIGHTS; l++) begin : g_check_lane
      logic [3:0] taken;

      always_comb begin
        taken = 4'd0;
        for (int i = 0; i < 4; i++) begin
          taken = taken + 4'(send[i] & (head_lane[i] == 6'({s[2:0], l[2:0]})));
        end
      end

      // A thermometer code never goes below 0 or above 8
      assert property (@(posedge clk) disable iff (reset !== 1'b0) (credit[s][l] & (credit[s][l] + 1'b1)) == '0);
      assert property (@(posedge clk) disable iff (reset !== 1'b0) 4'($countones(credit[s][l])) >= taken);
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        $countones(credit_next[s][l]) == $countones(credit[s][l]) - int'(taken) + int'(lane_credit_q[s][l]));
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_check_head
    // A head with four credits in its lane always goes, and goes at once
    assert property (@(posedge clk) disable iff (reset !== 1'b0) eligible[i] & lane_has[i][3] |-> send[i]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) send[i] |=> result_valid[i]);
    assert property (@(posedge clk) disable iff (reset !== 1'b0) head_pop[i] |-> head_valid[i]);
  end

endmodule
