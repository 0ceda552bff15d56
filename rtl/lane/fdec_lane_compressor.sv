module fdec_lane_compressor #(
  parameter int WIDTH = 32
) (
  input  logic [5:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic logic [WIDTH-1:0] carries(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                               input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // three levels of full adders, carries cut at the top bit
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;
  logic [WIDTH-1:0] third_sum;
  logic [WIDTH-1:0] third_carry;

  assign first_sum = rows[0] ^ rows[1] ^ rows[2];
  assign first_carry = carries(rows[0], rows[1], rows[2]);
  assign second_sum = rows[3] ^ rows[4] ^ rows[5];
  assign second_carry = carries(rows[3], rows[4], rows[5]);

  assign third_sum = first_sum ^ first_carry ^ second_sum;
  assign third_carry = carries(first_sum, first_carry, second_sum);

  assign sum = third_sum ^ third_carry ^ second_carry;
  assign carry = carries(third_sum, third_carry, second_carry);

endmodule
