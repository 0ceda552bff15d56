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
  logic [4:0] queue_load;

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
  logic       word_pop;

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
      buffer_count <= '0;
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      if (return_delay[2] && !word_pop) begin
        buffer_count <= buffer_count + 2'd1;
      end else if (word_pop && !return_delay[2]) begin
        buffer_count <= buffer_count - 2'd1;
      end
      if (return_delay[2]) begin
        buffer_write <= !buffer_write;
      end
      if (word_pop) begin
        buffer_read <= !buffer_read;
      end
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
  logic        load;
  logic        sample_odd;
  logic [4:0]  load_count;
  logic        res_half;
  logic        res_last;
  logic [63:0] head_word;

  assign head_word = buffer_word[buffer_read];
  assign load = !hold && buffer_count != 2'd0 && (!res_valid || res_ready);
  assign word_pop = load && sample_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      sample_odd <= 1'b0;
      load_count <= '0;
      queue_load <= '0;
      res_pair <= '0;
      res_half <= 1'b0;
      res_last <= 1'b0;
      res_i <= '0;
      res_q <= '0;
    end else if (hold) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
      sample_odd <= !sample_odd;
      load_count <= load_count + 5'd1;
      if (load_count == 5'd31) begin
        queue_load <= queue_load + 5'd1;
      end
      {res_pair, res_half} <= queue[queue_load[3:0]];
      res_last <= load_count == 5'd31;
      res_i <= sample_odd ? head_word[47:32] : head_word[15:0];
      res_q <= sample_odd ? head_word[63:48] : head_word[31:16];
    end else if (res_ready) begin
      res_valid <= 1'b0;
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
