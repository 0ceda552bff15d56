module fdec_lane
  import fdec_pkg::*;
#(
  parameter int MULTIPLIERS = LANE_MULTIPLIERS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        bin_in_valid,
  input  logic [2:0]  bin_in_kind,
  input  logic [2:0]  bin_in_pair,
  input  logic [3:0]  bin_in_bin,
  input  logic [1:0]  bin_in_seg,
  input  logic [17:0] bin_in_re,
  input  logic [17:0] bin_in_im,
  input  logic [3:0]  cfg_mu_shift,
  output logic        bin_out_valid,
  output logic [17:0] bin_out_re,
  output logic [17:0] bin_out_im,
  output logic        status_init_done,
  input  logic        bist_start,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  assign scan_out = 2'b00;

  function automatic logic signed [15:0] saturate_16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end else if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // input pin registers
  logic        pin_valid;
  logic [2:0]  pin_kind;
  logic [2:0]  pin_pair;
  logic [3:0]  pin_bin;
  logic [1:0]  pin_segment;
  logic [17:0] pin_re;
  logic [17:0] pin_im;
  logic [3:0]  mu_shift;
  logic        pin_bist_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_kind <= 3'd0;
      pin_pair <= 3'd0;
      pin_bin <= 4'd0;
      pin_segment <= 2'd0;
      pin_re <= 18'd0;
      pin_im <= 18'd0;
      mu_shift <= 4'd0;
      pin_bist_start <= 1'b0;
    end else begin
      pin_valid <= bin_in_valid;
      pin_kind <= bin_in_kind;
      pin_pair <= bin_in_pair;
      pin_bin <= bin_in_bin;
      pin_segment <= bin_in_seg;
      pin_re <= bin_in_re;
      pin_im <= bin_in_im;
      mu_shift <= cfg_mu_shift;
      pin_bist_start <= bist_start;
    end
  end

  // command stages, stage n is n cycles after the command at the port
  logic filter_now;
  logic update_now;
  logic correct_now;
  logic clear_now;
  logic read_now;

  assign filter_now = pin_valid && pin_kind == KIND_FILTER;
  assign update_now = pin_valid && pin_kind == KIND_UPDATE;
  assign correct_now = pin_valid && pin_kind == KIND_CORRECT;
  assign clear_now = pin_valid && pin_kind == KIND_CLEAR;
  assign read_now = pin_valid && pin_kind == KIND_READ;

  logic [14:2] filter_stage;
  logic [14:2] update_stage;
  logic [14:2] correct_stage;
  logic [14:2] clear_stage;
  logic [5:2]  read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_stage <= '0;
      update_stage <= '0;
      correct_stage <= '0;
      clear_stage <= '0;
      read_stage <= '0;
    end else begin
      filter_stage <= {filter_stage[13:2], filter_now};
      update_stage <= {update_stage[13:2], update_now};
      correct_stage <= {correct_stage[13:2], correct_now};
      clear_stage <= {clear_stage[13:2], clear_now};
      read_stage <= {read_stage[4:2], read_now};
    end
  end

  logic [14:1] filter_at;
  logic [14:1] update_at;
  logic [14:1] correct_at;
  logic [14:1] clear_at;
  logic [5:1]  read_at;
  logic [14:1] bin_at;

  assign filter_at = {filter_stage, filter_now};
  assign update_at = {update_stage, update_now};
  assign correct_at = {correct_stage, correct_now};
  assign clear_at = {clear_stage, clear_now};
  assign read_at = {read_stage, read_now};
  assign bin_at = filter_at | update_at | correct_at | clear_at;

  // history value of a filter bin: sat16((x18 + 2) >>> 2)
  logic signed [18:0] spectrum_re;
  logic signed [18:0] spectrum_im;
  logic signed [15:0] history_re;
  logic signed [15:0] history_im;

  assign spectrum_re = 19'($signed(pin_re)) + 19'sd2;
  assign spectrum_im = 19'($signed(pin_im)) + 19'sd2;
  assign history_re = saturate_16(spectrum_re[18:2]);
  assign history_im = saturate_16(spectrum_im[18:2]);

  // Gate enables of the bin fields and history write, registered one stage ahead of their bin_at and
  // filter_at flags. They take the stage registers' reset, so that they equal those flags in every cycle.
  logic early_load;
  logic middle_load;
  logic late_load;
  logic hist_write_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_load <= 1'b0;
      middle_load <= 1'b0;
      late_load <= 1'b0;
      hist_write_load <= 1'b0;
    end else begin
      early_load <= bin_in_valid && (bin_in_kind == KIND_FILTER || bin_in_kind == KIND_UPDATE
                    || bin_in_kind == KIND_CORRECT || bin_in_kind == KIND_CLEAR);
      middle_load <= bin_at[4];
      late_load <= bin_at[8];
      hist_write_load <= filter_at[2] || clear_at[2];
    end
  end

  // bin fields, each copy lives four cycles: stages 2-5, 6-9, 10-13
  logic [2:0] pair_early;
  logic [3:0] bin_early;
  logic [1:0] segment_early;
  logic signed [17:0] value_re;
  logic signed [17:0] value_im;
  logic [2:0] pair_middle;
  logic [3:0] bin_middle;
  logic [1:0] segment_middle;
  logic [2:0] pair_late;
  logic [3:0] bin_late;
  logic [1:0] segment_late;

  logic early_clock;
  logic middle_clock;
  logic late_clock;

  fdec_clock_gate u_gate_early (
    .clk(clk),
    .enable(early_load),
    .test_enable(scan_en),
    .gated_clk(early_clock)
  );

  fdec_clock_gate u_gate_middle (
    .clk(clk),
    .enable(middle_load),
    .test_enable(scan_en),
    .gated_clk(middle_clock)
  );

  fdec_clock_gate u_gate_late (
    .clk(clk),
    .enable(late_load),
    .test_enable(scan_en),
    .gated_clk(late_clock)
  );

  always_ff @(posedge early_clock) begin
    pair_early <= pin_pair;
    bin_early <= pin_bin;
    segment_early <= pin_segment;
    value_re <= filter_now ? 18'(history_re) : $signed(pin_re);
    value_im <= filter_now ? 18'(history_im) : $signed(pin_im);
  end

  always_ff @(posedge middle_clock) begin
    pair_middle <= pair_early;
    bin_middle <= bin_early;
    segment_middle <= segment_early;
  end

  always_ff @(posedge late_clock) begin
    pair_late <= pair_middle;
    bin_late <= bin_middle;
    segment_late <= segment_middle;
  end

  // memory test and zero fill
  logic fill_request;
  logic bist_busy;
  logic fill_done;
  logic march_done;
  logic [3:0] march_fail;
  logic bist_enable;
  logic bist_memory_enable;
  logic bist_write;
  logic bist_read;
  logic [7:0] bist_address;
  logic [63:0] bist_write_data;
  logic memory_blocked;

  // high during reset and for the first cycle after it, so the fill starts at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_request <= 1'b1;
    end else begin
      fill_request <= 1'b0;
    end
  end

  assign memory_blocked = bist_busy || fill_request || pin_bist_start;

  // macro accesses, in cycles after the command: u_coef0 read 2, 3 and write 9, 12, u_coef1 read 3, 4
  // and write 10, 13, u_hist 2 to 5, u_grad 13, 14 (read bins 2). each macro uses a cycle modulo 4
  // at most once, so bins on the 4-cycle grid never meet on a port, and bins 11 cycles apart never do
  logic        coef0_enable;
  logic        coef0_write;
  logic [7:0]  coef0_address;
  logic        coef0_enable_next;
  logic        coef0_write_next;
  logic [7:0]  coef0_address_next;
  logic        coef1_enable;
  logic        coef1_write;
  logic [7:0]  coef1_address;
  logic        coef1_enable_next;
  logic        coef1_write_next;
  logic [7:0]  coef1_address_next;
  logic        hist_enable;
  logic        hist_write;
  logic [7:0]  hist_address;
  logic [63:0] hist_write_data;
  logic [63:0] hist_write_mask;
  logic        hist_enable_next;
  logic        hist_write_next;
  logic [7:0]  hist_address_next;
  logic        grad_enable;
  logic        grad_write;
  logic [7:0]  grad_address;
  logic        grad_enable_next;
  logic        grad_write_next;
  logic [7:0]  grad_address_next;

  always_comb begin
    coef0_enable_next = 1'b1;
    coef0_write_next = 1'b0;
    coef0_address_next = coef0_address;
    if (filter_at[1] || update_at[1] || (correct_at[1] && pin_segment == 2'd0)) begin
      coef0_address_next = {pin_pair, pin_bin, 1'b0};
    end else if (filter_at[2] || update_at[2] || (correct_at[2] && segment_early == 2'd1)) begin
      coef0_address_next = {pair_early, bin_early, 1'b1};
    end else if (update_at[8] || clear_at[8] || (correct_at[8] && segment_middle == 2'd0)) begin
      coef0_write_next = 1'b1;
      coef0_address_next = {pair_middle, bin_middle, 1'b0};
    end else if (update_at[11] || clear_at[11] || (correct_at[11] && segment_late == 2'd1)) begin
      coef0_write_next = 1'b1;
      coef0_address_next = {pair_late, bin_late, 1'b1};
    end else begin
      coef0_enable_next = 1'b0;
    end
  end

  always_comb begin
    coef1_enable_next = 1'b1;
    coef1_write_next = 1'b0;
    coef1_address_next = coef1_address;
    if (filter_at[2] || update_at[2] || (correct_at[2] && segment_early == 2'd2)) begin
      coef1_address_next = {pair_early, bin_early, 1'b0};
    end else if (filter_at[3] || update_at[3] || (correct_at[3] && segment_early == 2'd3)) begin
      coef1_address_next = {pair_early, bin_early, 1'b1};
    end else if (update_at[9] || clear_at[9] || (correct_at[9] && segment_middle == 2'd2)) begin
      coef1_write_next = 1'b1;
      coef1_address_next = {pair_middle, bin_middle, 1'b0};
    end else if (update_at[12] || clear_at[12] || (correct_at[12] && segment_late == 2'd3)) begin
      coef1_write_next = 1'b1;
      coef1_address_next = {pair_late, bin_late, 1'b1};
    end else begin
      coef1_enable_next = 1'b0;
    end
  end

  always_comb begin
    hist_enable_next = 1'b1;
    hist_write_next = 1'b0;
    hist_address_next = hist_address;
    if (filter_at[1] || update_at[1]) begin
      hist_address_next = {pin_pair, pin_bin, pin_segment[1]};
    end else if (filter_at[2] || update_at[2]) begin
      hist_address_next = {pair_early, bin_early, ~segment_early[1]};
    end else if (filter_at[3]) begin
      hist_write_next = 1'b1;
      hist_address_next = {pair_early, bin_early, segment_early[1]};
    end else if (clear_at[3] || clear_at[4]) begin
      hist_write_next = 1'b1;
      hist_address_next = {pair_early, bin_early, clear_at[4]};
    end else begin
      hist_enable_next = 1'b0;
    end
  end

  always_comb begin
    grad_enable_next = 1'b1;
    grad_write_next = 1'b0;
    grad_address_next = grad_address;
    if (read_at[1]) begin
      grad_address_next = {pin_segment[0], pin_pair, pin_bin};
    end else if (update_at[12]) begin
      grad_write_next = 1'b1;
      grad_address_next = {segment_late[0], pair_late, bin_late};
    end else if (clear_at[12] || clear_at[13]) begin
      grad_write_next = 1'b1;
      grad_address_next = {clear_at[13], pair_late, bin_late};
    end else begin
      grad_enable_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0_enable <= 1'b0;
      coef0_write <= 1'b0;
      coef0_address <= 8'd0;
      coef1_enable <= 1'b0;
      coef1_write <= 1'b0;
      coef1_address <= 8'd0;
      hist_enable <= 1'b0;
      hist_write <= 1'b0;
      hist_address <= 8'd0;
      grad_enable <= 1'b0;
      grad_write <= 1'b0;
      grad_address <= 8'd0;
    end else begin
      coef0_enable <= coef0_enable_next && !memory_blocked;
      coef0_write <= coef0_write_next;
      coef0_address <= coef0_address_next;
      coef1_enable <= coef1_enable_next && !memory_blocked;
      coef1_write <= coef1_write_next;
      coef1_address <= coef1_address_next;
      hist_enable <= hist_enable_next && !memory_blocked;
      hist_write <= hist_write_next;
      hist_address <= hist_address_next;
      grad_enable <= grad_enable_next && !memory_blocked;
      grad_write <= grad_write_next;
      grad_address <= grad_address_next;
    end
  end

  // history write: the new slot of a filter bin, or zeros for a clear
  logic hist_write_clock;

  fdec_clock_gate u_gate_hist_write (
    .clk(clk),
    .enable(hist_write_load),
    .test_enable(scan_en),
    .gated_clk(hist_write_clock)
  );

  always_ff @(posedge hist_write_clock) begin
    if (filter_at[3]) begin
      hist_write_data <= {value_im[15:0], value_re[15:0], value_im[15:0], value_re[15:0]};
      hist_write_mask <= segment_early[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}};
    end else begin
      hist_write_data <= '0;
      hist_write_mask <= '1;
    end
  end

  // macros, every read registered at the macro
  logic [47:0] coef0_dout;
  logic [47:0] coef1_dout;
  logic [63:0] hist_dout;
  logic [47:0] grad_dout;
  logic [47:0] coef0_read_data;
  logic [47:0] coef1_read_data;
  logic [63:0] hist_read_data;
  logic [47:0] grad_read_data;
  logic [47:0] coef0_write_data;
  logic [47:0] coef1_write_data;
  logic [47:0] grad_write_data;

  fdec_sram_256x48 u_coef0 (
    .clk(clk),
    .enable(coef0_enable),
    .write(coef0_write),
    .address(coef0_address),
    .write_data(coef0_write_data),
    .write_mask({48{1'b1}}),
    .read_data(coef0_dout),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data[47:0])
  );

  fdec_sram_256x48 u_coef1 (
    .clk(clk),
    .enable(coef1_enable),
    .write(coef1_write),
    .address(coef1_address),
    .write_data(coef1_write_data),
    .write_mask({48{1'b1}}),
    .read_data(coef1_dout),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data[47:0])
  );

  fdec_sram_256x64 u_hist (
    .clk(clk),
    .enable(hist_enable),
    .write(hist_write),
    .address(hist_address),
    .write_data(hist_write_data),
    .write_mask(hist_write_mask),
    .read_data(hist_dout),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  fdec_sram_256x48 u_grad (
    .clk(clk),
    .enable(grad_enable),
    .write(grad_write),
    .address(grad_address),
    .write_data(grad_write_data),
    .write_mask({48{1'b1}}),
    .read_data(grad_dout),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data[47:0])
  );

  // Read registers. A macro output changes only after a read, functional or BIST, so each register
  // loads in the cycle after one and holds the same word as an ungated one would. The strobes have no
  // reset because a load they add is harmless and one they lost at a reset would not be.
  logic coef0_read_load;
  logic coef1_read_load;
  logic hist_read_load;
  logic grad_read_load;
  logic bist_read_strobe;

  assign bist_read_strobe = bist_memory_enable && bist_read;

  always_ff @(posedge clk) begin
    coef0_read_load <= bist_enable ? bist_read_strobe : coef0_enable && !coef0_write;
    coef1_read_load <= bist_enable ? bist_read_strobe : coef1_enable && !coef1_write;
    hist_read_load <= bist_enable ? bist_read_strobe : hist_enable && !hist_write;
    grad_read_load <= bist_enable ? bist_read_strobe : grad_enable && !grad_write;
  end

  logic coef0_read_clock;
  logic coef1_read_clock;
  logic hist_read_clock;
  logic grad_read_clock;

  fdec_clock_gate u_gate_coef0_read (
    .clk(clk),
    .enable(coef0_read_load),
    .test_enable(scan_en),
    .gated_clk(coef0_read_clock)
  );

  fdec_clock_gate u_gate_coef1_read (
    .clk(clk),
    .enable(coef1_read_load),
    .test_enable(scan_en),
    .gated_clk(coef1_read_clock)
  );

  fdec_clock_gate u_gate_hist_read (
    .clk(clk),
    .enable(hist_read_load),
    .test_enable(scan_en),
    .gated_clk(hist_read_clock)
  );

  fdec_clock_gate u_gate_grad_read (
    .clk(clk),
    .enable(grad_read_load),
    .test_enable(scan_en),
    .gated_clk(grad_read_clock)
  );

  always_ff @(posedge coef0_read_clock) begin
    coef0_read_data <= coef0_dout;
  end

  always_ff @(posedge coef1_read_clock) begin
    coef1_read_data <= coef1_dout;
  end

  always_ff @(posedge hist_read_clock) begin
    hist_read_data <= hist_dout;
  end

  always_ff @(posedge grad_read_clock) begin
    grad_read_data <= grad_dout;
  end

  // macro order {u_grad, u_hist, u_coef1, u_coef0}, the 48-bit macros zero-extended
  localparam logic [255:0] BIST_COMPARE_MASK = {
    16'h0, {48{1'b1}},
    {64{1'b1}},
    16'h0, {48{1'b1}},
    16'h0, {48{1'b1}}
  };

  fdec_bist_march #(
    .MACROS(4),
    .WIDTH(64),
    .COMPARE_MASK(BIST_COMPARE_MASK)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .start_fill(fill_request),
    .start_march(pin_bist_start),
    .busy(bist_busy),
    .fill_done(fill_done),
    .march_done(march_done),
    .fail(march_fail),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_data({16'h0, grad_read_data, hist_read_data, 16'h0, coef1_read_data, 16'h0, coef0_read_data})
  );

  // arithmetic
  logic signed [17:0] filter_re;
  logic signed [17:0] filter_im;
  logic signed [17:0] read_re;
  logic signed [17:0] read_im;

  fdec_lane_datapath #(
    .MULTIPLIERS(MULTIPLIERS)
  ) u_datapath (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .filter_at(filter_at),
    .update_at(update_at),
    .correct_at(correct_at),
    .clear_at(clear_at),
    .read_at(read_at),
    .segment_early(segment_early),
    .segment_middle(segment_middle),
    .segment_late(segment_late),
    .value_re(value_re),
    .value_im(value_im),
    .mu_shift(mu_shift),
    .coef0_read_data(coef0_read_data),
    .coef1_read_data(coef1_read_data),
    .hist_read_data(hist_read_data),
    .grad_read_data(grad_read_data),
    .coef0_write_data(coef0_write_data),
    .coef1_write_data(coef1_write_data),
    .grad_write_data(grad_write_data),
    .filter_re(filter_re),
    .filter_im(filter_im),
    .read_re(read_re),
    .read_im(read_im)
  );

  // output pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_out_valid <= 1'b0;
      bin_out_re <= 18'd0;
      bin_out_im <= 18'd0;
      status_init_done <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      bin_out_valid <= filter_at[11] || read_at[5];
      if (read_at[5]) begin
        bin_out_re <= read_re;
        bin_out_im <= read_im;
      end else if (filter_at[11]) begin
        bin_out_re <= filter_re;
        bin_out_im <= filter_im;
      end
      status_init_done <= fill_done && !bist_busy;
      bist_done <= march_done;
      bist_fail <= march_fail;
    end
  end

  // latency and cadence checks
  logic port_filter;
  logic port_read;
  logic port_other;
  logic [LANE_FILTER_LATENCY:1] filter_trace;
  logic [LANE_READ_LATENCY:1] read_trace;
  logic [4:0] since_other;

  assign port_filter = bin_in_valid && bin_in_kind == KIND_FILTER;
  assign port_read = bin_in_valid && bin_in_kind == KIND_READ;
  assign port_other = bin_in_valid && (bin_in_kind == KIND_FILTER || bin_in_kind == KIND_UPDATE
                      || bin_in_kind == KIND_CORRECT || bin_in_kind == KIND_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_trace <= '0;
      read_trace <= '0;
      since_other <= 5'd16;
    end else begin
      filter_trace <= {filter_trace[LANE_FILTER_LATENCY-1:1], port_filter};
      read_trace <= {read_trace[LANE_READ_LATENCY-1:1], port_read};
      since_other <= port_other ? 5'd1 : (since_other == 5'd16 ? 5'd16 : since_other + 5'd1);
      filter_latency_check: assert (!filter_trace[LANE_FILTER_LATENCY] || bin_out_valid);
      read_latency_check: assert (!read_trace[LANE_READ_LATENCY] || bin_out_valid);
      output_source_check: assert (!bin_out_valid || filter_trace[LANE_FILTER_LATENCY] || read_trace[LANE_READ_LATENCY]);
      // bins on a 4-cycle grid, or far enough apart that no macro access can meet
      bin_spacing_check: assert (!port_other || since_other == 5'd4 || since_other == 5'd8 || since_other >= 5'd11);
    end
  end

  // spare cells for changes by metal, placed on a grid by the placement stage
  for (genvar g = 0; g < SPARE_GROUPS_LANE; g++) begin : g_spare
    (* keep *) fdec_spare_group u_spare (
      .clk(clk),
      .rst_n(rst_n)
    );
  end

endmodule
