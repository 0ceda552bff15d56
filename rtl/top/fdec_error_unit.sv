module fdec_error_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic [2:0]         start_pair,
  input  logic               start_half,
  input  logic signed [17:0] echo_re,
  input  logic signed [17:0] echo_im,
  input  logic [63:0]        received_data,
  output logic               read_request,
  output logic               write_request,
  output logic               port_busy,
  output logic [2:0]         pair,
  output logic               half,
  output logic [3:0]         word,
  output logic [63:0]        write_data,
  output logic               block_done
);

  // The start comes one cycle before step 0, which is the first d read. The echo y(32) leaves the
  // core at step 2 and d(0) is in the read data register at step 3. The e word of samples 2w and
  // 2w+1 is written at step 7 + 2w, between the reads.
  localparam int FIRST_WRITE_STEP = 7;
  localparam int LAST_WRITE_STEP = FIRST_WRITE_STEP + 30;

  function automatic logic signed [15:0] double_saturate(input logic signed [17:0] value);
    if (value > 18'sd16383) begin
      return 16'sh7fff;
    end else if (value < -18'sd16384) begin
      return -16'sh8000;
    end
    return {value[14:0], 1'b0};
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? -16'sh8000 : 16'sh7fff;
    end
    return value[15:0];
  endfunction

  logic       active;
  logic [5:0] step;
  logic [5:0] step_next;
  logic       running;

  // step holds s in cycle s, requests and word are loaded one cycle ahead
  assign running = start || (active && step != 6'(LAST_WRITE_STEP));
  assign step_next = start ? 6'd0 : step + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
      pair <= '0;
      half <= 1'b0;
      read_request <= 1'b0;
      write_request <= 1'b0;
      port_busy <= 1'b0;
      word <= '0;
      block_done <= 1'b0;
    end else begin
      active <= running;
      block_done <= active && step == 6'(LAST_WRITE_STEP);
      if (running) begin
        step <= step_next;
      end
      if (start) begin
        pair <= start_pair;
        half <= start_half;
      end
      read_request <= running && !step_next[0] && step_next <= 6'd30;
      write_request <= running && step_next[0] && step_next >= 6'(FIRST_WRITE_STEP);
      // a copy of read or write for the port arbitration, kept apart from the data select fanout
      port_busy <= running && (step_next[0] ? step_next >= 6'(FIRST_WRITE_STEP) : step_next <= 6'd30);
      if (step_next[0]) begin
        word <= 4'((step_next - 6'(FIRST_WRITE_STEP)) >> 1);
      end else begin
        word <= step_next[4:1];
      end
    end
  end

  // echo doubling
  logic signed [15:0] echo_i;
  logic signed [15:0] echo_q;

  always_ff @(posedge clk) begin
    echo_i <= double_saturate(echo_re);
    echo_q <= double_saturate(echo_im);
  end

  // received sample of the step
  // The odd sample of a word is copied out of the read data register, so the register may take
  // the next read one cycle later. Both samples are subtracted every cycle and the next stage
  // picks the one of its step, which keeps the select off the subtract path.
  logic [31:0]        received_odd;
  logic signed [16:0] even_i;
  logic signed [16:0] even_q;
  logic signed [16:0] odd_i;
  logic signed [16:0] odd_q;

  always_ff @(posedge clk) begin
    if (step[0]) begin
      received_odd <= received_data[63:32];
    end
  end

  assign even_i = 17'($signed(received_data[15:0])) - 17'(echo_i);
  assign even_q = 17'($signed(received_data[31:16])) - 17'(echo_q);
  assign odd_i = 17'($signed(received_odd[15:0])) - 17'(echo_i);
  assign odd_q = 17'($signed(received_odd[31:16])) - 17'(echo_q);

  // residual, both differences registered, then picked and saturated
  logic signed [16:0] difference_even_i;
  logic signed [16:0] difference_even_q;
  logic signed [16:0] difference_odd_i;
  logic signed [16:0] difference_odd_q;
  logic [31:0]        error;
  logic [31:0]        error_even;
  logic [31:0]        error_odd;

  always_ff @(posedge clk) begin
    difference_even_i <= even_i;
    difference_even_q <= even_q;
    difference_odd_i <= odd_i;
    difference_odd_q <= odd_q;
    if (step[0]) begin
      error <= {saturate(difference_odd_q), saturate(difference_odd_i)};
      error_even <= error;
    end else begin
      error <= {saturate(difference_even_q), saturate(difference_even_i)};
    end
  end

  // step stays odd between blocks, which closes this gate while the unit is idle
  logic odd_clock;

  fdec_clock_gate u_gate_error_odd (
    .clk(clk),
    .enable(!step[0]),
    .test_enable(test_enable),
    .gated_clk(odd_clock)
  );

  always_ff @(posedge odd_clock) begin
    error_odd <= error;
  end

  assign write_data = {error_odd, error_even};

endmodule
