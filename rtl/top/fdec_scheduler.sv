module fdec_scheduler #(
  parameter int READ_BUFFER_WORDS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                memory_ready,
  input  logic                control_enable,
  input  logic [3:0]          mu_shift,
  input  logic [7:0]          clear_request,
  input  logic [7:0]          adapt,
  output logic [7:0]          clear_pending,
  output logic                block_started,
  output logic [3:0]          cfg_mu_shift,
  input  logic [7:0]          reference_complete,
  input  logic [15:0]         received_full,
  output logic [7:0]          pair_parity,
  output logic                block_start,
  output logic [2:0]          block_pair,
  output logic                block_parity,
  output logic                slot_start,
  output logic [4:0]          slot_transform,
  output logic                slot_parity,
  output logic                received_read_start,
  output logic [2:0]          received_read_pair,
  output logic                received_read_half,
  output logic                error_start,
  output logic [2:0]          error_pair,
  output logic                error_half,
  output logic                traffic_start,
  output fdec_pkg::bin_kind_t traffic_kind,
  output logic [2:0]          traffic_pair,
  output logic [1:0]          traffic_segment,
  output logic                filter_start,
  output logic                grad_read_start,
  output logic [2:0]          grad_read_pair,
  output logic [1:0]          grad_read_segment,
  output logic                tail_start,
  output logic                bin_data_pass
);

  import fdec_pkg::*;

  // frame timing, in cycles from the frame start
  // Slot s feeds the core from cycle 64s + FEED_DELAY. Every event below is derived from the
  // package latencies, so a change of the core or lane latency moves the events with it.
  localparam int FEED_DELAY = 4;
  localparam int OUTPUT_START = FEED_DELAY + CORE_LATENCY;
  localparam int RECEIVED_READ_TIME = SLOT_CYCLES + 1;
  localparam int ERROR_TIME = 3 * SLOT_CYCLES + OUTPUT_START + BLOCK - 2;
  localparam int TAIL_TIME = (4 * SLOT_CYCLES + OUTPUT_START + BLOCK) % FRAME_CYCLES;
  localparam int GRAD_POP_TIME = 4 * SLOT_CYCLES + 2;
  localparam int GRAD_READ_TIME = GRAD_POP_TIME - LANE_READ_LATENCY - 4 - READ_BUFFER_WORDS + 1;
  localparam int CORRECT_DONE_TIME = 3 * SLOT_CYCLES + OUTPUT_START;
  localparam int CANDIDATE_TIME = FRAME_CYCLES - 4;
  localparam int PICK_TIME = FRAME_CYCLES - 3;
  localparam int COMMIT_TIME = FRAME_CYCLES - 2;
  localparam int LAST_CYCLE = FRAME_CYCLES - 1;

  // frame counter
  logic [8:0] frame_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else if (frame_cycle == 9'(LAST_CYCLE)) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 9'd1;
    end
  end

  // blocks in flight: 0 started in this frame, 1 in the previous frame, 2 two frames back
  // The contexts move one cycle before the frame start, so that every event of the frame,
  // the frame start included, is a flop loaded from the current contexts.
  logic       context_valid [3];
  logic       context_clear [3];
  logic [2:0] context_pair [3];
  logic [1:0] context_segment [3];
  logic       context_frozen [3];
  logic       context_block [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      context_block[index] = context_valid[index] && !context_clear[index];
    end
  end

  // pair state
  logic [1:0] segment [8];
  logic [7:0] correction_pending;
  logic [2:0] last_pair;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_parity[pair] = segment[pair][0];
    end
  end

  // candidates, round robin pick, commit
  logic [7:0] candidate;
  logic [7:0] candidate_clear;
  logic       pick_valid;
  logic [2:0] pick_pair;
  logic       pick_clear;
  logic       search_found;
  logic [2:0] search_pair;
  logic [7:0] eligible;
  logic [7:0] clearable;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      eligible[pair] = reference_complete[pair] && received_full[{3'(pair), segment[pair][0]}]
        && !correction_pending[pair] && control_enable && memory_ready;
      clearable[pair] = clear_pending[pair] && !correction_pending[pair] && memory_ready;
    end
  end

  always_comb begin
    search_found = 1'b0;
    search_pair = last_pair;
    for (int offset = 1; offset <= 8; offset++) begin
      if (!search_found && candidate[3'(last_pair + 3'(offset))]) begin
        search_found = 1'b1;
        search_pair = 3'(last_pair + 3'(offset));
      end
    end
  end

  logic commit;
  logic commit_block;
  logic commit_clear;

  assign commit = frame_cycle == 9'(COMMIT_TIME);
  assign commit_block = commit && pick_valid && !pick_clear && memory_ready;
  assign commit_clear = commit && pick_valid && pick_clear && memory_ready;

  // Gate enables of the frame's end, a cycle ahead of their frame_cycle compares. The gates also open
  // in reset and in the cycle after it, because a simulator applies an asynchronous reset only on an
  // edge, and the reset may be low from time zero.
  logic reset_load;
  logic pick_load;
  logic commit_load;
  logic pick_clock;
  logic commit_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_load <= 1'b1;
      pick_load <= 1'b0;
      commit_load <= 1'b0;
    end else begin
      reset_load <= 1'b0;
      pick_load <= frame_cycle == 9'(CANDIDATE_TIME - 1) || frame_cycle == 9'(PICK_TIME - 1);
      commit_load <= frame_cycle == 9'(COMMIT_TIME - 1);
    end
  end

  fdec_clock_gate u_gate_pick (
    .clk(clk),
    .enable(pick_load || reset_load),
    .test_enable(test_enable),
    .gated_clk(pick_clock)
  );

  fdec_clock_gate u_gate_commit (
    .clk(clk),
    .enable(commit_load || reset_load),
    .test_enable(test_enable),
    .gated_clk(commit_clock)
  );

  always_ff @(posedge pick_clock or negedge rst_n) begin
    if (!rst_n) begin
      candidate <= '0;
      candidate_clear <= '0;
      pick_valid <= 1'b0;
      pick_pair <= '0;
      pick_clear <= 1'b0;
    end else begin
      if (frame_cycle == 9'(CANDIDATE_TIME)) begin
        candidate <= eligible | clearable;
        candidate_clear <= clearable;
      end
      if (frame_cycle == 9'(PICK_TIME)) begin
        pick_valid <= search_found;
        pick_pair <= search_pair;
        pick_clear <= candidate_clear[search_pair];
      end
    end
  end

  always_ff @(posedge commit_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        context_valid[index] <= 1'b0;
        context_clear[index] <= 1'b0;
        context_pair[index] <= '0;
        context_segment[index] <= '0;
        context_frozen[index] <= 1'b0;
      end
    end else if (commit) begin
      context_valid[0] <= commit_block || commit_clear;
      context_clear[0] <= commit_clear;
      context_pair[0] <= pick_pair;
      context_segment[0] <= segment[pick_pair];
      context_frozen[0] <= !adapt[pick_pair];
      for (int index = 1; index < 3; index++) begin
        context_valid[index] <= context_valid[index - 1];
        context_clear[index] <= context_clear[index - 1];
        context_pair[index] <= context_pair[index - 1];
        context_segment[index] <= context_segment[index - 1];
        context_frozen[index] <= context_frozen[index - 1];
      end
    end
  end

  logic correct_done;

  assign correct_done = frame_cycle == 9'(CORRECT_DONE_TIME) && context_block[2];

  always_ff @(posedge commit_clock or negedge rst_n) begin
    if (!rst_n) begin
      last_pair <= 3'd7;
      for (int pair = 0; pair < 8; pair++) begin
        segment[pair] <= '0;
      end
    end else begin
      if (commit_block || commit_clear) begin
        last_pair <= pick_pair;
      end
      if (commit_block) begin
        segment[pick_pair] <= segment[pick_pair] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_pending <= '0;
      clear_pending <= '0;
      block_started <= 1'b0;
    end else begin
      block_started <= commit_block;
      for (int pair = 0; pair < 8; pair++) begin
        if (commit_block && pick_pair == 3'(pair)) begin
          correction_pending[pair] <= 1'b1;
        end else if (correct_done && context_pair[2] == 3'(pair)) begin
          correction_pending[pair] <= 1'b0;
        end
        // a request in the cycle its clear runs stays pending, so that clear runs again
        if (clear_request[pair]) begin
          clear_pending[pair] <= 1'b1;
        end else if (commit_clear && pick_pair == 3'(pair)) begin
          clear_pending[pair] <= 1'b0;
        end
      end
    end
  end

  // step size, changed only at a frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_mu_shift <= 4'd4;
    end else if (frame_cycle == 9'(LAST_CYCLE)) begin
      cfg_mu_shift <= mu_shift;
    end
  end

  // events of the frame, each loaded one cycle ahead
  function automatic logic [8:0] ahead(input int time_value);
    return 9'((time_value + FRAME_CYCLES - 1) % FRAME_CYCLES);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      slot_start <= 1'b0;
      slot_transform <= '0;
      slot_parity <= 1'b0;
      received_read_start <= 1'b0;
      error_start <= 1'b0;
      filter_start <= 1'b0;
      grad_read_start <= 1'b0;
      tail_start <= 1'b0;
    end else begin
      block_start <= frame_cycle == ahead(0) && context_block[0];
      slot_start <= frame_cycle[5:0] == 6'd63;
      slot_parity <= context_segment[0][0];
      slot_transform <= '0;
      case (frame_cycle[8:6])
        3'd4: slot_transform[0] <= context_block[0];
        3'd0: slot_transform[2] <= context_block[1];
        3'd1: slot_transform[4] <= context_block[2];
        3'd2: slot_transform[1] <= context_block[0];
        3'd3: slot_transform[3] <= context_block[1];
        default: slot_transform <= '0;
      endcase
      received_read_start <= frame_cycle == ahead(RECEIVED_READ_TIME) && context_block[1];
      error_start <= frame_cycle == ahead(ERROR_TIME - 1) && context_block[0];
      filter_start <= frame_cycle == ahead(OUTPUT_START);
      grad_read_start <= frame_cycle == ahead(GRAD_READ_TIME) && context_block[1];
      tail_start <= frame_cycle == ahead(TAIL_TIME);
    end
  end

  assign block_pair = context_pair[0];
  assign block_parity = context_segment[0][0];
  assign received_read_pair = context_pair[1];
  assign received_read_half = context_segment[1][0];
  assign error_pair = context_pair[0];
  assign error_half = context_segment[0][0];
  assign grad_read_pair = context_pair[1];
  assign grad_read_segment = context_segment[1];

  // bin windows of slots 0, 1 and 2 as they leave the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traffic_start <= 1'b0;
      traffic_kind <= KIND_NONE;
      traffic_pair <= '0;
      traffic_segment <= '0;
    end else begin
      traffic_start <= 1'b0;
      traffic_kind <= KIND_NONE;
      if (frame_cycle == ahead(OUTPUT_START)) begin
        traffic_start <= 1'b1;
        traffic_pair <= context_pair[0];
        traffic_segment <= context_segment[0];
        if (context_block[0]) begin
          traffic_kind <= KIND_FILTER;
        end else if (context_valid[0]) begin
          traffic_kind <= KIND_CLEAR;
        end
      end
      if (frame_cycle == ahead(SLOT_CYCLES + OUTPUT_START)) begin
        traffic_start <= 1'b1;
        traffic_pair <= context_pair[1];
        traffic_segment <= context_segment[1];
        if (context_block[1]) begin
          traffic_kind <= KIND_UPDATE;
        end
      end
      if (frame_cycle == ahead(2 * SLOT_CYCLES + OUTPUT_START)) begin
        traffic_start <= 1'b1;
        traffic_pair <= context_pair[2];
        traffic_segment <= context_segment[2];
        if (context_block[2]) begin
          traffic_kind <= KIND_CORRECT;
        end
      end
    end
  end

  // bin data of a frozen block's UPDATE and CORRECT windows
  // The select is a flop loaded one cycle ahead of each window, so the lane data path sees a
  // single AND gate behind the core output.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_data_pass <= 1'b1;
    end else if (frame_cycle == ahead(SLOT_CYCLES + OUTPUT_START)) begin
      bin_data_pass <= !(context_block[1] && context_frozen[1]);
    end else if (frame_cycle == ahead(2 * SLOT_CYCLES + OUTPUT_START)) begin
      bin_data_pass <= !(context_block[2] && context_frozen[2]);
    end else if (frame_cycle == ahead(3 * SLOT_CYCLES + OUTPUT_START)) begin
      bin_data_pass <= 1'b1;
    end
  end

  // write-back deadline
  logic [11:0] context_age [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 3; index++) begin
        context_age[index] <= '0;
      end
    end else if (commit) begin
      context_age[0] <= '0;
      context_age[1] <= context_age[0] + 12'd1;
      context_age[2] <= context_age[1] + 12'd1;
    end else begin
      for (int index = 0; index < 3; index++) begin
        context_age[index] <= context_age[index] + 12'd1;
      end
    end
  end

  // every event must also fall inside the frame whose contexts it reads
  always_ff @(posedge clk) begin
    if (rst_n) begin
      write_back_check: assert (!correct_done || context_age[2] < 12'(WRITE_BACK_DEADLINE));
      event_frame_check: assert (ERROR_TIME < COMMIT_TIME && CORRECT_DONE_TIME < COMMIT_TIME
        && GRAD_READ_TIME < COMMIT_TIME);
    end
  end

endmodule
