// A register that holds 0, for an input that a later revision may wire up in
// metal. Unlike a tie cell, its output is no constant to synthesis or to the
// timer, so the logic behind it is built and timed as live. Both cells are
// kit cells, kept as instantiated. The register loads 0 at every clock edge,
// so it reads 0 from the first edge of reset on.
module hac_hold_low (
  input  logic clk,
  output logic low
);

  logic zero;
  logic low_n;

  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_tie (
    .L (zero)
  );

  (* dont_touch = "true" *) DFFHQNx1_ASAP7_75t_R u_flop (
    .CLK (clk),
    .D   (zero),
    .QN  (low_n)
  );

  assign low = !low_n;

endmodule
