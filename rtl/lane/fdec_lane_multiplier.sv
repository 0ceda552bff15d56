module fdec_lane_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 16,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH + 1,
  parameter bit GATED = 1'b0
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      stage_load,
  input  logic                      product_load,
  input  logic signed [A_WIDTH-1:0] a_re,
  input  logic signed [A_WIDTH-1:0] a_im,
  input  logic signed [A_WIDTH:0]   a_sum,
  input  logic signed [B_WIDTH-1:0] b_re,
  input  logic signed [B_WIDTH:0]   b_sum,
  input  logic signed [B_WIDTH:0]   b_difference,
  output logic signed [P_WIDTH-1:0] first,
  output logic signed [P_WIDTH-1:0] second,
  output logic signed [P_WIDTH-1:0] third
);

  // a*b as three real products: with b_sum = b_re + b_im and b_difference = b_im - b_re,
  // re = first - third and im = first + second
  localparam int A_FULL = A_WIDTH + 1;
  localparam int B_FULL = B_WIDTH + 1;
  localparam int SLICE = 6;
  localparam int ROWS = 3 * SLICE;

  // Every row is a times one bit of b with its sign bit inverted, and the row of the top bit of b is
  // subtracted as its complement plus one, so that no row needs sign extension. The constant row takes
  // back the inverted sign bits and adds the ones. It fills the row after the last bit of b, so b has at
  // most 17 bits.
  function automatic logic [P_WIDTH-1:0] offset();
    logic [P_WIDTH-1:0] value;
    value = P_WIDTH'(1) << (B_FULL - 1);
    for (int bit_index = 0; bit_index < B_FULL; bit_index++) begin
      value = value - (P_WIDTH'(1) << (A_FULL - 1 + bit_index));
    end
    return value;
  endfunction

  localparam logic [P_WIDTH-1:0] OFFSET = offset();

  // operands at full width, products first, second and third in that order
  logic [2:0][A_FULL-1:0] factor_a;
  logic [2:0][B_FULL-1:0] factor_b;

  assign factor_a[0] = a_sum;
  assign factor_a[1] = A_FULL'(a_re);
  assign factor_a[2] = A_FULL'(a_im);
  assign factor_b[0] = B_FULL'(b_re);
  assign factor_b[1] = b_difference;
  assign factor_b[2] = b_sum;

  logic [2:0][P_WIDTH-1:0] product;

  for (genvar index = 0; index < 3; index++) begin : g_product
    logic [ROWS-1:0][P_WIDTH-1:0] row;

    // partial products
    for (genvar bit_index = 0; bit_index < ROWS; bit_index++) begin : g_row
      if (bit_index < B_FULL) begin : g_partial
        logic [A_FULL-1:0] masked;

        assign masked = factor_a[index] & {A_FULL{factor_b[index][bit_index]}};

        if (bit_index < B_FULL - 1) begin : g_positive
          assign row[bit_index] = P_WIDTH'({~masked[A_FULL-1], masked[A_FULL-2:0]}) << bit_index;
        end else begin : g_negative
          assign row[bit_index] = P_WIDTH'({masked[A_FULL-1], ~masked[A_FULL-2:0]}) << bit_index;
        end
      end else if (bit_index == B_FULL) begin : g_offset
        assign row[bit_index] = OFFSET;
      end else begin : g_empty
        assign row[bit_index] = '0;
      end
    end

    // first stage, each slice to a sum and a carry word
    logic [2:0][P_WIDTH-1:0] slice_sum;
    logic [2:0][P_WIDTH-1:0] slice_carry;
    logic [2:0][P_WIDTH-1:0] slice_sum_next;
    logic [2:0][P_WIDTH-1:0] slice_carry_next;

    for (genvar slice = 0; slice < 3; slice++) begin : g_slice
      logic slice_clock;

      fdec_lane_compressor #(
        .WIDTH(P_WIDTH)
      ) u_compressor (
        .rows(row[SLICE*slice +: SLICE]),
        .sum(slice_sum_next[slice]),
        .carry(slice_carry_next[slice])
      );

      // One gate a slice, for its sum and carry. GATED stays clear for the standalone multiplier check,
      // which builds without the gate cell; the datapath sets it.
      if (GATED) begin : g_gated
        fdec_clock_gate u_gate (
          .clk(clk),
          .enable(stage_load),
          .test_enable(scan_en),
          .gated_clk(slice_clock)
        );
      end else begin : g_free
        assign slice_clock = clk;
      end

      always_ff @(posedge slice_clock) begin
        slice_sum[slice] <= slice_sum_next[slice];
        slice_carry[slice] <= slice_carry_next[slice];
      end
    end

    // second stage, six words to two and the final add
    logic [P_WIDTH-1:0] total_sum;
    logic [P_WIDTH-1:0] total_carry;

    fdec_lane_compressor #(
      .WIDTH(P_WIDTH)
    ) u_compressor (
      .rows({slice_carry[2], slice_sum[2], slice_carry[1], slice_sum[1], slice_carry[0], slice_sum[0]}),
      .sum(total_sum),
      .carry(total_carry)
    );

    fdec_lane_adder #(
      .WIDTH(P_WIDTH)
    ) u_adder (
      .a(total_sum),
      .b(total_carry),
      .sum(product[index])
    );
  end

  // one gate a product
  logic [2:0] product_clock;

  for (genvar index = 0; index < 3; index++) begin : g_product_gate
    if (GATED) begin : g_gated
      fdec_clock_gate u_gate (
        .clk(clk),
        .enable(product_load),
        .test_enable(scan_en),
        .gated_clk(product_clock[index])
      );
    end else begin : g_free
      assign product_clock[index] = clk;
    end
  end

  always_ff @(posedge product_clock[0]) begin
    first <= product[0];
  end

  always_ff @(posedge product_clock[1]) begin
    second <= product[1];
  end

  always_ff @(posedge product_clock[2]) begin
    third <= product[2];
  end

endmodule
