module fdec_reorder_buffer #(
  parameter int WORDS = 64,
  parameter int WIDTH = 36,
  parameter bit DECODED_READ = 1'b0
) (
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(WORDS)-1:0] read_address_ahead,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDRESS_WIDTH = $clog2(WORDS);
  localparam int LOW_WIDTH = ADDRESS_WIDTH / 2;
  localparam int HIGH_WIDTH = ADDRESS_WIDTH - LOW_WIDTH;

  logic [WIDTH-1:0] storage [WORDS];
  logic [WORDS-1:0] word_clock;

  // one clock gate a word instead of a load multiplexer on every bit
  for (genvar index = 0; index < WORDS; index++) begin : g_word
    fdec_clock_gate u_gate (
      .clk(clk),
      .enable(write_enable && write_address == ADDRESS_WIDTH'(index)),
      .test_enable(test_enable),
      .gated_clk(word_clock[index])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge word_clock[index]) begin
      value <= write_data;
    end

    assign storage[index] = value;
  end

  // Read. The address comes one cycle ahead of the cycle in which it is the read address, and the
  // word is in read_data two cycles after that cycle.
  localparam int GROUPS = 1 << HIGH_WIDTH;
  localparam int GROUP_WORDS = 1 << LOW_WIDTH;

  if (DECODED_READ) begin : g_decoded
    // Two levels for a buffer whose words spread wide: in the read address's cycle a one-hot select
    // flop beside each word picks one word of its group of GROUP_WORDS into the group's register, and
    // in the next cycle the delayed group select picks one group register. The words are thus read a
    // cycle earlier than in the binary read.
    logic [WORDS-1:0]        select_word;
    logic [GROUPS-1:0]       select_group;
    logic [WIDTH-1:0]        group_word [GROUPS];
    logic [WIDTH-1:0]        group_data [GROUPS];
    logic [WIDTH-1:0]        selected;

    always_ff @(posedge clk) begin
      for (int index = 0; index < WORDS; index++) begin
        select_word[index] <= read_address_ahead == ADDRESS_WIDTH'(index);
      end
    end

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        group_word[group] = '0;
        for (int word = 0; word < GROUP_WORDS; word++) begin
          if (select_word[group * GROUP_WORDS + word]) begin
            group_word[group] = group_word[group] | storage[group * GROUP_WORDS + word];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        select_group[group] <= |select_word[group * GROUP_WORDS +: GROUP_WORDS];
      end
    end

    // A group word changes only while the read address is in the group, in the cycle it leaves, or
    // after one of the group's words is written. Each group register loads in the cycle after any of
    // these and so holds what an ungated register would. The enables have no reset, since a load they
    // add only repeats the value.
    logic [GROUPS-1:0] group_load;

    always_ff @(posedge clk) begin
      for (int group = 0; group < GROUPS; group++) begin
        group_load[group] <= read_address_ahead[ADDRESS_WIDTH-1:LOW_WIDTH] == HIGH_WIDTH'(group)
                             || |select_word[group * GROUP_WORDS +: GROUP_WORDS]
                             || (write_enable && write_address[ADDRESS_WIDTH-1:LOW_WIDTH] == HIGH_WIDTH'(group));
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic             group_clock;
      logic [WIDTH-1:0] value;

      fdec_clock_gate u_gate_group (
        .clk(clk),
        .enable(group_load[group]),
        .test_enable(test_enable),
        .gated_clk(group_clock)
      );

      always_ff @(posedge group_clock) begin
        value <= group_word[group];
      end

      assign group_data[group] = value;
    end

    always_comb begin
      selected = '0;
      for (int group = 0; group < GROUPS; group++) begin
        if (select_group[group]) begin
          selected = selected | group_data[group];
        end
      end
    end

    always_ff @(posedge clk) begin
      read_data <= selected;
    end
  end else begin : g_binary
    logic [ADDRESS_WIDTH-1:0] address_ahead;
    logic [ADDRESS_WIDTH-1:0] address;

    always_ff @(posedge clk) begin
      address_ahead <= read_address_ahead;
      address <= address_ahead;
      read_data <= storage[address];
    end
  end

endmodule
