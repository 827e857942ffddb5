// Declaration queue of one merge lane. An entry holds one declaration's
// column in this slice: the buffer, the two words of rows 2qy and 2qy + 1, and
// the lane's expected mask of each. The head writes row 0 and then row 1, one
// record per grant, and leaves after row 1. The probe tells the merge lane
// whether a word still has a declaration to be written.
module hac_decl_queue
  import hac_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Declaration pushed by the slice
  input  logic                         push,
  input  logic                         push_buffer,
  input  logic [5:0]                   push_base,
  input  logic [7:0]                   push_mask_even,
  input  logic [7:0]                   push_mask_odd,

  // Head record, written on each grant
  output logic                         request,
  output logic                         head_buffer,
  output logic [ADDR_BITS-1:0]         head_word,
  output logic [7:0]                   head_expected,
  input  logic                         grant,
  output logic                         pop,
  output logic [DECL_QUEUE_DEPTH-1:0]  entry_valid,

  // Word still to be declared
  input  logic                         probe_buffer,
  input  logic [ADDR_BITS-1:0]         probe_word,
  output logic                         probe_hit,
  input  logic                         check_buffer,
  input  logic [ADDR_BITS-1:0]         check_word,
  output logic                         check_hit
);

  localparam int DEPTH = DECL_QUEUE_DEPTH;

  logic [DEPTH-1:0]       entry_buffer;
  logic [DEPTH-1:0][5:0]  entry_base;
  logic [DEPTH-1:0][7:0]  entry_mask_even;
  logic [DEPTH-1:0][7:0]  entry_mask_odd;
  logic                   odd_row;

  // Head
  assign request = entry_valid[0];
  assign head_buffer = entry_buffer[0];
  assign head_word = {entry_base[0][5:2], odd_row, entry_base[0][1:0]};
  assign head_expected = odd_row ? entry_mask_odd[0] : entry_mask_even[0];
  assign pop = grant && odd_row;

  // Shift down on pop, append at the first free entry
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] load;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (pop) begin
        kept_valid[k] = (k < DEPTH - 1) ? entry_valid[(k+1) % DEPTH] : 1'b0;
      end else begin
        kept_valid[k] = entry_valid[k];
      end
      load[k] = push && !kept_valid[k] && (k == 0 || kept_valid[(k+DEPTH-1) % DEPTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      odd_row <= 1'b0;
    end else begin
      entry_valid <= kept_valid | load;
      if (grant) begin
        odd_row <= !odd_row;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (load[k]) begin
        entry_buffer[k] <= push_buffer;
        entry_base[k] <= push_base;
        entry_mask_even[k] <= push_mask_even;
        entry_mask_odd[k] <= push_mask_odd;
      end else if (pop && k < DEPTH - 1) begin
        entry_buffer[k] <= entry_buffer[(k+1) % DEPTH];
        entry_base[k] <= entry_base[(k+1) % DEPTH];
        entry_mask_even[k] <= entry_mask_even[(k+1) % DEPTH];
        entry_mask_odd[k] <= entry_mask_odd[(k+1) % DEPTH];
      end
    end
  end

  // Probe: row 0 of the head is no longer pending once written
  function automatic logic pending(
    input logic [DEPTH-1:0]       valid,
    input logic [DEPTH-1:0]       buffers,
    input logic [DEPTH-1:0][5:0]  bases,
    input logic                   head_written,
    input logic                   buffer,
    input logic [ADDR_BITS-1:0]   word
  );
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (valid[k]
          && buffers[k] == buffer
          && bases[k] == {word[6:3], word[1:0]}
          && (word[2] || k != 0 || !head_written)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  assign probe_hit = pending(entry_valid, entry_buffer, entry_base, odd_row, probe_buffer, probe_word);
  assign check_hit = pending(entry_valid, entry_buffer, entry_base, odd_row, check_buffer, check_word);

`ifndef SYNTHESIS
  // The top's declaration credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n)
    push |-> !entry_valid[DEPTH-1] || pop);

  assert property (@(posedge clk) disable iff (!rst_n)
    grant |-> request);
`endif

endmodule
