module fdec_rcv_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hold,
  input  logic        head_valid,
  input  logic [2:0]  head_pair,
  input  logic [15:0] head_i,
  input  logic [15:0] head_q,
  output logic        head_pop,
  input  logic        block_start,
  input  logic [2:0]  block_pair,
  input  logic        block_half,
  output logic [15:0] received_full,
  input  logic        transform_read_start,
  input  logic [2:0]  transform_read_pair,
  input  logic        transform_read_half,
  input  logic        error_read,
  input  logic        error_write,
  input  logic        error_busy,
  input  logic [2:0]  error_pair,
  input  logic        error_half,
  input  logic [3:0]  error_word,
  input  logic [63:0] error_data,
  input  logic        egress_request,
  input  logic [2:0]  egress_pair,
  input  logic        egress_half,
  input  logic [3:0]  egress_word,
  output logic        egress_grant,
  input  logic        egress_done,
  input  logic [2:0]  egress_done_pair,
  input  logic        egress_done_half,
  output logic        memory_enable,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data,
  output logic [63:0] memory_write_mask,
  input  logic [63:0] memory_read_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_read,
  output logic [63:0] read_data
);

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // per pair fill pointer, per half state (index {pair, half})
  logic [4:0]  fill [8];
  logic [7:0]  fill_half;
  logic [15:0] half_full;
  logic [15:0] half_active;
  logic [15:0] half_sent;
  logic [15:0] half_transformed;

  // t3 read sequence
  logic        transform_active;
  logic [5:0]  transform_step;
  logic [2:0]  transform_pair;
  logic        transform_half;
  logic        transform_reading;
  logic [7:0]  transform_address;
  logic [3:0]  transform_word;
  logic        transform_last;

  assign transform_reading = transform_read_start || (transform_active && !transform_step[0]);
  // word of sample bitrev5(step / 2)
  assign transform_word = transform_read_start ? 4'd0 : reverse4(transform_step[4:1]);
  assign transform_last = transform_active && transform_step == 6'd63;

  always_comb begin
    if (transform_read_start) begin
      transform_address = {transform_read_pair, transform_read_half, transform_word};
    end else begin
      transform_address = {transform_pair, transform_half, transform_word};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_active <= 1'b0;
      transform_step <= '0;
      transform_pair <= '0;
      transform_half <= 1'b0;
    end else if (transform_read_start) begin
      transform_active <= 1'b1;
      transform_step <= 6'd1;
      transform_pair <= transform_read_pair;
      transform_half <= transform_read_half;
    end else if (transform_active) begin
      transform_active <= !transform_last;
      transform_step <= transform_step + 6'd1;
    end
  end

  // ingress write stage
  // A word moves from the ingress buffer into the write stage one cycle after its half was seen
  // to have room, and the stage writes it on the next free port cycle. The move is a flop and
  // does not wait for the port, so neither the room lookup nor the grant below drives the
  // ingress buffer. This takes a word at most every third cycle, which is enough for the
  // received stream.
  logic        stage_valid;
  logic [7:0]  stage_address;
  logic [31:0] stage_sample;
  logic        stage_high;
  logic        stage_load;
  logic [7:0]  pair_room;
  logic [3:0]  head_index;
  logic        ingress_grant;

  assign head_index = {head_pair, fill_half[head_pair]};
  assign head_pop = stage_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_load <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      stage_load <= head_valid && pair_room[head_pair] && !stage_valid && !stage_load && !hold;
      if (stage_load) begin
        stage_valid <= 1'b1;
      end else if (ingress_grant) begin
        stage_valid <= 1'b0;
      end
    end
  end

  // The gates also open in reset and in the cycle after it. A simulator applies an asynchronous reset
  // only on an edge of the clock or the reset, and the reset may be low from time zero.
  logic reset_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_load <= 1'b1;
    end else begin
      reset_load <= 1'b0;
    end
  end

  // the write stage and the fill pointers load only on a move, behind one gate
  logic stage_clock;

  fdec_clock_gate u_gate_stage (
    .clk(clk),
    .enable(stage_load || reset_load),
    .test_enable(test_enable),
    .gated_clk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    if (stage_load) begin
      stage_address <= {head_index, fill[head_pair][4:1]};
      stage_sample <= {head_q, head_i};
      stage_high <= fill[head_pair][0];
    end
  end

  // port arbitration
  // The t3 reads and the error unit own their cycles. Ingress writes and egress reads share the
  // remaining cycles and alternate when both are waiting.
  logic fixed_busy;
  logic ingress_request;
  logic egress_wants;
  logic egress_last;

  assign fixed_busy = transform_reading || error_busy;
  assign ingress_request = stage_valid && !hold && !fixed_busy;
  assign egress_wants = egress_request && !hold && !fixed_busy;
  assign egress_grant = egress_wants && !(ingress_request && egress_last);
  assign ingress_grant = ingress_request && !egress_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      egress_last <= 1'b0;
    end else if (ingress_request && egress_wants) begin
      egress_last <= egress_grant;
    end
  end

  // fill pointers and half state
  // A half is free again only when the residual port has sent its e and t3 has read them. The
  // room of each pair is kept in a flop, so the move into the write stage does not wait for the
  // state lookup.
  logic [3:0]  block_index;
  logic [3:0]  transform_index;
  logic [3:0]  sent_index;
  logic        head_last;
  logic [7:0]  fill_half_next;
  logic [15:0] half_full_next;
  logic [15:0] half_active_next;
  logic [15:0] half_free;

  assign block_index = {block_pair, block_half};
  assign transform_index = {transform_pair, transform_half};
  assign sent_index = {egress_done_pair, egress_done_half};
  assign head_last = stage_load && fill[head_pair] == 5'd31;
  assign half_free = half_sent & half_transformed;

  always_comb begin
    fill_half_next = fill_half;
    half_full_next = half_full;
    half_active_next = half_active;
    if (head_last) begin
      fill_half_next[head_pair] = !fill_half[head_pair];
      half_full_next[head_index] = 1'b1;
    end
    if (block_start) begin
      half_full_next[block_index] = 1'b0;
      half_active_next[block_index] = 1'b1;
    end
    half_active_next = half_active_next & ~half_free;
  end

  // halves taken after this cycle, not counting a fill that ends in it
  logic [15:0] half_taken;

  always_comb begin
    half_taken = (half_full | half_active) & ~half_free;
    if (block_start) begin
      half_taken[block_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_half <= '0;
      half_full <= '0;
      half_active <= '0;
      pair_room <= '0;
    end else begin
      fill_half <= fill_half_next;
      half_full <= half_full_next;
      half_active <= half_active_next;
      // a pair whose half has just filled waits one cycle, until its state has settled
      for (int pair = 0; pair < 8; pair++) begin
        pair_room[pair] <= !half_taken[{3'(pair), fill_half[pair]}] && !(head_last && head_pair == 3'(pair));
      end
    end
  end

  always_ff @(posedge stage_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 8; pair++) begin
        fill[pair] <= '0;
      end
    end else if (stage_load) begin
      fill[head_pair] <= fill[head_pair] + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_sent <= '0;
      half_transformed <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (egress_done && sent_index == 4'(index)) begin
          half_sent[index] <= 1'b1;
        end else if (half_free[index]) begin
          half_sent[index] <= 1'b0;
        end
        if (transform_last && transform_index == 4'(index)) begin
          half_transformed[index] <= 1'b1;
        end else if (half_free[index]) begin
          half_transformed[index] <= 1'b0;
        end
      end
    end
  end

  assign received_full = half_full;

  // macro inputs
  // Write data and mask depend only on whether the error unit writes, so the port grant
  // steers the address alone.
  logic [7:0]  address_next;
  logic [63:0] data_next;
  logic        high_next;
  logic        low_next;
  logic        write_high;
  logic        write_low;

  always_comb begin
    if (transform_reading) begin
      address_next = transform_address;
    end else if (error_read || error_write) begin
      address_next = {error_pair, error_half, error_word};
    end else if (egress_grant) begin
      address_next = {egress_pair, egress_half, egress_word};
    end else begin
      address_next = stage_address;
    end
    if (error_write) begin
      data_next = error_data;
      high_next = 1'b1;
      low_next = 1'b1;
    end else begin
      data_next = {stage_sample, stage_sample};
      high_next = stage_high;
      low_next = !stage_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else begin
      memory_enable <= !hold && (fixed_busy || egress_grant || ingress_grant);
      memory_write <= !hold && !transform_reading && (error_write || (!error_read && ingress_grant));
      memory_address <= address_next;
    end
  end

  // Write data follows data_next in every cycle in which it can have changed: while the error unit
  // writes, the cycle after, and the cycle after a move into the write stage. In the other cycles
  // data_next equals the register. The history flops have no reset, so that a reset that ends an
  // error write still loads the stage word.
  logic error_write_last;
  logic stage_load_last;
  logic write_data_clock;

  always_ff @(posedge clk) begin
    error_write_last <= error_write;
    stage_load_last <= stage_load;
  end

  fdec_clock_gate u_gate_write_data (
    .clk(clk),
    .enable(error_write || error_write_last || stage_load_last),
    .test_enable(test_enable),
    .gated_clk(write_data_clock)
  );

  always_ff @(posedge write_data_clock) begin
    memory_write_data <= data_next;
    write_high <= high_next;
    write_low <= low_next;
  end

  assign memory_write_mask = {{32{write_high}}, {32{write_low}}};

  // Read data register beside the macro. The macro output changes only after a read, functional or
  // BIST, so the register loads in the cycle after one and holds what an ungated register would. The
  // strobe has no reset, because a load it adds is harmless and one lost at a reset would not be.
  logic read_load;
  logic read_clock;

  always_ff @(posedge clk) begin
    read_load <= bist_enable ? bist_memory_enable && bist_read : memory_enable && !memory_write;
  end

  fdec_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_load),
    .test_enable(test_enable),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= memory_read_data;
  end

  // the error unit and the t3 reads must never meet on the port
  always_ff @(posedge clk) begin
    if (rst_n) begin
      port_owner_check: assert (!(transform_reading && (error_read || error_write)));
      error_access_check: assert (!(error_read && error_write));
      error_busy_check: assert (error_busy == (error_read || error_write));
    end
  end

endmodule
