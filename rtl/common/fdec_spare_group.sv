// Spare cells for changes of function by metal and via masks alone. Every cell is a kit instance
// with keep, since nothing that it drives reaches a port and synthesis would delete it. Inputs are
// tied to the group's own tie cells and outputs are open, except the flip-flop's: it is clocked from
// the free tree, reset by the level's core reset, its data input tied low, and scan insertion makes
// it a scan flip-flop on a chain like any other. The placement stage puts each group on a grid of
// the standard-cell area; a change reconnects its cells by metal.
module fdec_spare_group (
  input logic clk,
  input logic rst_n
);

  // Three tie-low cells share the group's 21 tied inputs, seven each, within the library's fanout limit
  // of 8; the tie-high drives nothing until a change needs a constant 1.
  (* keep *) logic tie_high;
  (* keep *) logic [2:0] tie_low;

  (* keep *) sg13g2_tiehi u_tiehi (.L_HI(tie_high));
  (* keep *) sg13g2_tielo u_tielo0 (.L_LO(tie_low[0]));
  (* keep *) sg13g2_tielo u_tielo1 (.L_LO(tie_low[1]));
  (* keep *) sg13g2_tielo u_tielo2 (.L_LO(tie_low[2]));

  // combinational spares
  (* keep *) sg13g2_inv_1 u_inv0 (.A(tie_low[0]), .Y());
  (* keep *) sg13g2_inv_1 u_inv1 (.A(tie_low[0]), .Y());
  (* keep *) sg13g2_nand2_1 u_nand0 (.A(tie_low[0]), .B(tie_low[0]), .Y());
  (* keep *) sg13g2_nand2_1 u_nand1 (.A(tie_low[0]), .B(tie_low[0]), .Y());
  (* keep *) sg13g2_nor2_1 u_nor0 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) sg13g2_nor2_1 u_nor1 (.A(tie_low[1]), .B(tie_low[1]), .Y());
  (* keep *) sg13g2_a21oi_1 u_aoi (.A1(tie_low[1]), .A2(tie_low[1]), .B1(tie_low[1]), .Y());
  (* keep *) sg13g2_o21ai_1 u_oai (.A1(tie_low[2]), .A2(tie_low[2]), .B1(tie_low[2]), .Y());
  (* keep *) sg13g2_mux2_1 u_mux (.A0(tie_low[2]), .A1(tie_low[2]), .S(tie_low[2]), .X());
  // drives a millimetre of Metal3 and Metal4
  (* keep *) sg13g2_buf_8 u_buf (.A(tie_low[2]), .X());

  // the spare flip-flop; scan insertion swaps it for the scan flip-flop
  (* keep *) sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(tie_low[0]), .RESET_B(rst_n), .Q());

endmodule
