// One bit that a metal change sets: a tie-high and a tie-low cell, both kept, and the output taken
// from one of them. Synthesis sees kit instances, not a constant, so the read path behind the bit
// stays in the netlist, and moving the output from one tie to the other changes metal alone.
module fdec_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  (* keep *) logic tie_high;
  (* keep *) logic tie_low;

  (* keep *) sg13g2_tiehi u_tiehi (.L_HI(tie_high));
  (* keep *) sg13g2_tielo u_tielo (.L_LO(tie_low));

  assign value = VALUE ? tie_high : tie_low;

endmodule
