module fdec_transform_feed #(
  parameter int READ_BUFFER_WORDS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_start,
  input  logic [4:0]         slot_transform,
  input  logic               slot_parity,
  input  logic [63:0]        reference_data,
  input  logic [63:0]        received_data,
  output logic [5:0]         spectrum_address_ahead,
  input  logic [35:0]        spectrum_data,
  output logic [$clog2(READ_BUFFER_WORDS)-1:0] grad_address_ahead,
  output logic               grad_take,
  input  logic [35:0]        grad_data,
  output logic [4:0]         tail_address_ahead,
  input  logic [35:0]        tail_data,
  output logic               core_valid,
  output logic               core_first,
  output logic               core_inverse,
  output logic signed [17:0] core_re,
  output logic signed [17:0] core_im
);

  // slot_transform is one-hot {t5, t4, t3, t2, t1}
  localparam int T1 = 0;
  localparam int T2 = 1;
  localparam int T3 = 2;
  localparam int T4 = 3;
  localparam int T5 = 4;

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // slot pipeline
  // The buffers answer two cycles after their address and the memories three cycles after the
  // slot start, so the address stage runs from slot cycle 1 and the core input stage from 3.
  logic       fetch_active;
  logic [5:0] fetch_index;
  logic [4:0] fetch_transform;
  logic       fetch_parity;
  logic       lead_active;
  logic [5:0] lead_index;
  logic [4:0] lead_transform;
  logic       lead_parity;
  logic       load_active;
  logic [5:0] load_index;
  logic [4:0] load_transform;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_index <= '0;
      fetch_transform <= '0;
      fetch_parity <= 1'b0;
      lead_active <= 1'b0;
      lead_index <= '0;
      lead_transform <= '0;
      lead_parity <= 1'b0;
      load_active <= 1'b0;
      load_index <= '0;
      load_transform <= '0;
    end else begin
      if (slot_start) begin
        fetch_active <= 1'b1;
        fetch_index <= '0;
        fetch_transform <= slot_transform;
        fetch_parity <= slot_parity;
      end else if (fetch_active) begin
        fetch_active <= fetch_index != 6'd63;
        fetch_index <= fetch_index + 6'd1;
      end
      lead_active <= fetch_active;
      lead_index <= fetch_index;
      lead_transform <= fetch_transform;
      lead_parity <= fetch_parity;
      load_active <= lead_active;
      load_index <= lead_index;
      load_transform <= lead_transform;
    end
  end

  // buffer addresses, two cycles ahead of the core input; the buffers take them one cycle earlier
  // still, from the next state of the fetch index and of the READ return buffer's address
  localparam int GRAD_ADDRESS_WIDTH = $clog2(READ_BUFFER_WORDS);
  logic [5:0]                    fetch_index_next;
  logic [GRAD_ADDRESS_WIDTH-1:0] grad_address;
  logic [GRAD_ADDRESS_WIDTH-1:0] grad_address_next;

  always_comb begin
    if (slot_start) begin
      fetch_index_next = '0;
    end else if (fetch_active) begin
      fetch_index_next = fetch_index + 6'd1;
    end else begin
      fetch_index_next = fetch_index;
    end
    if (slot_start || grad_address == GRAD_ADDRESS_WIDTH'(READ_BUFFER_WORDS - 1)) begin
      grad_address_next = '0;
    end else if (fetch_active) begin
      grad_address_next = grad_address + GRAD_ADDRESS_WIDTH'(1);
    end else begin
      grad_address_next = grad_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grad_address <= '0;
    end else begin
      grad_address <= grad_address_next;
    end
  end

  assign grad_take = fetch_active && fetch_transform[T4];
  assign grad_address_ahead = grad_address_next;
  assign spectrum_address_ahead = reverse6(fetch_index_next);
  assign tail_address_ahead = reverse5(fetch_index_next[5:1]);

  // source of the next core input word, one flop each
  localparam int SOURCE_HIGH = 0;
  localparam int SOURCE_LOW = 1;
  localparam int SOURCE_SECOND = 2;
  localparam int SOURCE_SPECTRUM = 3;
  localparam int SOURCE_RECEIVED_LOW = 4;
  localparam int SOURCE_RECEIVED_HIGH = 5;
  localparam int SOURCE_GRAD = 6;
  localparam int SOURCE_TAIL = 7;
  localparam int SOURCES = 8;

  logic [SOURCES-1:0] source;
  logic               second_load;
  logic               second_high;

  // T1 takes the old half of a word first. T3 and T5 feed zeros on even words, and the sample
  // of T3 word t is bitrev5(t), which is odd when t >= 16.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source <= '0;
      second_load <= 1'b0;
      second_high <= 1'b0;
    end else begin
      source <= '0;
      second_load <= lead_active && lead_transform[T1] && !lead_index[0];
      second_high <= lead_parity;
      if (lead_active) begin
        source[SOURCE_HIGH] <= lead_transform[T1] && !lead_index[0] && !lead_parity;
        source[SOURCE_LOW] <= lead_transform[T1] && !lead_index[0] && lead_parity;
        source[SOURCE_SECOND] <= lead_transform[T1] && lead_index[0];
        source[SOURCE_SPECTRUM] <= lead_transform[T2];
        source[SOURCE_RECEIVED_LOW] <= lead_transform[T3] && lead_index[0] && !lead_index[5];
        source[SOURCE_RECEIVED_HIGH] <= lead_transform[T3] && lead_index[0] && lead_index[5];
        source[SOURCE_GRAD] <= lead_transform[T4];
        source[SOURCE_TAIL] <= lead_transform[T5] && lead_index[0];
      end
    end
  end

  // second half of a reference word
  logic [31:0] reference_second;

  always_ff @(posedge clk) begin
    if (second_load) begin
      reference_second <= second_high ? reference_data[63:32] : reference_data[31:0];
    end
  end

  // input selection, an AND-OR of the sources
  logic [35:0] candidate [SOURCES];
  logic [35:0] selected;
  logic [17:0] select_re;
  logic [17:0] select_im;

  always_comb begin
    candidate[SOURCE_HIGH] = {reference_data[63:48], 2'b00, reference_data[47:32], 2'b00};
    candidate[SOURCE_LOW] = {reference_data[31:16], 2'b00, reference_data[15:0], 2'b00};
    candidate[SOURCE_SECOND] = {reference_second[31:16], 2'b00, reference_second[15:0], 2'b00};
    candidate[SOURCE_SPECTRUM] = spectrum_data;
    candidate[SOURCE_RECEIVED_LOW] = {received_data[31:16], 2'b00, received_data[15:0], 2'b00};
    candidate[SOURCE_RECEIVED_HIGH] = {received_data[63:48], 2'b00, received_data[47:32], 2'b00};
    candidate[SOURCE_GRAD] = grad_data;
    candidate[SOURCE_TAIL] = tail_data;
    selected = '0;
    for (int index = 0; index < SOURCES; index++) begin
      if (source[index]) begin
        selected = selected | candidate[index];
      end
    end
  end

  assign select_re = selected[17:0];
  assign select_im = selected[35:18];

  // core input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_valid <= 1'b0;
      core_first <= 1'b0;
      core_inverse <= 1'b0;
    end else begin
      core_valid <= load_active && load_transform != '0;
      core_first <= load_active && load_transform != '0 && load_index == 6'd0;
      core_inverse <= load_transform[T2] || load_transform[T4];
    end
  end

  always_ff @(posedge clk) begin
    core_re <= select_re;
    core_im <= select_im;
  end

  // a slot must not start while the previous transform is still being fed
  always_ff @(posedge clk) begin
    if (rst_n) begin
      slot_overlap_check: assert (!slot_start || !fetch_active || fetch_index == 6'd63);
    end
  end

endmodule
