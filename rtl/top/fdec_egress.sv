module fdec_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hold,
  input  logic        push,
  input  logic [2:0]  push_pair,
  input  logic        push_half,
  output logic        read_request,
  output logic [2:0]  read_pair,
  output logic        read_half,
  output logic [3:0]  read_word,
  input  logic        read_grant,
  input  logic [63:0] received_data,
  output logic        res_valid,
  output logic [2:0]  res_pair,
  output logic [15:0] res_i,
  output logic [15:0] res_q,
  input  logic        res_ready,
  output logic        done,
  output logic [2:0]  done_pair,
  output logic        done_half
);

  // block queue in start order
  // A pair holds at most two blocks between its error write and its last residual, so sixteen
  // entries never overflow.
  logic [3:0] queue [16];
  logic [4:0] queue_write;
  logic [4:0] queue_issue;
  logic [3:0] queue_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
    end else if (push) begin
      queue_write <= queue_write + 5'd1;
    end
  end

  // The queue is written once a block, so one gate opened by push stops its clock in the other
  // cycles. The entry select stays a load multiplexer.
  logic queue_clock;

  fdec_clock_gate u_gate_queue (
    .clk(clk),
    .enable(push),
    .test_enable(test_enable),
    .gated_clk(queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue[queue_write[3:0]] <= {push_pair, push_half};
  end

  // word reads
  logic [2:0] return_delay;
  logic [1:0] buffer_count;
  logic [2:0] outstanding;
  logic       issue_pending;

  assign issue_pending = queue_issue != queue_write;
  assign outstanding = 3'(buffer_count) + 3'(return_delay[0]) + 3'(return_delay[1]) + 3'(return_delay[2]);
  assign read_request = issue_pending && !hold && outstanding < 3'd2;
  assign {read_pair, read_half} = queue[queue_issue[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_issue <= '0;
      read_word <= '0;
      return_delay <= '0;
    end else begin
      return_delay <= {return_delay[1:0], read_request && read_grant};
      if (read_request && read_grant) begin
        read_word <= read_word + 4'd1;
        if (read_word == 4'd15) begin
          queue_issue <= queue_issue + 5'd1;
        end
      end
    end
  end

  // word buffer, two entries
  logic [63:0] buffer_word [2];
  logic        buffer_write;
  logic        buffer_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else if (return_delay[2]) begin
      buffer_write <= !buffer_write;
    end
  end

  // word enables a cycle ahead, from the return delay and the write toggle
  logic [1:0] buffer_load;
  logic [1:0] buffer_clock;
  logic       buffer_write_next;

  assign buffer_write_next = return_delay[2] ? !buffer_write : buffer_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_load <= '0;
    end else begin
      buffer_load[0] <= return_delay[1] && !buffer_write_next;
      buffer_load[1] <= return_delay[1] && buffer_write_next;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_buffer
    fdec_clock_gate u_gate_buffer (
      .clk(clk),
      .enable(buffer_load[index]),
      .test_enable(test_enable),
      .gated_clk(buffer_clock[index])
    );

    logic [63:0] value;

    always_ff @(posedge buffer_clock[index]) begin
      value <= received_data;
    end

    assign buffer_word[index] = value;
  end

  // residual output
  // res_ready comes late from its port, so each register that it reaches is given its next value for
  // both levels of res_ready, and res_ready selects between the two last. The select is a kit cell,
  // since synthesis would otherwise fold res_ready back into one load enable for all of them.
  localparam int STATE_WIDTH = 51;

  logic                     sample_odd;
  logic [4:0]               load_count;
  logic                     res_half;
  logic                     res_last;
  logic [63:0]              head_word;
  logic                     offer;
  logic                     block_end;
  logic [STATE_WIDTH - 1:0] loaded;
  logic [STATE_WIDTH - 1:0] unloaded;
  logic [STATE_WIDTH - 1:0] ready_state;
  logic [STATE_WIDTH - 1:0] waiting_state;
  logic [STATE_WIDTH - 1:0] next_state;

  assign head_word = buffer_word[buffer_read];
  assign offer = !hold && buffer_count != 2'd0;
  assign block_end = load_count == 5'd31;

  // a word leaves the buffer with its odd sample
  always_comb begin
    loaded = {1'b1, !sample_odd, load_count + 5'd1, queue_load + 4'(block_end), queue[queue_load], block_end,
              sample_odd ? head_word[47:32] : head_word[15:0], sample_odd ? head_word[63:48] : head_word[31:16],
              buffer_count + 2'(return_delay[2]) - 2'(sample_odd), buffer_read ^ sample_odd};
    unloaded = {1'b0, sample_odd, load_count, queue_load, res_pair, res_half, res_last, res_i, res_q,
                buffer_count + 2'(return_delay[2]), buffer_read};
    ready_state = offer ? loaded : unloaded;
    if (offer && !res_valid) begin
      waiting_state = loaded;
    end else begin
      waiting_state = {!hold && res_valid, unloaded[STATE_WIDTH - 2:0]};
    end
  end

  for (genvar index = 0; index < STATE_WIDTH; index++) begin : g_ready
    sg13g2_mux2_1 u_select (
      .A0(waiting_state[index]),
      .A1(ready_state[index]),
      .S(res_ready),
      .X(next_state[index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {res_valid, sample_odd, load_count, queue_load, res_pair, res_half, res_last, res_i, res_q, buffer_count,
       buffer_read} <= '0;
    end else begin
      {res_valid, sample_odd, load_count, queue_load, res_pair, res_half, res_last, res_i, res_q, buffer_count,
       buffer_read} <= next_state;
    end
  end

  // block sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_pair <= '0;
      done_half <= 1'b0;
    end else begin
      done <= res_valid && res_ready && res_last;
      done_pair <= res_pair;
      done_half <= res_half;
    end
  end

endmodule
