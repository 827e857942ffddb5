// Two-entry port buffer whose ready is a register
module hac_input_buffer #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             ready_allow_next,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic [1:0]       count;
  logic [1:0]       count_next;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;
  logic             push;
  logic             load0;
  logic             load1;

  assign push = in_valid & in_ready;
  assign count_next = count + 2'(push) - 2'(out_pop);

  // Entry 0 is the head; its input choice depends on the count alone
  assign load0 = out_pop | (count == 2'd0);
  assign load1 = ((count == 2'd1) & ~out_pop) | ((count == 2'd2) & out_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      in_ready <= 1'b0;
      entry0 <= '0;
      entry1 <= '0;
    end else begin
      count <= count_next;
      in_ready <= ready_allow_next & (count_next <= 2'd1);
      if (load0) begin
        entry0 <= (count == 2'd2) ? entry1 : in_data;
      end
      if (load1) begin
        entry1 <= in_data;
      end
    end
  end

  assign out_valid = (count != 2'd0);
  assign out_data = entry0;

  // Local rules
  assert property (@(posedge clk) disable iff (reset !== 1'b0) out_pop |-> out_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) count <= 2'd2);
  assert property (@(posedge clk) in_ready === 1'b1 |-> reset === 1'b0);

endmodule
