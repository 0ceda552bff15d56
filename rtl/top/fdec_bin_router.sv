module fdec_bin_router #(
  parameter int READ_BUFFER_WORDS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                hold,
  input  logic                traffic_start,
  input  fdec_pkg::bin_kind_t traffic_kind,
  input  logic [2:0]          traffic_pair,
  input  logic [1:0]          traffic_segment,
  input  logic                filter_start,
  input  logic                grad_read_start,
  input  logic [2:0]          grad_read_pair,
  input  logic [1:0]          grad_read_segment,
  input  logic                tail_start,
  input  logic                core_valid,
  input  logic                core_first,
  input  logic                core_inverse,
  input  logic signed [17:0]  core_re,
  input  logic signed [17:0]  core_im,
  output logic [3:0]          command_valid,
  output fdec_pkg::bin_kind_t command_kind [4],
  output logic [2:0]          command_pair [4],
  output logic [3:0]          command_bin [4],
  output logic [1:0]          command_segment [4],
  input  logic [3:0]          return_valid,
  input  logic [17:0]         return_re [4],
  input  logic [17:0]         return_im [4],
  output logic                spectrum_write,
  output logic [5:0]          spectrum_address,
  output logic [35:0]         spectrum_data,
  output logic                grad_write,
  output logic [$clog2(READ_BUFFER_WORDS)-1:0] grad_address,
  output logic [35:0]         grad_data,
  output logic                tail_write,
  output logic [4:0]          tail_address,
  output logic [35:0]         tail_data
);

  import fdec_pkg::*;

  localparam int GRAD_ADDRESS_WIDTH = $clog2(READ_BUFFER_WORDS);
  localparam int RETURN_DELAY = LANE_READ_LATENCY + 2;

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic signed [17:0] shift_saturate(input logic signed [17:0] value);
    if (value[17:14] != {4{value[17]}}) begin
      return value[17] ? -18'sh20000 : 18'sh1ffff;
    end
    return {value[14:0], 3'b000};
  endfunction

  // bin windows on the core output
  // A window runs for the 64 bins of one transform, bin k to lane k mod 4. The window counts
  // even when its block is idle, so the accumulator reads below see the same gaps every frame.
  logic       window_active;
  logic [5:0] window_bin;
  bin_kind_t  window_kind;
  logic [2:0] window_pair;
  logic [1:0] window_segment;
  logic       window_now;
  logic [5:0] bin_now;
  bin_kind_t  kind_now;
  logic [2:0] pair_now;
  logic [1:0] segment_now;

  assign window_now = traffic_start || window_active;

  always_comb begin
    if (traffic_start) begin
      bin_now = 6'd0;
      kind_now = traffic_kind;
      pair_now = traffic_pair;
      segment_now = traffic_segment;
    end else begin
      bin_now = window_bin;
      kind_now = window_kind;
      pair_now = window_pair;
      segment_now = window_segment;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      window_bin <= '0;
      window_kind <= KIND_NONE;
      window_pair <= '0;
      window_segment <= '0;
    end else begin
      window_active <= window_now && bin_now != 6'd63;
      window_bin <= bin_now + 6'd1;
      window_kind <= kind_now;
      window_pair <= pair_now;
      window_segment <= segment_now;
    end
  end

  // accumulator reads for t4
  // Reads go to lane 0, 2, 1 and 3 in turn, 16 each in bit-reversed bin order, which is the
  // transform's input order. A read waits while its lane has a window bin in the same cycle, and
  // the read buffer absorbs the lag.
  logic       read_active;
  logic [5:0] read_index;
  logic [2:0] read_pair;
  logic [1:0] read_segment;
  logic       read_now;
  logic [5:0] index_now;
  logic [1:0] read_lane;
  logic       read_blocked;
  logic       read_issue;

  assign read_now = grad_read_start || read_active;
  assign index_now = grad_read_start ? 6'd0 : read_index;
  assign read_lane = {index_now[4], index_now[5]};
  assign read_blocked = window_now && bin_now[1:0] == read_lane;
  assign read_issue = read_now && !read_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_index <= '0;
      read_pair <= '0;
      read_segment <= '0;
    end else begin
      if (grad_read_start) begin
        read_pair <= grad_read_pair;
        read_segment <= grad_read_segment;
      end
      read_active <= read_now && !(read_issue && index_now == 6'd63);
      read_index <= read_issue ? index_now + 6'd1 : index_now;
    end
  end

  // lane commands
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      command_valid[lane] = 1'b0;
      command_kind[lane] = KIND_NONE;
      command_pair[lane] = pair_now;
      command_bin[lane] = bin_now[5:2];
      command_segment[lane] = segment_now;
      if (window_now && bin_now[1:0] == 2'(lane) && kind_now != KIND_NONE) begin
        command_valid[lane] = !hold;
        command_kind[lane] = kind_now;
      end else if (read_issue && read_lane == 2'(lane)) begin
        command_valid[lane] = !hold;
        command_kind[lane] = KIND_READ;
        command_pair[lane] = grad_read_start ? grad_read_pair : read_pair;
        command_bin[lane] = reverse4(index_now[3:0]);
        command_segment[lane] = grad_read_start ? grad_read_segment : read_segment;
      end
    end
  end

  // lane results
  // Results of FILTER and READ are told apart by a delay line of the read commands, so the
  // spectrum buffer and the read buffer each take only their own words.
  logic [RETURN_DELAY-1:0] read_delay;
  logic                    result_valid;
  logic [35:0]             result_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[RETURN_DELAY-2:0], read_issue && !hold};
    end
  end

  always_comb begin
    result_valid = |return_valid;
    result_data = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (return_valid[lane]) begin
        result_data = {return_im[lane], return_re[lane]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_write <= 1'b0;
      spectrum_address <= '0;
      grad_write <= 1'b0;
      grad_address <= '0;
    end else begin
      spectrum_write <= result_valid && !read_delay[RETURN_DELAY-1];
      grad_write <= result_valid && read_delay[RETURN_DELAY-1];
      if (filter_start) begin
        spectrum_address <= '0;
      end else if (spectrum_write) begin
        spectrum_address <= spectrum_address + 6'd1;
      end
      if (grad_read_start) begin
        grad_address <= '0;
      end else if (grad_write && grad_address == GRAD_ADDRESS_WIDTH'(READ_BUFFER_WORDS - 1)) begin
        grad_address <= '0;
      end else if (grad_write) begin
        grad_address <= grad_address + GRAD_ADDRESS_WIDTH'(1);
      end
    end
  end

  // Result word. result_data is zero in every cycle without a return, so the register loads only
  // with a return and in the cycle after one. The history flop has no reset, so that a reset in
  // the cycle after a return still loads the zero word.
  logic [35:0] result_word;
  logic        result_valid_last;
  logic        result_clock;

  always_ff @(posedge clk) begin
    result_valid_last <= result_valid;
  end

  fdec_clock_gate u_gate_result (
    .clk(clk),
    .enable(result_valid || result_valid_last),
    .test_enable(test_enable),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_word <= result_data;
  end

  assign spectrum_data = result_word;
  assign grad_data = result_word;

  // tail of t4, shifted for t5
  logic       tail_active;
  logic [4:0] tail_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_active <= 1'b0;
      tail_index <= '0;
      tail_write <= 1'b0;
      tail_address <= '0;
    end else begin
      if (tail_start) begin
        tail_active <= 1'b1;
        tail_index <= 5'd1;
      end else if (tail_active) begin
        tail_active <= tail_index != 5'd31;
        tail_index <= tail_index + 5'd1;
      end
      tail_write <= (tail_start || tail_active) && core_valid;
      tail_address <= tail_start ? 5'd0 : tail_index;
    end
  end

  always_ff @(posedge clk) begin
    tail_data <= {shift_saturate(core_im), shift_saturate(core_re)};
  end

  // a window with bins must open on the first word of a forward transform
  logic bin_window;

  assign bin_window = traffic_start && (traffic_kind == KIND_FILTER || traffic_kind == KIND_UPDATE
    || traffic_kind == KIND_CORRECT);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      window_start_check: assert (!bin_window || (core_first && !core_inverse));
    end
  end

endmodule
