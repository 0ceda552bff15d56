module fdec_lane_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // Kogge-Stone prefix. Each merge is kept as a net of its own, since the synthesis mapper otherwise
  // folds the tree into a ripple carry.
  logic [WIDTH-1:0] generate_level [LEVELS+1];
  logic [WIDTH-1:0] propagate_level [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_level[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_level[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      if (index >= SPAN) begin : g_merge
        (* keep *) logic group_generate;
        (* keep *) logic group_propagate;

        assign group_generate = generate_level[level][index]
                                | (propagate_level[level][index] & generate_level[level][index-SPAN]);
        assign group_propagate = propagate_level[level][index] & propagate_level[level][index-SPAN];
        assign generate_level[level+1][index] = group_generate;
        assign propagate_level[level+1][index] = group_propagate;
      end else begin : g_pass
        assign generate_level[level+1][index] = generate_level[level][index];
        assign propagate_level[level+1][index] = propagate_level[level][index];
      end
    end
  end

  if (WIDTH > 1) begin : g_wide
    assign sum = half_sum ^ {generate_level[LEVELS][WIDTH-2:0], carry_in};
  end else begin : g_narrow
    assign sum = half_sum ^ carry_in;
  end

endmodule
