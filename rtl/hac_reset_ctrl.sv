// Reset controller of one clock domain.
// The pin goes through a two-flop synchronizer in both directions. The ready
// registers of the domain load ready_enable_next, so they drop on the edge after
// the synchronizer, together with the hold register, and the logic reset follows
// the hold register one edge later. On release the logic leaves reset first and
// the readies may rise SETTLE_CYCLES edges after it.
module hac_reset_ctrl #(
  parameter int SETTLE_CYCLES = 0
) (
  input  logic clk,
  input  logic rst_pin_n,
  output logic logic_reset,
  output logic ready_enable_next
);

  logic pin_synced_n;
  logic hold;
  logic settled;

  hac_sync u_sync (
    .clk      (clk),
    .async_in (rst_pin_n),
    .sync_out (pin_synced_n)
  );

  // These flops follow the pin and need no reset of their own
  always_ff @(posedge clk) begin
    hold <= ~pin_synced_n;
    logic_reset <= hold;
  end

  if (SETTLE_CYCLES > 0) begin : g_settle
    logic [SETTLE_CYCLES-1:0] settle;

    always_ff @(posedge clk) begin
      if (logic_reset) begin
        settle <= '0;
      end else begin
        settle[0] <= 1'b1;
        for (int i = 1; i < SETTLE_CYCLES; i++) begin
          settle[i] <= settle[i-1];
        end
      end
    end

    assign settled = settle[SETTLE_CYCLES-1];
  end else begin : g_no_settle
    assign settled = 1'b1;
  end

  assign ready_enable_next = pin_synced_n & ~logic_reset & settled;

endmodule
