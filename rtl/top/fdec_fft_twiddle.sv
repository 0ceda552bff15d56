module fdec_fft_twiddle #(
  parameter int LEVEL = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic start_inverse,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic following_start,
  output logic following_inverse,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int LATENCY = 3;
  localparam int WIDTH = 34;
  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 3;

  // rounding half less 2^18 * 4^digit for each of the 16 booth rows (21845 is the sum of 4^digit)
  localparam logic [63:0] OFFSET = 64'sd8192 - 64'sd2 * 64'sd262144 * 64'sd21845;

  // parts of the final add, product bits 0 to 13, 14 to 23 and 24 to 33, a carry in entering as the
  // lowest bit of both operands
  localparam int LOW = 14;
  localparam int MIDDLE = 10;
  localparam int UPPER = WIDTH - LOW - MIDDLE;

  function automatic logic low_part_carry(input logic [WIDTH - 1:0] sum, input logic [WIDTH - 1:0] carry);
    logic [LOW:0] total;
    total = {1'b0, sum[LOW - 1:0]} + {1'b0, carry[LOW - 1:0]};
    return total[LOW];
  endfunction

  function automatic logic [MIDDLE:0] middle_sum(input logic [WIDTH - 1:0] sum, input logic [WIDTH - 1:0] carry,
                                                 input logic carry_in);
    logic [MIDDLE + 1:0] total;
    total = {1'b0, sum[LOW + MIDDLE - 1:LOW], carry_in} + {1'b0, carry[LOW + MIDDLE - 1:LOW], carry_in};
    return total[MIDDLE + 1:1];
  endfunction

  function automatic logic [UPPER - 1:0] upper_sum(input logic [WIDTH - 1:0] sum, input logic [WIDTH - 1:0] carry,
                                                  input logic carry_in);
    logic [UPPER:0] total;
    total = {sum[WIDTH - 1:LOW + MIDDLE], carry_in} + {carry[WIDTH - 1:LOW + MIDDLE], carry_in};
    return total[UPPER:1];
  endfunction

  // the result is product bits 31 to 14, so product bits 33 to 31 must agree
  function automatic logic upper_overflow(input logic [UPPER - 1:0] value);
    return value[UPPER - 1:UPPER - 3] != {3{value[UPPER - 1]}};
  endfunction

  // booth row of one radix-4 digit, negative digits as ones' complement plus a carry-in
  function automatic logic [18:0] booth_row(input logic signed [17:0] value, input logic one, input logic two,
                                           input logic negative);
    logic [18:0] magnitude;
    magnitude = one ? {value[17], value} : (two ? {value, 1'b0} : 19'd0);
    return magnitude ^ {19{negative}};
  endfunction

  // row of one digit in place, sign bit inverted for the sign extension constant
  function automatic logic [WIDTH - 1:0] place(input logic [18:0] part, input int digit);
    return {{(WIDTH - 19){1'b0}}, ~part[18], part[17:0]} << (2 * digit);
  endfunction

  // start comes two cycles ahead of the first word, so position leads the data by one
  logic active;
  logic inverse;
  logic [5:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      inverse <= 1'b0;
      position <= '0;
    end else if (start) begin
      active <= 1'b1;
      inverse <= start_inverse;
      position <= '0;
    end else if (active) begin
      active <= position != 6'd63;
      position <= position + 6'd1;
    end
  end

  assign following_start = active && position == 6'(LATENCY);
  assign following_inverse = inverse;

  // table index m * brev2(r) of the level
  logic [3:0] member;
  logic [1:0] row;
  logic [5:0] exponent;
  logic [5:0] index;

  always_comb begin
    if (LEVEL == 2) begin
      member = {2'b00, position[1:0]};
      row = position[3:2];
    end else begin
      member = position[3:0];
      row = position[5:4];
    end
    exponent = member * {row[0], row[1]};
    index = (LEVEL == 2) ? {exponent[3:0], 2'b00} : exponent;
  end

  logic signed [15:0] table_re;
  logic signed [15:0] table_im;

  fdec_fft_twiddle_rom u_rom (
    .index(index),
    .weight_re(table_re),
    .weight_im(table_im)
  );

  // booth digits of the weight, the inverse conjugates by negating the imaginary digits
  logic [16:0] padded_re;
  logic [16:0] padded_im;
  logic [DIGITS - 1:0] one_re_next;
  logic [DIGITS - 1:0] two_re_next;
  logic [DIGITS - 1:0] negative_re_next;
  logic [DIGITS - 1:0] one_im_next;
  logic [DIGITS - 1:0] two_im_next;
  logic [DIGITS - 1:0] negative_im_next;

  always_comb begin
    padded_re = {table_re, 1'b0};
    padded_im = {table_im, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      one_re_next[digit] = padded_re[2 * digit + 1] ^ padded_re[2 * digit];
      two_re_next[digit] = padded_re[2 * digit + 2 -: 3] == 3'b100 || padded_re[2 * digit + 2 -: 3] == 3'b011;
      negative_re_next[digit] = padded_re[2 * digit + 2];
      one_im_next[digit] = padded_im[2 * digit + 1] ^ padded_im[2 * digit];
      two_im_next[digit] = padded_im[2 * digit + 2 -: 3] == 3'b100 || padded_im[2 * digit + 2 -: 3] == 3'b011;
      negative_im_next[digit] = padded_im[2 * digit + 2] ^ inverse;
    end
  end

  logic [DIGITS - 1:0] one_re;
  logic [DIGITS - 1:0] two_re;
  logic [DIGITS - 1:0] negative_re;
  logic [DIGITS - 1:0] one_im;
  logic [DIGITS - 1:0] two_im;
  logic [DIGITS - 1:0] negative_im;

  always_ff @(posedge clk) begin
    one_re <= one_re_next;
    two_re <= two_re_next;
    negative_re <= negative_re_next;
    one_im <= one_im_next;
    two_im <= two_im_next;
    negative_im <= negative_im_next;
  end

  // partial products: re = u_re * w_re + u_im * (-w_im), im = u_re * w_im + u_im * w_re
  logic [WIDTH - 1:0] rows [2][ROWS];
  logic [WIDTH - 1:0] negative_rows [2][2];

  always_comb begin
    negative_rows[0][0] = '0;
    negative_rows[0][1] = '0;
    negative_rows[1][0] = '0;
    negative_rows[1][1] = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[0][2 * digit] = place(booth_row(in_re, one_re[digit], two_re[digit], negative_re[digit]), digit);
      rows[0][2 * digit + 1] = place(booth_row(in_im, one_im[digit], two_im[digit], !negative_im[digit]), digit);
      rows[1][2 * digit] = place(booth_row(in_re, one_im[digit], two_im[digit], negative_im[digit]), digit);
      rows[1][2 * digit + 1] = place(booth_row(in_im, one_re[digit], two_re[digit], negative_re[digit]), digit);
      negative_rows[0][0][2 * digit] = negative_re[digit];
      negative_rows[0][1][2 * digit] = !negative_im[digit];
      negative_rows[1][0][2 * digit] = negative_im[digit];
      negative_rows[1][1][2 * digit] = negative_re[digit];
    end
    for (int part = 0; part < 2; part++) begin
      rows[part][2 * DIGITS] = negative_rows[part][0];
      rows[part][2 * DIGITS + 1] = negative_rows[part][1];
      rows[part][2 * DIGITS + 2] = OFFSET[WIDTH - 1:0];
    end
  end

  // carry-save reduction, three rows into two at every level (19, 13, 9, 6, 4, 3, 2)
  localparam int LEVELS = 6;

  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  logic [WIDTH - 1:0] reduced [2][2];

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = level_rows(level);
      localparam int GROUPS = COUNT / 3;
      logic [WIDTH - 1:0] source [COUNT];
      logic [WIDTH - 1:0] result [COUNT - GROUPS];
      for (genvar entry = 0; entry < COUNT; entry++) begin : g_source
        if (level == 0) begin : g_first
          assign source[entry] = rows[part][entry];
        end else begin : g_next
          assign source[entry] = g_level[level - 1].result[entry];
        end
      end
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH - 1:0] first;
        logic [WIDTH - 1:0] second;
        logic [WIDTH - 1:0] third;
        assign first = source[3 * group];
        assign second = source[3 * group + 1];
        assign third = source[3 * group + 2];
        assign result[2 * group] = first ^ second ^ third;
        assign result[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (genvar rest = 3 * GROUPS; rest < COUNT; rest++) begin : g_rest
        assign result[rest - GROUPS] = source[rest];
      end
    end
    for (genvar entry = 0; entry < 2; entry++) begin : g_reduced
      assign reduced[part][entry] = g_level[LEVELS - 1].result[entry];
    end
  end

  logic [WIDTH - 1:0] sum [2];
  logic [WIDTH - 1:0] carry [2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      sum[part] <= reduced[part][0];
      carry[part] <= reduced[part][1];
    end
  end

  // The final add is a conditional sum over the second and third stages. Bits 0 to 13 give only their
  // carry into bit 14, bits 14 to 23 and 24 to 33 are each added for both carries in, and the overflow
  // of the upper part is decoded with them, so that the third stage only selects.
  logic low_carry [2];
  logic [MIDDLE:0] middle [2][2];
  logic [UPPER - 1:0] upper [2][2];
  logic overflow [2][2];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      low_carry[part] <= low_part_carry(sum[part], carry[part]);
      for (int carry_in = 0; carry_in < 2; carry_in++) begin
        middle[part][carry_in] <= middle_sum(sum[part], carry[part], 1'(carry_in));
        upper[part][carry_in] <= upper_sum(sum[part], carry[part], 1'(carry_in));
        overflow[part][carry_in] <= upper_overflow(upper_sum(sum[part], carry[part], 1'(carry_in)));
      end
    end
  end

  // carry selection and saturation
  logic middle_carry [2];
  logic [UPPER - 1:0] high [2];
  logic signed [17:0] result [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      middle_carry[part] = middle[part][low_carry[part]][MIDDLE];
      high[part] = upper[part][middle_carry[part]];
      if (overflow[part][middle_carry[part]]) begin
        result[part] = high[part][UPPER - 1] ? -18'sd131072 : 18'sd131071;
      end else begin
        result[part] = {high[part][17 - MIDDLE:0], middle[part][low_carry[part]][MIDDLE - 1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    out_re <= result[0];
    out_im <= result[1];
  end

endmodule
