module fdec_lane_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone prefix. Each merge is kept as a net of its own, since the synthesis mapper otherwise
  // folds the tree into a ripple carry.
  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];

  assign generate_level[0] = a & b;
  assign propagate_level[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= SPAN) begin : g_merge
        (* keep *) logic group_generate;

        assign group_generate = generate_level[level][index]
                                | (propagate_level[level][index] & generate_level[level][index-SPAN]);
        assign generate_level[level+1][index] = group_generate;
      end else begin : g_carry
        assign generate_level[level+1][index] = generate_level[level][index];
      end

      // propagates only where a later level reads them, since a kept net is never trimmed
      if (index >= 2 * SPAN && level < LEVELS - 1) begin : g_span
        (* keep *) logic group_propagate;

        assign group_propagate = propagate_level[level][index] & propagate_level[level][index-SPAN];
        assign propagate_level[level+1][index] = group_propagate;
      end else begin : g_unused
        assign propagate_level[level+1][index] = 1'b0;
      end
    end
  end

  assign sum = propagate_level[0] ^ (generate_level[LEVELS] << 1);

endmodule
