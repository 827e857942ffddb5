// Tie-low cell that stays in the netlist, for an input that a later revision may wire up
module hac_tie_low (
  output logic low
);

  (* dont_touch = "true" *) TIELOx1_ASAP7_75t_R u_cell (
    .L (low)
  );

endmodule
