module fdec_lane (clk);
  input clk;
endmodule
