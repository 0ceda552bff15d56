module multiplier_tb;

  parameter int A_WIDTH = 24;
  parameter int B_WIDTH = 16;
  parameter int P_WIDTH = A_WIDTH + B_WIDTH + 1;
  parameter int RANDOM_PRODUCTS = 3000;

  localparam int LATENCY = 2;

  logic clk = 1'b0;
  logic signed [A_WIDTH-1:0] a_re;
  logic signed [A_WIDTH-1:0] a_im;
  logic signed [A_WIDTH:0] a_sum;
  logic signed [B_WIDTH-1:0] b_re;
  logic signed [B_WIDTH:0] b_sum;
  logic signed [B_WIDTH:0] b_difference;
  logic signed [P_WIDTH-1:0] first;
  logic signed [P_WIDTH-1:0] second;
  logic signed [P_WIDTH-1:0] third;

  fdec_lane_multiplier #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH),
    .P_WIDTH(P_WIDTH)
  ) dut (
    .clk(clk),
    .a_re(a_re),
    .a_im(a_im),
    .a_sum(a_sum),
    .b_re(b_re),
    .b_sum(b_sum),
    .b_difference(b_difference),
    .first(first),
    .second(second),
    .third(third)
  );

  // exact products of the operands applied LATENCY cycles earlier
  longint expected [LATENCY+1][3];
  bit valid [LATENCY+1];
  int checked = 0;
  int errors = 0;

  // corner values: extremes, zero, one, and both sides of each slice boundary
  localparam int A_CORNERS = 11;
  localparam int B_CORNERS = 17;

  longint a_corner [A_CORNERS];
  longint b_corner [B_CORNERS];

  function automatic longint pick(input bit from_b, input int width);
    longint value;
    if ($urandom_range(3) == 0) begin
      value = from_b ? b_corner[$urandom_range(B_CORNERS - 1)] : a_corner[$urandom_range(A_CORNERS - 1)];
    end else begin
      value = {$urandom, $urandom};
    end
    value = value <<< (64 - width);
    return value >>> (64 - width);
  endfunction

  task automatic apply(input longint are, input longint aim, input longint asum, input longint bre,
                       input longint bsum, input longint bdifference);
    a_re = A_WIDTH'(are);
    a_im = A_WIDTH'(aim);
    a_sum = (A_WIDTH + 1)'(asum);
    b_re = B_WIDTH'(bre);
    b_sum = (B_WIDTH + 1)'(bsum);
    b_difference = (B_WIDTH + 1)'(bdifference);
    expected[0][0] = longint'(a_sum) * longint'(b_re);
    expected[0][1] = longint'(a_re) * longint'(b_difference);
    expected[0][2] = longint'(a_im) * longint'(b_sum);
    valid[0] = 1'b1;
    @(posedge clk);
    #1;
    advance();
  endtask

  // move the expected products one stage on and check those that reach the outputs
  task automatic advance();
    for (int stage = LATENCY; stage > 0; stage--) begin
      for (int index = 0; index < 3; index++) begin
        expected[stage][index] = expected[stage-1][index];
      end
      valid[stage] = valid[stage-1];
    end
    if (valid[LATENCY]) begin
      compare(0, first);
      compare(1, second);
      compare(2, third);
      checked++;
    end
  endtask

  task automatic compare(input int index, input logic signed [P_WIDTH-1:0] actual);
    if (longint'(actual) != expected[LATENCY][index]) begin
      errors++;
      if (errors <= 10) begin
        $display("MULTIPLIER MISMATCH %0dx%0d product %0d: got %0d, expected %0d", A_WIDTH, B_WIDTH,
                 index + 1, longint'(actual), expected[LATENCY][index]);
      end
    end
  endtask

  always #5 clk = ~clk;

  initial begin
    longint a_most;
    longint b_most;
    for (int stage = 0; stage <= LATENCY; stage++) begin
      valid[stage] = 1'b0;
    end

    a_most = longint'(1) <<< A_WIDTH;
    b_most = longint'(1) <<< B_WIDTH;
    a_corner = '{0, 1, -1, 2, -2, a_most / 2 - 1, -a_most / 2, a_most - 1, -a_most, a_most / 4, -a_most / 4 - 1};
    b_corner = '{0, 1, -1, 63, 64, -64, -65, 4095, 4096, -4096, -4097, b_most / 2 - 1, -b_most / 2,
                 b_most - 1, -b_most, 2047, -2048};

    @(posedge clk);
    #1;

    // every corner against every corner
    for (int i = 0; i < A_CORNERS; i++) begin
      for (int j = 0; j < B_CORNERS; j++) begin
        apply(a_corner[i], a_corner[(i + 1) % A_CORNERS], a_corner[i], b_corner[j], b_corner[(j + 3) % B_CORNERS],
              b_corner[j]);
      end
    end

    // random operands, a quarter of them drawn from the corners
    repeat (RANDOM_PRODUCTS) begin
      apply(pick(0, A_WIDTH), pick(0, A_WIDTH), pick(0, A_WIDTH + 1), pick(1, B_WIDTH), pick(1, B_WIDTH + 1),
            pick(1, B_WIDTH + 1));
    end

    // drain the pipeline
    for (int stage = 0; stage < LATENCY; stage++) begin
      valid[0] = 1'b0;
      @(posedge clk);
      #1;
      advance();
    end

    if (errors == 0 && checked > RANDOM_PRODUCTS) begin
      $display("MULTIPLIER PASS %0dx%0d: %0d operand sets, all three products exact", A_WIDTH, B_WIDTH, checked);
      $finish;
    end
    $display("MULTIPLIER FAIL %0dx%0d: %0d wrong products in %0d operand sets", A_WIDTH, B_WIDTH, errors, checked);
    $fatal(1);
  end

endmodule
