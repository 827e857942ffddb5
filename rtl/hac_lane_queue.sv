// Ingress queue of one merge lane: up to four results in a cycle, one out.
// Entries stay packed toward entry 0, so entry_valid is a thermometer and
// entry_valid[2] means three or more results are waiting. A pop shifts every
// entry down by one, and the new results fill the first free entries in the
// order of their result slots.
module hac_lane_queue
  import hac_pkg::*;
#(
  parameter int WIDTH = 45
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [3:0]                   push,
  input  logic [3:0][WIDTH-1:0]        push_data,
  input  logic                         pop,
  output logic [LANE_QUEUE_DEPTH-1:0]  entry_valid,
  output logic [WIDTH-1:0]             head
);

  localparam int DEPTH = LANE_QUEUE_DEPTH;

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // Incoming results packed by rank
  logic [3:0][1:0]       rank;
  logic [3:0][WIDTH-1:0] packed_data;
  logic [3:0]            packed_valid;

  always_comb begin
    logic [1:0] count;
    count = 2'd0;
    for (int i = 0; i < 4; i++) begin
      rank[i] = count;
      count = count + {1'b0, push[i]};
    end
  end

  always_comb begin
    packed_data = '0;
    packed_valid = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = j; i < 4; i++) begin
        if (push[i] && rank[i] == j[1:0]) begin
          packed_data[j] = packed_data[j] | push_data[i];
          packed_valid[j] = 1'b1;
        end
      end
    end
  end

  // Entries after the pop
  logic [DEPTH-1:0]            kept_valid;
  logic [DEPTH-1:0][WIDTH-1:0] kept_data;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop) begin
        kept_valid[k] = (k < DEPTH - 1) ? entry_valid[(k+1) % DEPTH] : 1'b0;
        kept_data[k] = entry[(k+1) % DEPTH];
      end else begin
        kept_valid[k] = entry_valid[k];
        kept_data[k] = entry[k];
      end
    end
  end

  // First free entry, one-hot
  logic [DEPTH-1:0] free_start;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      free_start[k] = !kept_valid[k] && (k == 0 || kept_valid[(k+DEPTH-1) % DEPTH]);
    end
  end

  // Fill
  logic [DEPTH-1:0]            next_valid;
  logic [DEPTH-1:0][WIDTH-1:0] next_data;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      next_valid[k] = kept_valid[k];
      next_data[k] = kept_data[k];
      for (int j = 0; j < 4; j++) begin
        if (k >= j && free_start[(k-j+DEPTH) % DEPTH] && packed_valid[j]) begin
          next_valid[k] = 1'b1;
          next_data[k] = packed_data[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry <= next_data;
  end

  assign head = entry[0];

`ifndef SYNTHESIS
  // The top's credits keep the queue from overflowing
  logic [4:0] occupancy;
  logic [4:0] arriving;

  always_comb begin
    occupancy = '0;
    for (int k = 0; k < DEPTH; k++) begin
      occupancy = occupancy + {4'b0, entry_valid[k]};
    end
    arriving = {2'b0, rank[3]} + {4'b0, push[3]};
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    occupancy + arriving - {4'b0, pop} <= 5'(DEPTH));

  assert property (@(posedge clk) disable iff (!rst_n)
    pop |-> entry_valid[0]);

  // Packed toward entry 0
  assert property (@(posedge clk) disable iff (!rst_n)
    ((entry_valid + 1'b1) & entry_valid) == '0);
`endif

endmodule
