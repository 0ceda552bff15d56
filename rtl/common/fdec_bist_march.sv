module fdec_bist_march #(
  parameter int MACROS = 4,
  parameter int WIDTH = 64,
  parameter logic [MACROS*WIDTH-1:0] COMPARE_MASK = '1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     start_fill,
  input  logic                     start_march,
  output logic                     busy,
  output logic                     fill_done,
  output logic                     march_done,
  output logic [MACROS-1:0]        fail,
  output logic                     bist_enable,
  output logic                     bist_memory_enable,
  output logic                     bist_write,
  output logic                     bist_read,
  output logic [7:0]               bist_address,
  output logic [WIDTH-1:0]         bist_write_data,
  input  logic [MACROS*WIDTH-1:0]  bist_read_data
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FENCE_IN,
    PHASE_ENABLE_IN,
    PHASE_RUN,
    PHASE_ENABLE_OUT,
    PHASE_FENCE_OUT
  } phase_t;

  // march elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  function automatic logic element_down(input logic [2:0] index);
    return index == 3'd3 || index == 3'd4;
  endfunction

  function automatic logic element_read_write(input logic [2:0] index);
    return index >= 3'd1 && index <= 3'd4;
  endfunction

  function automatic logic element_read_value(input logic [2:0] index);
    return index == 3'd2 || index == 3'd4;
  endfunction

  phase_t phase;
  logic march_mode;
  logic fill_pending;
  logic march_pending;
  logic [2:0] element;
  logic step;
  logic data_value;

  assign bist_write_data = {WIDTH{data_value}};

  // next operation
  logic [2:0] next_element;
  logic next_step;
  logic [7:0] next_address;
  logic finish;
  logic last_address;
  logic next_write;
  logic next_value;

  always_comb begin
    last_address = element_down(element) ? bist_address == 8'h00 : bist_address == 8'hff;
    next_element = element;
    next_step = 1'b0;
    next_address = bist_address;
    finish = 1'b0;
    if (element_read_write(element) && !step) begin
      next_step = 1'b1;
    end else if (!last_address) begin
      next_address = element_down(element) ? bist_address - 8'd1 : bist_address + 8'd1;
    end else if (element == LAST_ELEMENT || !march_mode) begin
      finish = 1'b1;
    end else begin
      next_element = element + 3'd1;
      next_address = element_down(next_element) ? 8'hff : 8'h00;
    end
    next_write = next_element == 3'd0 || (element_read_write(next_element) && next_step);
    if (next_element == 3'd0 || next_element == LAST_ELEMENT) begin
      next_value = 1'b0;
    end else begin
      next_value = element_read_value(next_element) ^ next_step;
    end
  end

  // Sequencer, idle in functional mode. It can change state only out of idle, on a start or with a
  // start pending. Its gate also opens in reset and in the cycle after it, because a simulator
  // applies an asynchronous reset only on an edge, and the reset may be low from time zero.
  logic reset_load;
  logic sequencer_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_load <= 1'b1;
    end else begin
      reset_load <= 1'b0;
    end
  end

  fdec_clock_gate u_gate_sequencer (
    .clk(clk),
    .enable(phase != PHASE_IDLE || start_fill || fill_pending || start_march || march_pending || reset_load),
    .test_enable(test_enable),
    .gated_clk(sequencer_clock)
  );

  always_ff @(posedge sequencer_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      busy <= 1'b0;
      march_mode <= 1'b0;
      fill_pending <= 1'b0;
      march_pending <= 1'b0;
      fill_done <= 1'b0;
      march_done <= 1'b0;
      element <= 3'd0;
      step <= 1'b0;
      data_value <= 1'b0;
      bist_enable <= 1'b0;
      bist_memory_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= 8'h00;
    end else begin
      if (start_fill && phase != PHASE_IDLE) begin
        fill_pending <= 1'b1;
      end
      if (start_march && phase != PHASE_IDLE) begin
        march_pending <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start_fill || fill_pending) begin
            phase <= PHASE_FENCE_IN;
            busy <= 1'b1;
            march_mode <= 1'b0;
            fill_pending <= 1'b0;
            march_pending <= march_pending || start_march;
          end else if (start_march || march_pending) begin
            phase <= PHASE_FENCE_IN;
            busy <= 1'b1;
            march_mode <= 1'b1;
            march_pending <= 1'b0;
          end
        end

        PHASE_FENCE_IN: begin
          phase <= PHASE_ENABLE_IN;
          bist_enable <= 1'b1;
        end

        PHASE_ENABLE_IN: begin
          phase <= PHASE_RUN;
          element <= 3'd0;
          step <= 1'b0;
          bist_address <= 8'h00;
          bist_memory_enable <= 1'b1;
          bist_write <= 1'b1;
          bist_read <= 1'b0;
          data_value <= 1'b0;
        end

        PHASE_RUN: begin
          if (finish) begin
            phase <= PHASE_ENABLE_OUT;
            bist_memory_enable <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
          end else begin
            element <= next_element;
            step <= next_step;
            bist_address <= next_address;
            bist_write <= next_write;
            bist_read <= !next_write;
            data_value <= next_value;
          end
        end

        PHASE_ENABLE_OUT: begin
          phase <= PHASE_FENCE_OUT;
          bist_enable <= 1'b0;
        end

        PHASE_FENCE_OUT: begin
          if (march_mode) begin
            march_done <= 1'b1;
          end else begin
            fill_done <= 1'b1;
          end
          // a start that came during the run follows at once, so busy never drops in between
          if (fill_pending || start_fill) begin
            phase <= PHASE_FENCE_IN;
            march_mode <= 1'b0;
            fill_pending <= 1'b0;
          end else if (march_pending || start_march) begin
            phase <= PHASE_FENCE_IN;
            march_mode <= 1'b1;
            march_pending <= 1'b0;
          end else begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // Read check, two cycles after the read: macro output, then its register. The registers are the
  // caller's read data registers beside the macros, which follow the macro outputs.
  logic check_valid;
  logic check_compare;
  logic check_value;
  logic compare_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_compare <= 1'b0;
      check_value <= 1'b0;
      compare_value <= 1'b0;
    end else begin
      check_valid <= bist_enable && bist_memory_enable && bist_read;
      check_value <= data_value;
      check_compare <= check_valid;
      compare_value <= check_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (check_compare) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (|((bist_read_data[macro*WIDTH +: WIDTH] ^ {WIDTH{compare_value}}) & COMPARE_MASK[macro*WIDTH +: WIDTH])) begin
          fail[macro] <= 1'b1;
        end
      end
    end
  end

endmodule
