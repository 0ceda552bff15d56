module fdec_ref_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        hold,
  input  logic        head_valid,
  input  logic [2:0]  head_pair,
  input  logic [15:0] head_i,
  input  logic [15:0] head_q,
  input  logic        head_loaded,
  output logic        head_pop,
  input  logic [7:0]  pair_parity,
  input  logic        block_start,
  input  logic [2:0]  block_pair,
  output logic [7:0]  reference_complete,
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

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  logic [5:0] fill [8];
  logic       read_active;
  logic [5:0] read_step;
  logic [2:0] read_pair;
  logic       reading;
  logic [2:0] reading_pair;
  logic [4:0] reading_word;
  logic       read_last;
  logic       write_grant;
  logic [5:0] head_fill;

  // t1 read sequence, one word every second cycle
  assign reading = block_start || (read_active && !read_step[0]);
  assign reading_pair = block_start ? block_pair : read_pair;
  assign reading_word = block_start ? 5'd0 : reverse5(read_step[5:1]);
  assign read_last = read_active && read_step == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step <= '0;
      read_pair <= '0;
    end else if (block_start) begin
      read_active <= 1'b1;
      read_step <= 6'd1;
      read_pair <= block_pair;
    end else if (read_active) begin
      read_active <= !read_last;
      read_step <= read_step + 6'd1;
    end
  end

  // ring writes on free cycles
  // The reference ring takes a word on every cycle without a t1 read, so a source that sends
  // pairs sample by sample refills the rings within a frame.
  assign head_fill = fill[head_pair];
  assign write_grant = head_valid && !hold && !reading && !head_fill[5];
  assign head_pop = write_grant;

  // The ring of a pair takes the next block only after its t1 read has finished, because the new
  // block overwrites the half that t1 reads as the old half.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 8; pair++) begin
        fill[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < 8; pair++) begin
        if (read_last && read_pair == 3'(pair)) begin
          fill[pair] <= '0;
        end else if (write_grant && head_pair == 3'(pair)) begin
          fill[pair] <= fill[pair] + 6'd1;
        end
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      reference_complete[pair] = fill[pair][5];
    end
  end

  // macro inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
    end else begin
      memory_enable <= !hold && (reading || write_grant);
      memory_write <= write_grant;
      memory_address <= reading ? {reading_pair, reading_word} : {head_pair, head_fill[4:0]};
    end
  end

  // one sample and one enable a half, each flop driving both halves of the macro pins
  logic [31:0] write_sample;
  logic        write_high;
  logic        write_low;

  // the head word changes only at a load, which head_loaded reports a cycle later
  logic sample_clock;

  fdec_clock_gate u_gate_sample (
    .clk(clk),
    .enable(head_loaded),
    .test_enable(test_enable),
    .gated_clk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    write_sample <= {head_q, head_i};
  end

  always_ff @(posedge clk) begin
    write_high <= pair_parity[head_pair];
    write_low <= !pair_parity[head_pair];
  end

  assign memory_write_data = {write_sample, write_sample};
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

endmodule
