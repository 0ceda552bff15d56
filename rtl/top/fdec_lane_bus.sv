module fdec_lane_bus (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,
  input  logic                command_valid,
  input  fdec_pkg::bin_kind_t command_kind,
  input  logic [2:0]          command_pair,
  input  logic [3:0]          command_bin,
  input  logic [1:0]          command_segment,
  input  logic [17:0]         command_re,
  input  logic [17:0]         command_im,
  input  logic [3:0]          mu_shift,
  input  logic                bist_start,
  output logic                result_valid,
  output logic [17:0]         result_re,
  output logic [17:0]         result_im,
  output logic                init_done,
  output logic                bist_done,
  output logic [3:0]          bist_fail,
  output logic                bin_in_valid,
  output fdec_pkg::bin_kind_t bin_in_kind,
  output logic [2:0]          bin_in_pair,
  output logic [3:0]          bin_in_bin,
  output logic [1:0]          bin_in_seg,
  output logic [17:0]         bin_in_re,
  output logic [17:0]         bin_in_im,
  output logic [3:0]          cfg_mu_shift,
  output logic                lane_bist_start,
  input  logic                bin_out_valid,
  input  logic [17:0]         bin_out_re,
  input  logic [17:0]         bin_out_im,
  input  logic                status_init_done,
  input  logic                lane_bist_done,
  input  logic [3:0]          lane_bist_fail
);

  // toward the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_in_valid <= 1'b0;
      bin_in_kind <= fdec_pkg::KIND_NONE;
      cfg_mu_shift <= 4'd4;
      lane_bist_start <= 1'b0;
    end else begin
      bin_in_valid <= command_valid;
      bin_in_kind <= command_kind;
      cfg_mu_shift <= mu_shift;
      lane_bist_start <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    bin_in_pair <= command_pair;
    bin_in_bin <= command_bin;
    bin_in_seg <= command_segment;
    bin_in_re <= command_re;
    bin_in_im <= command_im;
  end

  // from the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      init_done <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      result_valid <= bin_out_valid;
      init_done <= status_init_done;
      bist_done <= lane_bist_done;
      bist_fail <= lane_bist_fail;
    end
  end

  // The lane changes its result pins only together with bin_out_valid, or when a reset clears them,
  // so the result registers load with bin_out_valid and in the cycles of a reset and the one after.
  logic reset_load;
  logic result_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_load <= 1'b1;
    end else begin
      reset_load <= 1'b0;
    end
  end

  fdec_clock_gate u_gate_result (
    .clk(clk),
    .enable(bin_out_valid || reset_load),
    .test_enable(test_enable),
    .gated_clk(result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_re <= bin_out_re;
    result_im <= bin_out_im;
  end

endmodule
