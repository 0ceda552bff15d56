module fdec_lane_datapath
  import fdec_pkg::*;
#(
  parameter int MULTIPLIERS = LANE_MULTIPLIERS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [14:1]        filter_at,
  input  logic [14:1]        update_at,
  input  logic [14:1]        correct_at,
  input  logic [14:1]        clear_at,
  input  logic [5:1]         read_at,
  input  logic [1:0]         segment_early,
  input  logic [1:0]         segment_middle,
  input  logic [1:0]         segment_late,
  input  logic signed [17:0] value_re,
  input  logic signed [17:0] value_im,
  input  logic [3:0]         mu_shift,
  input  logic [47:0]        coef0_read_data,
  input  logic [47:0]        coef1_read_data,
  input  logic [63:0]        hist_read_data,
  input  logic [47:0]        grad_read_data,
  output logic [47:0]        coef0_write_data,
  output logic [47:0]        coef1_write_data,
  output logic [47:0]        grad_write_data,
  output logic signed [17:0] filter_re,
  output logic signed [17:0] filter_im,
  output logic signed [17:0] read_re,
  output logic signed [17:0] read_im
);

  localparam int ROUND_FILTER = 1 << 15;

  function automatic logic [23:0] saturate_24(input logic [29:0] value);
    if (value[29:23] == {7{value[29]}}) begin
      return value[23:0];
    end
    return value[29] ? 24'h800000 : 24'h7fffff;
  endfunction

  function automatic logic signed [17:0] saturate_18(input logic signed [26:0] value);
    if (value > 27'sd131071) begin
      return 18'sh1ffff;
    end else if (value < -27'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // stage flags
  logic [14:1] multiply_at;
  logic [14:1] weight_at;
  logic [14:1] modify_at;

  assign multiply_at = filter_at | update_at;
  assign weight_at = filter_at | update_at | correct_at;
  assign modify_at = update_at | correct_at | clear_at;

  // Gate enables, each registered from the stage flags one stage earlier. They share the stage
  // registers' reset and so equal the flags they replace in every cycle, resets included.
  logic slot_first_load;
  logic slot_second_load;
  logic weight_hold_load;
  logic weight_load;
  logic error_load;
  logic correction_load;
  logic accumulator_load;
  logic step_load;
  logic coef0_write_load;
  logic coef1_write_load;
  logic grad_capture_load;
  logic grad_write_load;
  logic read_load;
  logic multiply_load;
  logic product_load;
  logic grad_capture_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_first_load <= 1'b0;
      slot_second_load <= 1'b0;
      weight_hold_load <= 1'b0;
      weight_load <= 1'b0;
      error_load <= 1'b0;
      correction_load <= 1'b0;
      accumulator_load <= 1'b0;
      step_load <= 1'b0;
      coef0_write_load <= 1'b0;
      coef1_write_load <= 1'b0;
      grad_capture_load <= 1'b0;
      grad_write_load <= 1'b0;
      read_load <= 1'b0;
      multiply_load <= 1'b0;
      product_load <= 1'b0;
    end else begin
      slot_first_load <= multiply_at[3];
      slot_second_load <= multiply_at[4];
      weight_hold_load <= weight_at[4];
      weight_load <= |weight_at[6:3];
      error_load <= update_at[3] || correct_at[3];
      correction_load <= correct_at[5];
      accumulator_load <= |filter_at[9:6];
      step_load <= |correct_at[9:6] || |update_at[9:6];
      coef0_write_load <= modify_at[7] || modify_at[10];
      coef1_write_load <= modify_at[8] || modify_at[9];
      grad_capture_load <= grad_capture_next;
      grad_write_load <= update_at[11] || clear_at[11];
      read_load <= read_at[3];
      multiply_load <= |multiply_at[7:4];
      product_load <= |multiply_at[8:5];
    end
  end

  // Operand and stage selects, registered from the stage flags one stage earlier like the gate
  // enables, so that the operand registers and the adders after the multiplier see no decode.
  logic [1:0] segment_middle_next;
  logic [1:0] segment_late_next;

  assign segment_middle_next = (weight_at[5] || modify_at[5]) ? segment_early : segment_middle;
  assign segment_late_next = (weight_at[9] || modify_at[9]) ? segment_middle : segment_late;

  logic operand_load;
  logic conjugate;
  logic select_value;
  logic select_slot_low;
  logic select_slot_high;
  logic select_hold_first;
  logic select_hold_second;
  logic select_error;
  logic select_coef0;
  logic select_coef1;
  logic select_weight_hold;
  logic accumulator_restart;
  logic step_correct;
  logic update_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_load <= 1'b0;
      conjugate <= 1'b0;
      select_value <= 1'b0;
      select_slot_low <= 1'b0;
      select_slot_high <= 1'b0;
      select_hold_first <= 1'b0;
      select_hold_second <= 1'b0;
      select_error <= 1'b0;
      select_coef0 <= 1'b0;
      select_coef1 <= 1'b0;
      select_weight_hold <= 1'b0;
      accumulator_restart <= 1'b0;
      step_correct <= 1'b0;
      update_clear <= 1'b0;
    end else begin
      operand_load <= |multiply_at[6:3];
      conjugate <= |update_at[6:3];
      select_value <= filter_at[3];
      select_slot_low <= (update_at[3] || multiply_at[4]) && !segment_early[0];
      select_slot_high <= (update_at[3] || multiply_at[4]) && segment_early[0];
      select_hold_first <= (multiply_at[5] && !segment_middle_next[0]) || (multiply_at[6] && segment_middle_next[0]);
      select_hold_second <= (multiply_at[5] && segment_middle_next[0]) || (multiply_at[6] && !segment_middle_next[0]);
      select_error <= update_at[3];
      select_coef0 <= filter_at[3];
      select_coef1 <= filter_at[4] || filter_at[5];
      select_weight_hold <= filter_at[6];
      accumulator_restart <= filter_at[6];
      step_correct <= |correct_at[9:6];
      update_clear <= |clear_at[10:7];
    end
  end

  // history slots not read at the issue cycle are held here
  logic [31:0] slot_hold_first;
  logic [31:0] slot_hold_second;
  logic slot_first_clock;
  logic slot_second_clock;

  fdec_clock_gate u_gate_slot_first (
    .clk(clk),
    .enable(slot_first_load),
    .test_enable(scan_en),
    .gated_clk(slot_first_clock)
  );

  fdec_clock_gate u_gate_slot_second (
    .clk(clk),
    .enable(slot_second_load),
    .test_enable(scan_en),
    .gated_clk(slot_second_clock)
  );

  always_ff @(posedge slot_first_clock) begin
    slot_hold_first <= segment_early[0] ? hist_read_data[31:0] : hist_read_data[63:32];
  end

  always_ff @(posedge slot_second_clock) begin
    slot_hold_second <= segment_early[0] ? hist_read_data[31:0] : hist_read_data[63:32];
  end

  // x operand: segment order 0, 2, 3, 1 takes slots c, c-2, c-3, c-1
  logic [15:0] x_re_next;
  logic [15:0] x_im_next;

  assign x_re_next = ({16{select_value}} & value_re[15:0])
                     | ({16{select_slot_low}} & hist_read_data[15:0])
                     | ({16{select_slot_high}} & hist_read_data[47:32])
                     | ({16{select_hold_first}} & slot_hold_first[15:0])
                     | ({16{select_hold_second}} & slot_hold_second[15:0]);
  assign x_im_next = ({16{select_value}} & value_im[15:0])
                     | ({16{select_slot_low}} & hist_read_data[31:16])
                     | ({16{select_slot_high}} & hist_read_data[63:48])
                     | ({16{select_hold_first}} & slot_hold_first[31:16])
                     | ({16{select_hold_second}} & slot_hold_second[31:16]);

  // b factors of the three-product form, conjugated for the gradient
  // the gradient takes x_re + x_im in place of -x_im - x_re, which would not fit 17 bits at
  // -32768 - 32768, and subtracts the second product instead of adding it
  logic [16:0] x_sum_next;
  logic [16:0] x_difference_next;

  always_comb begin
    if (conjugate) begin
      x_sum_next = 17'($signed(x_re_next)) - 17'($signed(x_im_next));
      x_difference_next = 17'($signed(x_re_next)) + 17'($signed(x_im_next));
    end else begin
      x_sum_next = 17'($signed(x_re_next)) + 17'($signed(x_im_next));
      x_difference_next = 17'($signed(x_im_next)) - 17'($signed(x_re_next));
    end
  end

  logic signed [15:0] x_re;
  logic signed [16:0] x_sum;
  logic signed [16:0] x_difference;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      x_re <= x_re_next;
      x_sum <= x_sum_next;
      x_difference <= x_difference_next;
    end
  end

  // weight stream: segment 0 and 1 from u_coef0, 2 and 3 from u_coef1
  logic [47:0] weight_hold;
  logic [47:0] weight_next;
  logic [47:0] weight;
  logic weight_hold_clock;
  logic weight_clock;

  fdec_clock_gate u_gate_weight_hold (
    .clk(clk),
    .enable(weight_hold_load),
    .test_enable(scan_en),
    .gated_clk(weight_hold_clock)
  );

  fdec_clock_gate u_gate_weight (
    .clk(clk),
    .enable(weight_load),
    .test_enable(scan_en),
    .gated_clk(weight_clock)
  );

  always_ff @(posedge weight_hold_clock) begin
    weight_hold <= coef0_read_data;
  end

  always_comb begin
    if (weight_at[4]) begin
      weight_next = coef0_read_data;
    end else if (weight_at[5] || weight_at[6]) begin
      weight_next = coef1_read_data;
    end else begin
      weight_next = weight_hold;
    end
  end

  always_ff @(posedge weight_clock) begin
    weight <= weight_next;
  end

  // error operand for the gradient and correction operand
  logic signed [17:0] error_re;
  logic signed [17:0] error_im;
  logic signed [17:0] correction_re;
  logic signed [17:0] correction_im;

  logic error_clock;
  logic correction_clock;

  fdec_clock_gate u_gate_error (
    .clk(clk),
    .enable(error_load),
    .test_enable(scan_en),
    .gated_clk(error_clock)
  );

  fdec_clock_gate u_gate_correction (
    .clk(clk),
    .enable(correction_load),
    .test_enable(scan_en),
    .gated_clk(correction_clock)
  );

  always_ff @(posedge error_clock) begin
    error_re <= value_re;
    error_im <= value_im;
  end

  always_ff @(posedge correction_clock) begin
    correction_re <= error_re;
    correction_im <= error_im;
  end

  // complex multipliers
  logic signed [40:0] filter_first;
  logic signed [40:0] filter_second;
  logic signed [40:0] filter_third;
  logic signed [35:0] gradient_first;
  logic signed [35:0] gradient_second;
  logic signed [35:0] gradient_third;

  generate
    if (MULTIPLIERS == 2) begin : g_two
      logic signed [24:0] weight_sum;
      logic signed [18:0] error_sum;

      always_ff @(posedge clk) begin
        if (filter_at[4] || filter_at[5] || filter_at[6] || filter_at[7]) begin
          weight_sum <= 25'($signed(weight_next[23:0])) + 25'($signed(weight_next[47:24]));
        end
        if (update_at[4]) begin
          error_sum <= 19'(value_re) + 19'(value_im);
        end
      end

      fdec_lane_multiplier #(
        .A_WIDTH(24),
        .B_WIDTH(16),
        .P_WIDTH(41),
        .GATED(1'b1)
      ) u_filter_multiplier (
        .clk(clk),
        .scan_en(scan_en),
        .stage_load(multiply_load),
        .product_load(product_load),
        .a_re(weight[23:0]),
        .a_im(weight[47:24]),
        .a_sum(weight_sum),
        .b_re(x_re),
        .b_sum(x_sum),
        .b_difference(x_difference),
        .first(filter_first),
        .second(filter_second),
        .third(filter_third)
      );

      fdec_lane_multiplier #(
        .A_WIDTH(18),
        .B_WIDTH(16),
        .P_WIDTH(36),
        .GATED(1'b1)
      ) u_gradient_multiplier (
        .clk(clk),
        .scan_en(scan_en),
        .stage_load(multiply_load),
        .product_load(product_load),
        .a_re(error_re),
        .a_im(error_im),
        .a_sum(error_sum),
        .b_re(x_re),
        .b_sum(x_sum),
        .b_difference(x_difference),
        .first(gradient_first),
        .second(gradient_second),
        .third(gradient_third)
      );
    end else begin : g_one
      logic signed [23:0] shared_re;
      logic signed [23:0] shared_im;
      logic signed [24:0] shared_sum;

      // the error enters once a bin, weights once a cycle
      logic [23:0] shared_re_next;
      logic [23:0] shared_im_next;
      logic [24:0] shared_sum_next;

      assign shared_re_next = ({24{select_error}} & 24'(value_re))
                              | ({24{select_coef0}} & coef0_read_data[23:0])
                              | ({24{select_coef1}} & coef1_read_data[23:0])
                              | ({24{select_weight_hold}} & weight_hold[23:0]);
      assign shared_im_next = ({24{select_error}} & 24'(value_im))
                              | ({24{select_coef0}} & coef0_read_data[47:24])
                              | ({24{select_coef1}} & coef1_read_data[47:24])
                              | ({24{select_weight_hold}} & weight_hold[47:24]);

      assign shared_sum_next = 25'($signed(shared_re_next)) + 25'($signed(shared_im_next));

      always_ff @(posedge clk) begin
        if (select_error || select_coef0 || select_coef1 || select_weight_hold) begin
          shared_re <= shared_re_next;
          shared_im <= shared_im_next;
          shared_sum <= shared_sum_next;
        end
      end

      fdec_lane_multiplier #(
        .A_WIDTH(24),
        .B_WIDTH(16),
        .P_WIDTH(41),
        .GATED(1'b1)
      ) u_multiplier (
        .clk(clk),
        .scan_en(scan_en),
        .stage_load(multiply_load),
        .product_load(product_load),
        .a_re(shared_re),
        .a_im(shared_im),
        .a_sum(shared_sum),
        .b_re(x_re),
        .b_sum(x_sum),
        .b_difference(x_difference),
        .first(filter_first),
        .second(filter_second),
        .third(filter_third)
      );

      assign gradient_first = filter_first[35:0];
      assign gradient_second = filter_second[35:0];
      assign gradient_third = filter_third[35:0];
    end
  endgenerate

  // filter accumulate, rounding constant preloaded
  logic signed [42:0] accumulator_re;
  logic signed [42:0] accumulator_im;
  logic signed [42:0] accumulator_base_re;
  logic signed [42:0] accumulator_base_im;

  assign accumulator_base_re = accumulator_restart ? 43'(ROUND_FILTER) : accumulator_re;
  assign accumulator_base_im = accumulator_restart ? 43'(ROUND_FILTER) : accumulator_im;

  // one gate for each accumulator, to stay within 64 flops a gate
  logic accumulator_re_clock;
  logic accumulator_im_clock;

  fdec_clock_gate u_gate_accumulator_re (
    .clk(clk),
    .enable(accumulator_load),
    .test_enable(scan_en),
    .gated_clk(accumulator_re_clock)
  );

  fdec_clock_gate u_gate_accumulator_im (
    .clk(clk),
    .enable(accumulator_load),
    .test_enable(scan_en),
    .gated_clk(accumulator_im_clock)
  );

  always_ff @(posedge accumulator_re_clock) begin
    accumulator_re <= accumulator_base_re + 43'(filter_first) - 43'(filter_third);
  end

  always_ff @(posedge accumulator_im_clock) begin
    accumulator_im <= accumulator_base_im + 43'(filter_first) + 43'(filter_second);
  end

  assign filter_re = saturate_18(accumulator_re[42:16]);
  assign filter_im = saturate_18(accumulator_im[42:16]);

  // gradient scaling: (g + 2^(6+s)) >>> (7+s) is (g >>> (7+s)) plus bit 6+s of g
  logic signed [35:0] gradient_re;
  logic signed [35:0] gradient_im;
  logic signed [35:0] shifted_re;
  logic signed [35:0] shifted_im;
  logic signed [28:0] step_re;
  logic signed [28:0] step_im;
  logic step_carry_re;
  logic step_carry_im;

  assign gradient_re = gradient_first - gradient_third;
  assign gradient_im = gradient_first - gradient_second;
  assign shifted_re = gradient_re >>> mu_shift;
  assign shifted_im = gradient_im >>> mu_shift;

  // the correction subtracts t << 7 as its complement plus one
  logic step_clock;

  fdec_clock_gate u_gate_step (
    .clk(clk),
    .enable(step_load),
    .test_enable(scan_en),
    .gated_clk(step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (step_correct) begin
      step_re <= ~(29'(correction_re) <<< 7);
      step_im <= ~(29'(correction_im) <<< 7);
      step_carry_re <= 1'b1;
      step_carry_im <= 1'b1;
    end else begin
      step_re <= shifted_re[35:7];
      step_im <= shifted_im[35:7];
      step_carry_re <= shifted_re[6];
      step_carry_im <= shifted_im[6];
    end
  end

  // Weight delay to the update adder. Each word loads only in the cycle after the one before it
  // changed, and so always holds what an ungated delay line would. The enables have no reset, so
  // that a reset between two loads cannot drop the second.
  logic [47:0] weight_delay_first;
  logic [47:0] weight_delay_second;
  logic [47:0] weight_delay_third;
  logic [3:1] delay_load;
  logic [3:1] delay_clock;

  always_ff @(posedge clk) begin
    delay_load <= {delay_load[2:1], weight_load};
  end

  for (genvar index = 1; index <= 3; index++) begin : g_delay
    fdec_clock_gate u_gate_weight_delay (
      .clk(clk),
      .enable(delay_load[index]),
      .test_enable(scan_en),
      .gated_clk(delay_clock[index])
    );
  end

  always_ff @(posedge delay_clock[1]) begin
    weight_delay_first <= weight;
  end

  always_ff @(posedge delay_clock[2]) begin
    weight_delay_second <= weight_delay_first;
  end

  always_ff @(posedge delay_clock[3]) begin
    weight_delay_third <= weight_delay_second;
  end

  // update adder, segment order 0, 2, 3, 1 at stages 8 to 11
  logic [47:0] updated;

  always_comb begin
    updated[23:0] = saturate_24(30'($signed(weight_delay_third[23:0])) + 30'(step_re) + 30'(step_carry_re));
    updated[47:24] = saturate_24(30'($signed(weight_delay_third[47:24])) + 30'(step_im) + 30'(step_carry_im));
    if (update_clear) begin
      updated = '0;
    end
  end

  // Capture enable, a cycle ahead. It reads each segment copy as it will stand in the next cycle, so it
  // stays exact where a copy reloads in between.
  always_comb begin
    grad_capture_next = 1'b0;
    if (update_at[7]) begin
      grad_capture_next = segment_middle_next == 2'd0;
    end else if (update_at[8]) begin
      grad_capture_next = segment_middle_next == 2'd2;
    end else if (update_at[9]) begin
      grad_capture_next = segment_late_next == 2'd3;
    end else if (update_at[10]) begin
      grad_capture_next = segment_late_next == 2'd1;
    end
  end

  logic [47:0] grad_capture;
  logic coef0_write_clock;
  logic coef1_write_clock;
  logic grad_capture_clock;
  logic grad_write_clock;

  fdec_clock_gate u_gate_coef0_write (
    .clk(clk),
    .enable(coef0_write_load),
    .test_enable(scan_en),
    .gated_clk(coef0_write_clock)
  );

  fdec_clock_gate u_gate_coef1_write (
    .clk(clk),
    .enable(coef1_write_load),
    .test_enable(scan_en),
    .gated_clk(coef1_write_clock)
  );

  fdec_clock_gate u_gate_grad_capture (
    .clk(clk),
    .enable(grad_capture_load),
    .test_enable(scan_en),
    .gated_clk(grad_capture_clock)
  );

  fdec_clock_gate u_gate_grad_write (
    .clk(clk),
    .enable(grad_write_load),
    .test_enable(scan_en),
    .gated_clk(grad_write_clock)
  );

  always_ff @(posedge coef0_write_clock) begin
    coef0_write_data <= updated;
  end

  always_ff @(posedge coef1_write_clock) begin
    coef1_write_data <= updated;
  end

  always_ff @(posedge grad_capture_clock) begin
    grad_capture <= updated;
  end

  always_ff @(posedge grad_write_clock) begin
    grad_write_data <= update_at[12] ? grad_capture : '0;
  end

  // accumulator read: sat18((w + 8) >>> 4)
  logic signed [24:0] read_rounded_re;
  logic signed [24:0] read_rounded_im;

  assign read_rounded_re = 25'($signed(grad_read_data[23:0])) + 25'sd8;
  assign read_rounded_im = 25'($signed(grad_read_data[47:24])) + 25'sd8;

  logic read_clock;

  fdec_clock_gate u_gate_read (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_re <= saturate_18(27'($signed(read_rounded_re[24:4])));
    read_im <= saturate_18(27'($signed(read_rounded_im[24:4])));
  end

endmodule
