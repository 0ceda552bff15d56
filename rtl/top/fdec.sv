module fdec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_valid,
  input  logic [2:0]  ref_pair,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,
  output logic        ref_ready,
  input  logic        rcv_valid,
  input  logic [2:0]  rcv_pair,
  input  logic [15:0] rcv_i,
  input  logic [15:0] rcv_q,
  output logic        rcv_ready,
  output logic        res_valid,
  output logic [2:0]  res_pair,
  output logic [15:0] res_i,
  output logic [15:0] res_q,
  input  logic        res_ready,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        tap_select,
  input  logic        tap_capture,
  input  logic        tap_shift,
  input  logic        tap_update,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  import fdec_pkg::*;

  localparam int READ_BUFFER_WORDS = 12;
  localparam int READ_ADDRESS_WIDTH = $clog2(READ_BUFFER_WORDS);

  // test data register
  logic scan_enable;
  logic test_mode;
  logic bist_start_tck;
  logic bist_done;
  logic bist_fail_any;

  fdec_tdr u_tdr (
    .tck(tck),
    .tap_rst_n(tap_rst_n),
    .tap_select(tap_select),
    .tap_capture(tap_capture),
    .tap_shift(tap_shift),
    .tap_update(tap_update),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .bist_start(bist_start_tck),
    .bist_done(bist_done),
    .bist_fail(bist_fail_any)
  );

  // clocks and resets
  logic reg_clock;
  logic core_rst_n;
  logic core_reg_rst_n;
  logic reg_rst_sync_n;
  logic reg_core_rst_n;

  fdec_clock_mux u_reg_clock_mux (
    .clk_functional(reg_clk),
    .clk_test(clk),
    .select_test(test_mode),
    .clk_out(reg_clock)
  );

  fdec_reset_ctrl u_reset_ctrl (
    .clk(clk),
    .reg_clock(reg_clock),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .core_reg_rst_n(core_reg_rst_n),
    .reg_rst_sync_n(reg_rst_sync_n),
    .reg_core_rst_n(reg_core_rst_n)
  );

  // register port and bank
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic        control_enable;
  logic [3:0]  mu_shift;
  logic [7:0]  clear_request;
  logic [7:0]  adapt;
  logic [7:0]  clear_pending;
  logic        block_started;
  logic        memory_ready;
  logic        bist_busy;
  logic [17:0] bist_result;
  logic        residual_held;

  fdec_reg_port u_reg_port (
    .reg_clock(reg_clock),
    .reg_rst_sync_n(reg_rst_sync_n),
    .reg_core_rst_n(reg_core_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_reg_rst_n(core_reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data)
  );

  fdec_reg_bank u_reg_bank (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_enable(scan_enable),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .control_enable(control_enable),
    .mu_shift(mu_shift),
    .clear_request(clear_request),
    .adapt(adapt),
    .init_done(memory_ready),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail_any(bist_fail_any),
    .bist_result(bist_result),
    .clear_pending(clear_pending),
    .block_started(block_started),
    .residual_held(residual_held)
  );

  // memory controller
  logic [3:0]  lane_init_done;
  logic [3:0]  lane_bist_done;
  logic [15:0] lane_bist_fail;
  logic        lane_bist_start;
  logic        functional_hold;
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic [63:0] bist_write_data;
  logic [63:0] reference_read_data;
  logic [63:0] received_read_data;
  logic [63:0] reference_macro_data;
  logic [63:0] received_macro_data;

  fdec_mem_ctrl u_mem_ctrl (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .test_enable(scan_enable),
    .bist_start_tck(bist_start_tck),
    .lane_init_done(lane_init_done),
    .lane_bist_done(lane_bist_done),
    .lane_bist_fail(lane_bist_fail),
    .lane_bist_start(lane_bist_start),
    .memory_ready(memory_ready),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail_any(bist_fail_any),
    .bist_result(bist_result),
    .functional_hold(functional_hold),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_data_ref(reference_read_data),
    .bist_read_data_rcv(received_read_data)
  );

  // scheduler
  logic [3:0]  cfg_mu_shift;
  logic [7:0]  reference_complete;
  logic [15:0] received_full;
  logic [7:0]  pair_parity;
  logic        block_start;
  logic [2:0]  block_pair;
  logic        block_parity;
  logic        slot_start;
  logic [4:0]  slot_transform;
  logic        slot_parity;
  logic        received_read_start;
  logic [2:0]  received_read_pair;
  logic        received_read_half;
  logic        error_start;
  logic [2:0]  error_start_pair;
  logic        error_start_half;
  logic        traffic_start;
  bin_kind_t   traffic_kind;
  logic [2:0]  traffic_pair;
  logic [1:0]  traffic_segment;
  logic        filter_start;
  logic        grad_read_start;
  logic [2:0]  grad_read_pair;
  logic [1:0]  grad_read_segment;
  logic        tail_start;
  logic        bin_data_pass;

  fdec_scheduler #(
    .READ_BUFFER_WORDS(READ_BUFFER_WORDS)
  ) u_scheduler (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_enable),
    .memory_ready(memory_ready),
    .control_enable(control_enable),
    .mu_shift(mu_shift),
    .clear_request(clear_request),
    .adapt(adapt),
    .clear_pending(clear_pending),
    .block_started(block_started),
    .cfg_mu_shift(cfg_mu_shift),
    .reference_complete(reference_complete),
    .received_full(received_full),
    .pair_parity(pair_parity),
    .block_start(block_start),
    .block_pair(block_pair),
    .block_parity(block_parity),
    .slot_start(slot_start),
    .slot_transform(slot_transform),
    .slot_parity(slot_parity),
    .received_read_start(received_read_start),
    .received_read_pair(received_read_pair),
    .received_read_half(received_read_half),
    .error_start(error_start),
    .error_pair(error_start_pair),
    .error_half(error_start_half),
    .traffic_start(traffic_start),
    .traffic_kind(traffic_kind),
    .traffic_pair(traffic_pair),
    .traffic_segment(traffic_segment),
    .filter_start(filter_start),
    .grad_read_start(grad_read_start),
    .grad_read_pair(grad_read_pair),
    .grad_read_segment(grad_read_segment),
    .tail_start(tail_start),
    .bin_data_pass(bin_data_pass)
  );

  // reference input and ring
  logic        reference_head_valid;
  logic [2:0]  reference_head_pair;
  logic [15:0] reference_head_i;
  logic [15:0] reference_head_q;
  logic        reference_head_loaded;
  logic        reference_head_pop;
  logic        reference_enable;
  logic        reference_write;
  logic [7:0]  reference_address;
  logic [63:0] reference_write_data;
  logic [63:0] reference_write_mask;

  fdec_ingress u_ref_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(functional_hold),
    .in_valid(ref_valid),
    .in_pair(ref_pair),
    .in_i(ref_i),
    .in_q(ref_q),
    .in_ready(ref_ready),
    .head_valid(reference_head_valid),
    .head_pair(reference_head_pair),
    .head_i(reference_head_i),
    .head_q(reference_head_q),
    .head_loaded(reference_head_loaded),
    .head_pop(reference_head_pop)
  );

  fdec_ref_control u_ref_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_enable),
    .hold(functional_hold),
    .head_valid(reference_head_valid),
    .head_pair(reference_head_pair),
    .head_i(reference_head_i),
    .head_q(reference_head_q),
    .head_loaded(reference_head_loaded),
    .head_pop(reference_head_pop),
    .pair_parity(pair_parity),
    .block_start(block_start),
    .block_pair(block_pair),
    .reference_complete(reference_complete),
    .memory_enable(reference_enable),
    .memory_write(reference_write),
    .memory_address(reference_address),
    .memory_write_data(reference_write_data),
    .memory_write_mask(reference_write_mask),
    .memory_read_data(reference_macro_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_read(bist_read),
    .read_data(reference_read_data)
  );

  fdec_sram_256x64 u_ref_buf (
    .clk(clk),
    .enable(reference_enable),
    .write(reference_write),
    .address(reference_address),
    .write_data(reference_write_data),
    .write_mask(reference_write_mask),
    .read_data(reference_macro_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // received input and buffer
  logic        received_head_valid;
  logic [2:0]  received_head_pair;
  logic [15:0] received_head_i;
  logic [15:0] received_head_q;
  logic        received_head_pop;
  logic        error_read;
  logic        error_write;
  logic        error_busy;
  logic [2:0]  error_pair;
  logic        error_half;
  logic [3:0]  error_word;
  logic [63:0] error_data;
  logic        error_done;
  logic        egress_request;
  logic [2:0]  egress_pair;
  logic        egress_half;
  logic [3:0]  egress_word;
  logic        egress_grant;
  logic        egress_done;
  logic [2:0]  egress_done_pair;
  logic        egress_done_half;
  logic        received_enable;
  logic        received_write;
  logic [7:0]  received_address;
  logic [63:0] received_write_data;
  logic [63:0] received_write_mask;

  fdec_ingress u_rcv_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .hold(functional_hold),
    .in_valid(rcv_valid),
    .in_pair(rcv_pair),
    .in_i(rcv_i),
    .in_q(rcv_q),
    .in_ready(rcv_ready),
    .head_valid(received_head_valid),
    .head_pair(received_head_pair),
    .head_i(received_head_i),
    .head_q(received_head_q),
    .head_loaded(),
    .head_pop(received_head_pop)
  );

  fdec_rcv_control u_rcv_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_enable),
    .hold(functional_hold),
    .head_valid(received_head_valid),
    .head_pair(received_head_pair),
    .head_i(received_head_i),
    .head_q(received_head_q),
    .head_pop(received_head_pop),
    .block_start(block_start),
    .block_pair(block_pair),
    .block_half(block_parity),
    .received_full(received_full),
    .transform_read_start(received_read_start),
    .transform_read_pair(received_read_pair),
    .transform_read_half(received_read_half),
    .error_read(error_read),
    .error_write(error_write),
    .error_busy(error_busy),
    .error_pair(error_pair),
    .error_half(error_half),
    .error_word(error_word),
    .error_data(error_data),
    .egress_request(egress_request),
    .egress_pair(egress_pair),
    .egress_half(egress_half),
    .egress_word(egress_word),
    .egress_grant(egress_grant),
    .egress_done(egress_done),
    .egress_done_pair(egress_done_pair),
    .egress_done_half(egress_done_half),
    .memory_enable(received_enable),
    .memory_write(received_write),
    .memory_address(received_address),
    .memory_write_data(received_write_data),
    .memory_write_mask(received_write_mask),
    .memory_read_data(received_macro_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_read(bist_read),
    .read_data(received_read_data)
  );

  fdec_sram_256x64 u_rcv_buf (
    .clk(clk),
    .enable(received_enable),
    .write(received_write),
    .address(received_address),
    .write_data(received_write_data),
    .write_mask(received_write_mask),
    .read_data(received_macro_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data)
  );

  // transform core and its input
  logic [5:0]                    spectrum_read_address_ahead;
  logic [35:0]                   spectrum_read_data;
  logic [READ_ADDRESS_WIDTH-1:0] grad_read_address_ahead;
  logic        grad_take;
  logic [35:0]                   grad_read_data;
  logic [4:0]                    tail_read_address_ahead;
  logic [35:0]                   tail_read_data;
  logic                          core_in_valid;
  logic                          core_in_first;
  logic                          core_in_inverse;
  logic signed [17:0]            core_in_re;
  logic signed [17:0]            core_in_im;
  logic                          core_out_valid;
  logic                          core_out_first;
  logic                          core_out_inverse;
  logic signed [17:0]            core_out_re;
  logic signed [17:0]            core_out_im;

  fdec_transform_feed #(
    .READ_BUFFER_WORDS(READ_BUFFER_WORDS)
  ) u_transform_feed (
    .clk(clk),
    .rst_n(core_rst_n),
    .slot_start(slot_start),
    .slot_transform(slot_transform),
    .slot_parity(slot_parity),
    .reference_data(reference_read_data),
    .received_data(received_read_data),
    .spectrum_address_ahead(spectrum_read_address_ahead),
    .spectrum_data(spectrum_read_data),
    .grad_address_ahead(grad_read_address_ahead),
    .grad_take(grad_take),
    .grad_data(grad_read_data),
    .tail_address_ahead(tail_read_address_ahead),
    .tail_data(tail_read_data),
    .core_valid(core_in_valid),
    .core_first(core_in_first),
    .core_inverse(core_in_inverse),
    .core_re(core_in_re),
    .core_im(core_in_im)
  );

  fdec_fft_core u_fft_core (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(core_in_valid),
    .in_first(core_in_first),
    .in_inverse(core_in_inverse),
    .in_re(core_in_re),
    .in_im(core_in_im),
    .out_valid(core_out_valid),
    .out_first(core_out_first),
    .out_inverse(core_out_inverse),
    .out_re(core_out_re),
    .out_im(core_out_im)
  );

  // bins to and from the lanes
  // A frozen block's UPDATE and CORRECT bins go out as zero, ahead of the fan-out to the lane buses.
  logic [17:0] command_re;
  logic [17:0] command_im;

  assign command_re = core_out_re & {18{bin_data_pass}};
  assign command_im = core_out_im & {18{bin_data_pass}};

  logic [3:0]  command_valid;
  bin_kind_t   command_kind [4];
  logic [2:0]  command_pair [4];
  logic [3:0]  command_bin [4];
  logic [1:0]  command_segment [4];
  logic [3:0]  result_valid;
  logic [17:0] result_re [4];
  logic [17:0] result_im [4];
  logic        spectrum_write;
  logic [5:0]  spectrum_write_address;
  logic [35:0] spectrum_write_data;
  logic        grad_write;
  logic [READ_ADDRESS_WIDTH-1:0] grad_write_address;
  logic [35:0] grad_write_data;
  logic        tail_write;
  logic [4:0]  tail_write_address;
  logic [35:0] tail_write_data;

  fdec_bin_router #(
    .READ_BUFFER_WORDS(READ_BUFFER_WORDS)
  ) u_bin_router (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_enable),
    .hold(functional_hold),
    .traffic_start(traffic_start),
    .traffic_kind(traffic_kind),
    .traffic_pair(traffic_pair),
    .traffic_segment(traffic_segment),
    .filter_start(filter_start),
    .grad_read_start(grad_read_start),
    .grad_read_pair(grad_read_pair),
    .grad_read_segment(grad_read_segment),
    .tail_start(tail_start),
    .core_valid(core_out_valid),
    .core_first(core_out_first),
    .core_inverse(core_out_inverse),
    .core_re(core_out_re),
    .core_im(core_out_im),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_pair(command_pair),
    .command_bin(command_bin),
    .command_segment(command_segment),
    .return_valid(result_valid),
    .return_re(result_re),
    .return_im(result_im),
    .spectrum_write(spectrum_write),
    .spectrum_address(spectrum_write_address),
    .spectrum_data(spectrum_write_data),
    .grad_write(grad_write),
    .grad_address(grad_write_address),
    .grad_data(grad_write_data),
    .tail_write(tail_write),
    .tail_address(tail_write_address),
    .tail_data(tail_write_data)
  );

  // reorder buffers
  fdec_reorder_buffer #(
    .WORDS(64),
    .WIDTH(36),
    .DECODED_READ(1'b1)
  ) u_spectrum_buffer (
    .clk(clk),
    .test_enable(scan_enable),
    .write_enable(spectrum_write),
    .write_address(spectrum_write_address),
    .write_data(spectrum_write_data),
    .read_address_ahead(spectrum_read_address_ahead),
    .read_data(spectrum_read_data)
  );

  fdec_reorder_buffer #(
    .WORDS(32),
    .WIDTH(36)
  ) u_tail_buffer (
    .clk(clk),
    .test_enable(scan_enable),
    .write_enable(tail_write),
    .write_address(tail_write_address),
    .write_data(tail_write_data),
    .read_address_ahead(tail_read_address_ahead),
    .read_data(tail_read_data)
  );

  fdec_reorder_buffer #(
    .WORDS(READ_BUFFER_WORDS),
    .WIDTH(36)
  ) u_grad_buffer (
    .clk(clk),
    .test_enable(scan_enable),
    .write_enable(grad_write),
    .write_address(grad_write_address),
    .write_data(grad_write_data),
    .read_address_ahead(grad_read_address_ahead),
    .read_data(grad_read_data)
  );

  // The READ return buffer has only a few cycles of margin, set by the phase of the CORRECT window
  // that holds READs back: each word must be written no later than the cycle its address is read.
  // While the memories are held (BIST) the lanes return nothing and the buffer's contents are void.
  logic [4:0] grad_fill;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      grad_fill <= '0;
    end else begin
      grad_fill <= grad_fill + 5'(grad_write) - 5'(grad_take);
      grad_written_check: assert (!grad_take || grad_fill != 5'd0 || grad_write || functional_hold);
      grad_overrun_check: assert (grad_fill <= 5'(READ_BUFFER_WORDS) || functional_hold);
    end
  end

  // error and residual
  fdec_error_unit u_error_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_enable),
    .start(error_start),
    .start_pair(error_start_pair),
    .start_half(error_start_half),
    .echo_re(core_out_re),
    .echo_im(core_out_im),
    .received_data(received_read_data),
    .read_request(error_read),
    .write_request(error_write),
    .port_busy(error_busy),
    .pair(error_pair),
    .half(error_half),
    .word(error_word),
    .write_data(error_data),
    .block_done(error_done)
  );

  fdec_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_enable),
    .hold(functional_hold),
    .push(error_done),
    .push_pair(error_pair),
    .push_half(error_half),
    .read_request(egress_request),
    .read_pair(egress_pair),
    .read_half(egress_half),
    .read_word(egress_word),
    .read_grant(egress_grant),
    .received_data(received_read_data),
    .res_valid(res_valid),
    .res_pair(res_pair),
    .res_i(res_i),
    .res_q(res_q),
    .res_ready(res_ready),
    .done(egress_done),
    .done_pair(egress_done_pair),
    .done_half(egress_done_half)
  );

  // lanes
  logic                lane_in_valid [4];
  bin_kind_t           lane_in_kind [4];
  logic [2:0]          lane_in_pair [4];
  logic [3:0]          lane_in_bin [4];
  logic [1:0]          lane_in_seg [4];
  logic [17:0]         lane_in_re [4];
  logic [17:0]         lane_in_im [4];
  logic [3:0]          lane_mu_shift [4];
  logic                lane_start [4];
  logic                lane_out_valid [4];
  logic [17:0]         lane_out_re [4];
  logic [17:0]         lane_out_im [4];
  logic                lane_status_init_done [4];
  logic                lane_status_bist_done [4];
  logic [3:0]          lane_status_bist_fail [4];
  logic                lane_init_sample [4];
  logic                lane_done_sample [4];
  logic [3:0]          lane_fail_sample [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_bus
    fdec_lane_bus u_lane_bus (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(scan_enable),
      .command_valid(command_valid[lane]),
      .command_kind(command_kind[lane]),
      .command_pair(command_pair[lane]),
      .command_bin(command_bin[lane]),
      .command_segment(command_segment[lane]),
      .command_re(command_re),
      .command_im(command_im),
      .mu_shift(cfg_mu_shift),
      .bist_start(lane_bist_start),
      .result_valid(result_valid[lane]),
      .result_re(result_re[lane]),
      .result_im(result_im[lane]),
      .init_done(lane_init_sample[lane]),
      .bist_done(lane_done_sample[lane]),
      .bist_fail(lane_fail_sample[lane]),
      .bin_in_valid(lane_in_valid[lane]),
      .bin_in_kind(lane_in_kind[lane]),
      .bin_in_pair(lane_in_pair[lane]),
      .bin_in_bin(lane_in_bin[lane]),
      .bin_in_seg(lane_in_seg[lane]),
      .bin_in_re(lane_in_re[lane]),
      .bin_in_im(lane_in_im[lane]),
      .cfg_mu_shift(lane_mu_shift[lane]),
      .lane_bist_start(lane_start[lane]),
      .bin_out_valid(lane_out_valid[lane]),
      .bin_out_re(lane_out_re[lane]),
      .bin_out_im(lane_out_im[lane]),
      .status_init_done(lane_status_init_done[lane]),
      .lane_bist_done(lane_status_bist_done[lane]),
      .lane_bist_fail(lane_status_bist_fail[lane])
    );

    assign lane_init_done[lane] = lane_init_sample[lane];
    assign lane_bist_done[lane] = lane_done_sample[lane];
    assign lane_bist_fail[4*lane+3:4*lane] = lane_fail_sample[lane];
  end

  fdec_lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_enable),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .bin_in_valid(lane_in_valid[0]),
    .bin_in_kind(lane_in_kind[0]),
    .bin_in_pair(lane_in_pair[0]),
    .bin_in_bin(lane_in_bin[0]),
    .bin_in_seg(lane_in_seg[0]),
    .bin_in_re(lane_in_re[0]),
    .bin_in_im(lane_in_im[0]),
    .cfg_mu_shift(lane_mu_shift[0]),
    .bin_out_valid(lane_out_valid[0]),
    .bin_out_re(lane_out_re[0]),
    .bin_out_im(lane_out_im[0]),
    .status_init_done(lane_status_init_done[0]),
    .bist_start(lane_start[0]),
    .bist_done(lane_status_bist_done[0]),
    .bist_fail(lane_status_bist_fail[0])
  );

  fdec_lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_enable),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .bin_in_valid(lane_in_valid[1]),
    .bin_in_kind(lane_in_kind[1]),
    .bin_in_pair(lane_in_pair[1]),
    .bin_in_bin(lane_in_bin[1]),
    .bin_in_seg(lane_in_seg[1]),
    .bin_in_re(lane_in_re[1]),
    .bin_in_im(lane_in_im[1]),
    .cfg_mu_shift(lane_mu_shift[1]),
    .bin_out_valid(lane_out_valid[1]),
    .bin_out_re(lane_out_re[1]),
    .bin_out_im(lane_out_im[1]),
    .status_init_done(lane_status_init_done[1]),
    .bist_start(lane_start[1]),
    .bist_done(lane_status_bist_done[1]),
    .bist_fail(lane_status_bist_fail[1])
  );

  fdec_lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_enable),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .bin_in_valid(lane_in_valid[2]),
    .bin_in_kind(lane_in_kind[2]),
    .bin_in_pair(lane_in_pair[2]),
    .bin_in_bin(lane_in_bin[2]),
    .bin_in_seg(lane_in_seg[2]),
    .bin_in_re(lane_in_re[2]),
    .bin_in_im(lane_in_im[2]),
    .cfg_mu_shift(lane_mu_shift[2]),
    .bin_out_valid(lane_out_valid[2]),
    .bin_out_re(lane_out_re[2]),
    .bin_out_im(lane_out_im[2]),
    .status_init_done(lane_status_init_done[2]),
    .bist_start(lane_start[2]),
    .bist_done(lane_status_bist_done[2]),
    .bist_fail(lane_status_bist_fail[2])
  );

  fdec_lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_enable),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .bin_in_valid(lane_in_valid[3]),
    .bin_in_kind(lane_in_kind[3]),
    .bin_in_pair(lane_in_pair[3]),
    .bin_in_bin(lane_in_bin[3]),
    .bin_in_seg(lane_in_seg[3]),
    .bin_in_re(lane_in_re[3]),
    .bin_in_im(lane_in_im[3]),
    .cfg_mu_shift(lane_mu_shift[3]),
    .bin_out_valid(lane_out_valid[3]),
    .bin_out_re(lane_out_re[3]),
    .bin_out_im(lane_out_im[3]),
    .status_init_done(lane_status_init_done[3]),
    .bist_start(lane_start[3]),
    .bist_done(lane_status_bist_done[3]),
    .bist_fail(lane_status_bist_fail[3])
  );

  // the top's own chains are stitched at synthesis
  assign scan_out[15:8] = '0;

  // STATUS bit 4, residual held: set at an edge that finds a residual offered and refused, cleared only
  // by rst_n (reg_rst_n leaves it). It captures from the res_ready port, so it is a port register: it
  // stays on the free clock tree and the placement keeps it among the residual port registers.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      residual_held <= 1'b0;
    end else if (res_valid && !res_ready) begin
      residual_held <= 1'b1;
    end
  end

  // spare cells for changes by metal, placed on a grid by the placement stage
  for (genvar g = 0; g < SPARE_GROUPS_TOP; g++) begin : g_spare
    (* keep *) fdec_spare_group u_spare (
      .clk(clk),
      .rst_n(core_rst_n)
    );
  end

endmodule
