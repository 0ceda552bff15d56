// read faults that the macro models apply, one entry a macro in the order of bist_fail
package fdec_lane_extra_fault;
  logic armed [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int bit_index [4] = '{0, 0, 0, 0};
  int address [4] = '{-1, -1, -1, -1};
  int models = 0;
endpackage

module fdec_lane_extra_tb;
  import fdec_pkg::*;

  localparam int BINS = 16;
  localparam int FILL_CYCLES = 262;
  localparam int MARCH_CYCLES = 2564;
  localparam int TAKEOVER_CYCLES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int FILTER_LATENCY = 12;
  localparam int READ_LATENCY = 6;
  localparam int MU_SHIFT = 4;
  localparam int PIPE = 32;
  localparam int WATCHDOG_CYCLES = 200000;
  // after march element 4 has read the top address, before element 5 reaches it
  localparam int LATE_FAULT_CYCLES = 2100;
  // The fill blocks macro accesses presented up to 261 cycles after the release, so the last bin of a
  // fill sequence that writes at stage 13 comes 248 cycles after it and one that writes at 14 at 247.
  localparam int FILL_LAST_UPDATE = 248;
  localparam int FILL_LAST_CLEAR = 247;

  // clock and reset
  real clk_period = 6.666;
  logic clk = 1'b0;
  logic clock_stopped = 1'b0;
  logic rst_n = 1'b0;
  logic setup_done = 1'b0;

  // lane ports
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  logic bin_in_valid = 1'b0;
  logic [2:0] bin_in_kind = 3'd0;
  logic [2:0] bin_in_pair = 3'd0;
  logic [3:0] bin_in_bin = 4'd0;
  logic [1:0] bin_in_seg = 2'd0;
  logic [17:0] bin_in_re = 18'd0;
  logic [17:0] bin_in_im = 18'd0;
  logic [3:0] cfg_mu_shift = 4'(MU_SHIFT);
  wire bin_out_valid;
  wire [17:0] bin_out_re;
  wire [17:0] bin_out_im;
  wire status_init_done;
  logic bist_start = 1'b0;
  wire bist_done;
  wire [3:0] bist_fail;

  fdec_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bin_in_valid(bin_in_valid),
    .bin_in_kind(bin_in_kind),
    .bin_in_pair(bin_in_pair),
    .bin_in_bin(bin_in_bin),
    .bin_in_seg(bin_in_seg),
    .bin_in_re(bin_in_re),
    .bin_in_im(bin_in_im),
    .cfg_mu_shift(cfg_mu_shift),
    .bin_out_valid(bin_out_valid),
    .bin_out_re(bin_out_re),
    .bin_out_im(bin_out_im),
    .status_init_done(status_init_done),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // run selection
  string test_name = "bist_start";
  int seed = 1;
  int cycle = 0;
  logic [31:0] random_state = 32'h6b43_a9b5;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = (random_state == 32'd0) ? 32'h1f12_3bb5 : random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(next_random() % 32'(limit));
  endfunction

  function automatic int random_value(input int width);
    int bits;
    bits = 1 + random_below(width);
    return int'(next_random() & ((32'd1 << bits) - 1)) - (1 << (bits - 1));
  endfunction

  function automatic int large_value();
    int magnitude;
    magnitude = 65536 + random_below(65536);
    return random_below(2) ? magnitude - 1 : -magnitude;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "bist_start";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 6.666;
    end
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    void'(next_random());
    setup_done = 1'b1;
  end

  // The clock stops in its low phase while clock_stopped is set, and rises again as soon as it clears.
  initial begin
    int period_ps;
    int high_ps;
    wait (setup_done);
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(1.0);
    forever begin
      wait (!clock_stopped);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // verdicts
  logic failed = 1'b0;

  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // lane state after the bins that reached it
  int coef_re [PAIRS][BINS][SEGMENTS];
  int coef_im [PAIRS][BINS][SEGMENTS];
  int hist_re [PAIRS][BINS][SEGMENTS];
  int hist_im [PAIRS][BINS][SEGMENTS];
  int grad_re [2][PAIRS][BINS];
  int grad_im [2][PAIRS][BINS];

  function automatic longint clamp(input longint value, input int width);
    longint high;
    high = (longint'(1) <<< (width - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic void model_clear(input int pair, input int bin);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      coef_re[pair][bin][segment] = 0;
      coef_im[pair][bin][segment] = 0;
      hist_re[pair][bin][segment] = 0;
      hist_im[pair][bin][segment] = 0;
    end
    grad_re[0][pair][bin] = 0;
    grad_im[0][pair][bin] = 0;
    grad_re[1][pair][bin] = 0;
    grad_im[1][pair][bin] = 0;
  endfunction

  function automatic void model_reset();
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        model_clear(pair, bin);
      end
    end
  endfunction

  function automatic void model_filter(input int pair, input int bin, input int segment, input int x_re,
                                       input int x_im, output int y_re, output int y_im);
    longint sum_re;
    longint sum_im;
    int slot;
    hist_re[pair][bin][segment] = int'(clamp((longint'(x_re) + 2) >>> 2, 16));
    hist_im[pair][bin][segment] = int'(clamp((longint'(x_im) + 2) >>> 2, 16));
    sum_re = 0;
    sum_im = 0;
    for (int p = 0; p < SEGMENTS; p++) begin
      slot = (segment - p) & 3;
      sum_re += longint'(coef_re[pair][bin][p]) * hist_re[pair][bin][slot]
              - longint'(coef_im[pair][bin][p]) * hist_im[pair][bin][slot];
      sum_im += longint'(coef_re[pair][bin][p]) * hist_im[pair][bin][slot]
              + longint'(coef_im[pair][bin][p]) * hist_re[pair][bin][slot];
    end
    y_re = int'(clamp((sum_re + (longint'(1) <<< 15)) >>> 16, 18));
    y_im = int'(clamp((sum_im + (longint'(1) <<< 15)) >>> 16, 18));
  endfunction

  function automatic void model_update(input int pair, input int bin, input int segment, input int e_re,
                                       input int e_im);
    longint gradient_re;
    longint gradient_im;
    longint half;
    int slot;
    half = longint'(1) <<< (6 + MU_SHIFT);
    for (int p = 0; p < SEGMENTS; p++) begin
      slot = (segment - p) & 3;
      gradient_re = longint'(hist_re[pair][bin][slot]) * e_re + longint'(hist_im[pair][bin][slot]) * e_im;
      gradient_im = longint'(hist_re[pair][bin][slot]) * e_im - longint'(hist_im[pair][bin][slot]) * e_re;
      coef_re[pair][bin][p] = int'(clamp(coef_re[pair][bin][p] + ((gradient_re + half) >>> (7 + MU_SHIFT)), 24));
      coef_im[pair][bin][p] = int'(clamp(coef_im[pair][bin][p] + ((gradient_im + half) >>> (7 + MU_SHIFT)), 24));
    end
    grad_re[segment & 1][pair][bin] = coef_re[pair][bin][segment];
    grad_im[segment & 1][pair][bin] = coef_im[pair][bin][segment];
  endfunction

  function automatic void model_correct(input int pair, input int bin, input int segment, input int t_re,
                                        input int t_im);
    coef_re[pair][bin][segment] = int'(clamp(coef_re[pair][bin][segment] - (longint'(t_re) <<< 7), 24));
    coef_im[pair][bin][segment] = int'(clamp(coef_im[pair][bin][segment] - (longint'(t_im) <<< 7), 24));
  endfunction

  function automatic int round_read(input int value);
    return int'(clamp((longint'(value) + 8) >>> 4, 18));
  endfunction

  // results due at the output port, by cycle
  localparam int DUE_NONE = 0;
  localparam int DUE_EXACT = 1;
  localparam int DUE_ANY = 2;

  int due [PIPE];
  int due_re [PIPE];
  int due_im [PIPE];
  string due_what [PIPE];
  int results = 0;

  function automatic void clear_due();
    for (int i = 0; i < PIPE; i++) begin
      due[i] = DUE_NONE;
    end
  endfunction

  function automatic void expect_result(input int delay, input int kind, input int re, input int im,
                                        input string what);
    int slot;
    slot = (cycle + delay) % PIPE;
    if (due[slot] != DUE_NONE) begin
      fail($sformatf("bench expects two results in one cycle, the second from %s", what));
    end
    due[slot] = kind;
    due_re[slot] = re;
    due_im[slot] = im;
    due_what[slot] = $sformatf("%s at cycle %0d", what, cycle);
  endfunction

  function automatic void check_result();
    int slot;
    slot = cycle % PIPE;
    if (due[slot] != DUE_NONE) begin
      if (bin_out_valid !== 1'b1) begin
        fail($sformatf("%s: bin_out_valid low in the cycle its result is due", due_what[slot]));
      end else if (due[slot] == DUE_EXACT
                   && ($signed(bin_out_re) != due_re[slot] || $signed(bin_out_im) != due_im[slot])) begin
        fail($sformatf("%s: result (%0d, %0d), expected (%0d, %0d)", due_what[slot], $signed(bin_out_re),
                       $signed(bin_out_im), due_re[slot], due_im[slot]));
      end
      due[slot] = DUE_NONE;
      results++;
    end else if (bin_out_valid !== 1'b0) begin
      fail($sformatf("bin_out_valid high with no result due (%0d, %0d)", $signed(bin_out_re),
                     $signed(bin_out_im)));
    end
  endfunction

  // memory status
  // release_cycle is -1 while rst_n is low. A start is counted from the cycle that drives it.
  int release_cycle = -1;
  int start_cycle = -1;
  logic [3:0] fault_mask = 4'b0000;

  function automatic int done_cycle();
    if (start_cycle < 0) begin
      return -1;
    end
    if (start_cycle <= release_cycle + FILL_CYCLES - TAKEOVER_CYCLES) begin
      return release_cycle + FILL_CYCLES + MARCH_CYCLES;
    end
    return start_cycle + TAKEOVER_CYCLES + MARCH_CYCLES;
  endfunction

  function automatic void check_reset_outputs(input string when);
    if (bin_out_valid !== 1'b0 || status_init_done !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 4'b0000
        || bin_out_re !== 18'd0 || bin_out_im !== 18'd0) begin
      fail($sformatf("%s: bin_out_valid %b, status_init_done %b, bist_done %b, bist_fail %b, result (%0d, %0d)",
                     when, bin_out_valid, status_init_done, bist_done, bist_fail, $signed(bin_out_re),
                     $signed(bin_out_im)));
    end
  endfunction

  function automatic void check_status();
    int done_at;
    logic init_expected;
    logic done_expected;
    done_at = done_cycle();
    init_expected = cycle >= release_cycle + FILL_CYCLES;
    if (start_cycle >= 0 && cycle >= start_cycle + TAKEOVER_CYCLES) begin
      init_expected = cycle >= done_at;
    end
    done_expected = done_at >= 0 && cycle >= done_at;
    if (status_init_done !== init_expected) begin
      fail($sformatf("status_init_done %b, expected %b, %0d cycles after the release of rst_n", status_init_done,
                     init_expected, cycle - release_cycle));
    end
    if (bist_done !== done_expected) begin
      fail($sformatf("bist_done %b, expected %b, %0d cycles after the release of rst_n and %0d after bist_start",
                     bist_done, done_expected, cycle - release_cycle, cycle - start_cycle));
    end
    if ((bist_fail & ~fault_mask) != 4'b0000 || (done_expected && bist_fail !== fault_mask)) begin
      fail($sformatf("bist_fail %b with faults in %b, bist_done %b", bist_fail, fault_mask, bist_done));
    end
  endfunction

  // outputs checked at the falling edge, then the next cycle's inputs
  task automatic step();
    @(negedge clk);
    cycle++;
    if (!rst_n) begin
      check_reset_outputs("rst_n low");
    end else begin
      check_result();
      check_status();
    end
  endtask

  // Idle inputs carry junk, which the lane must ignore while bin_in_valid is low.
  task automatic idle(input int cycles);
    repeat (cycles) begin
      bin_in_valid = 1'b0;
      bin_in_kind = 3'(random_below(8));
      bin_in_pair = 3'(random_below(8));
      bin_in_bin = 4'(random_below(16));
      bin_in_seg = 2'(random_below(4));
      bin_in_re = 18'(random_value(18));
      bin_in_im = 18'(random_value(18));
      bist_start = 1'b0;
      step();
    end
  endtask

  task automatic idle_until(input int target);
    if (cycle > target) begin
      fail($sformatf("bench is late for cycle %0d", target));
    end
    idle(target - cycle);
  endtask

  // An unmodelled bin reaches the lane while the fill blocks its memories, so its result has no defined
  // value.
  task automatic command(input bin_kind_t kind, input int pair, input int bin, input int segment, input int re,
                         input int im, input logic modelled);
    int y_re;
    int y_im;
    string what;
    what = $sformatf("%s pair %0d bin %0d seg %0d (%0d, %0d)", kind.name(), pair, bin, segment, re, im);
    bin_in_valid = 1'b1;
    bin_in_kind = kind;
    bin_in_pair = 3'(pair);
    bin_in_bin = 4'(bin);
    bin_in_seg = 2'(segment);
    bin_in_re = 18'(re);
    bin_in_im = 18'(im);
    bist_start = 1'b0;
    case (kind)
      KIND_FILTER: begin
        if (modelled) begin
          model_filter(pair, bin, segment, re, im, y_re, y_im);
          expect_result(FILTER_LATENCY, DUE_EXACT, y_re, y_im, what);
        end else begin
          expect_result(FILTER_LATENCY, DUE_ANY, 0, 0, what);
        end
      end
      KIND_UPDATE: begin
        if (modelled) begin
          model_update(pair, bin, segment, re, im);
        end
      end
      KIND_CORRECT: begin
        if (modelled) begin
          model_correct(pair, bin, segment, re, im);
        end
      end
      KIND_CLEAR: begin
        if (modelled) begin
          model_clear(pair, bin);
        end
      end
      KIND_READ: begin
        if (modelled) begin
          expect_result(READ_LATENCY, DUE_EXACT, round_read(grad_re[segment & 1][pair][bin]),
                        round_read(grad_im[segment & 1][pair][bin]), what);
        end else begin
          expect_result(READ_LATENCY, DUE_ANY, 0, 0, what);
        end
      end
      default: begin
        fail({what, " has no defined kind"});
      end
    endcase
    step();
  endtask

  // one bin every 4 cycles, each bin of the pair once
  task automatic grid_round(input bin_kind_t kind, input int pair, input int segment, input int count,
                            input logic full_scale);
    for (int bin = 0; bin < count; bin++) begin
      if (full_scale) begin
        command(kind, pair, bin, segment, large_value(), large_value(), 1'b1);
      end else begin
        command(kind, pair, bin, segment, random_value(18), random_value(18), 1'b1);
      end
      idle(3);
    end
  endtask

  task automatic read_round(input int pair, input int parity);
    for (int bin = 0; bin < BINS; bin++) begin
      command(KIND_READ, pair, bin, parity, random_value(18), random_value(18), 1'b1);
    end
  endtask

  // Coefficients, history and both gradient words of one pair turn non-zero, and the last FILTER round
  // leaves non-zero words in the macros' read registers.
  task automatic warm_traffic(input int pair);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      grid_round(KIND_CORRECT, pair, segment, BINS, 1'b0);
    end
    grid_round(KIND_FILTER, pair, 1, BINS, 1'b0);
    grid_round(KIND_FILTER, pair, 2, BINS, 1'b0);
    grid_round(KIND_UPDATE, pair, 2, BINS, 1'b0);
    grid_round(KIND_UPDATE, pair, 1, BINS, 1'b0);
    idle(16);
    read_round(pair, 0);
    read_round(pair, 1);
    idle(16);
    grid_round(KIND_FILTER, pair, 3, BINS, 1'b1);
  endtask

  // Every gradient word is read, an UPDATE of every bin turns any history into coefficients, and four FILTER
  // rounds put fresh history under all four segments so that every coefficient word reaches the output.
  task automatic memory_scan();
    for (int parity = 0; parity < 2; parity++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        read_round(pair, parity);
      end
    end
    idle(4);
    for (int pair = 0; pair < PAIRS; pair++) begin
      grid_round(KIND_UPDATE, pair, 0, BINS, 1'b1);
    end
    idle(16);
    for (int pair = 0; pair < PAIRS; pair++) begin
      read_round(pair, 0);
    end
    idle(4);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        grid_round(KIND_FILTER, pair, segment, BINS, 1'b1);
      end
    end
    idle(16);
  endtask

  // resets
  task automatic reset_lane(input int cycles);
    rst_n = 1'b0;
    release_cycle = -1;
    start_cycle = -1;
    fault_mask = 4'b0000;
    clear_due();
    model_reset();
    idle(cycles);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // The clock stops after the falling edge, rst_n pulses while it stands, and the outputs must clear at once.
  task automatic reset_stopped();
    bin_in_valid = 1'b0;
    bist_start = 1'b0;
    clock_stopped = 1'b1;
    #(clk_period);
    rst_n = 1'b0;
    release_cycle = -1;
    start_cycle = -1;
    fault_mask = 4'b0000;
    clear_due();
    model_reset();
    #(1.0);
    check_reset_outputs("rst_n low with the clock stopped");
    #(2.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    #(1.0);
    clock_stopped = 1'b0;
  endtask

  task automatic wait_fill();
    idle_until(release_cycle + FILL_CYCLES + 2);
  endtask

  // BIST
  task automatic start_bist();
    bin_in_valid = 1'b0;
    bist_start = 1'b1;
    start_cycle = cycle;
    step();
  endtask

  task automatic finish_bist();
    idle_until(done_cycle() + 4);
  endtask

  task automatic arm_fault(input int macro, input int bit_index, input int address);
    fdec_lane_extra_fault::bit_index[macro] = bit_index;
    fdec_lane_extra_fault::address[macro] = address;
    fdec_lane_extra_fault::armed[macro] = 1'b1;
    fault_mask[macro] = 1'b1;
  endtask

  task automatic remove_faults();
    for (int macro = 0; macro < 4; macro++) begin
      fdec_lane_extra_fault::armed[macro] = 1'b0;
    end
  endtask

  // A start in the first and the last cycles of the fill, from the very cycle of the release, waits for the
  // fill to end, and a start after it takes the memories at once.
  task automatic run_bist_start();
    int offsets [12] = '{0, 1, 2, 3, 130, 256, 257, 258, 259, 262, 263, 300};
    foreach (offsets[i]) begin
      reset_lane(RESET_CYCLES);
      idle(offsets[i]);
      start_bist();
      finish_bist();
    end
    reset_lane(RESET_CYCLES);
    wait_fill();
  endtask

  // A bit stuck at 1 in the top word of one macro appears after march element 4 has read that word, so that
  // only the last read of the march meets it. The last run has a stuck bit in every word of all four.
  task automatic run_bist_faults();
    int late_bit [4] = '{41, 7, 63, 23};
    int stuck_bit [4] = '{3, 44, 50, 17};
    for (int macro = 0; macro < 4; macro++) begin
      reset_lane(RESET_CYCLES);
      wait_fill();
      start_bist();
      idle_until(start_cycle + LATE_FAULT_CYCLES);
      arm_fault(macro, late_bit[macro], 255);
      finish_bist();
      remove_faults();
    end
    reset_lane(RESET_CYCLES);
    idle(20);
    for (int macro = 0; macro < 4; macro++) begin
      arm_fault(macro, stuck_bit[macro], -1);
    end
    start_bist();
    finish_bist();
    remove_faults();
    reset_lane(RESET_CYCLES);
    wait_fill();
    memory_scan();
  endtask

  // Bins keep arriving on the 4-cycle grid through the fill that follows a reset in traffic, READs in
  // between. The last is an UPDATE whose u_grad write falls on one of the two fence cycles at the fill's
  // end, in which A_BIST_EN is already low. None may leave a trace in the zero-filled memories.
  task automatic fill_commands(input int last);
    int phase;
    int kind;
    bin_kind_t kinds [4] = '{KIND_FILTER, KIND_CORRECT, KIND_CLEAR, KIND_UPDATE};
    phase = last % 4;
    idle_until(release_cycle + (phase == 0 ? 4 : phase));
    kind = 0;
    while (cycle < release_cycle + last) begin
      command(kinds[kind % 4], random_below(PAIRS), random_below(BINS), random_below(SEGMENTS), random_value(18),
              random_value(18), 1'b0);
      command(KIND_READ, random_below(PAIRS), random_below(BINS), random_below(2), 0, 0, 1'b0);
      idle(2);
      kind++;
    end
    command(KIND_UPDATE, random_below(PAIRS), random_below(BINS), random_below(SEGMENTS), large_value(),
            large_value(), 1'b0);
  endtask

  task automatic run_fill_traffic();
    int last [2] = '{FILL_LAST_CLEAR, FILL_LAST_UPDATE};
    reset_lane(RESET_CYCLES + 2);
    wait_fill();
    foreach (last[i]) begin
      warm_traffic(2 * i);
      grid_round(KIND_FILTER, 2 * i, 0, 5, 1'b1);
      reset_lane(RESET_CYCLES);
      fill_commands(last[i]);
      wait_fill();
      memory_scan();
    end
  endtask

  // Resets with the clock stopped, with an UPDATE and a FILTER one to 13 cycles into their pipelines, in the
  // zero fill and in a march.
  task automatic run_reset_stopped();
    int depth [5] = '{1, 4, 7, 10, 13};
    reset_lane(RESET_CYCLES + 2);
    wait_fill();
    foreach (depth[i]) begin
      warm_traffic(i);
      command(KIND_UPDATE, i, 5, i % 4, large_value(), large_value(), 1'b1);
      idle(3);
      command(KIND_FILTER, i, 9, i % 4, large_value(), large_value(), 1'b1);
      idle(depth[i] - 1);
      reset_stopped();
      wait_fill();
      memory_scan();
    end
    idle(100);
    reset_stopped();
    idle(100);
    reset_stopped();
    wait_fill();
    start_bist();
    idle(1000);
    reset_stopped();
    wait_fill();
    memory_scan();
  endtask

  initial begin
    wait (setup_done);
    if (LANE_FILTER_LATENCY != FILTER_LATENCY || LANE_READ_LATENCY != READ_LATENCY) begin
      fail($sformatf("package latencies %0d and %0d differ from %0d and %0d", LANE_FILTER_LATENCY, LANE_READ_LATENCY,
                     FILTER_LATENCY, READ_LATENCY));
    end
    clear_due();
    model_reset();
    case (test_name)
      "bist_start": run_bist_start();
      "bist_faults": run_bist_faults();
      "fill_traffic": run_fill_traffic();
      "reset_stopped": run_reset_stopped();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    idle(20);
    if (fdec_lane_extra_fault::models != 4) begin
      fail($sformatf("%0d macro models take faults, expected 4", fdec_lane_extra_fault::models));
    end
    if (!failed) begin
      $display("%0d cycles, %0d lane results checked", cycle, results);
      $display("BENCH PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    wait (setup_done);
    #(clk_period * WATCHDOG_CYCLES);
    fail("watchdog");
  end

endmodule

// macro models
// They wrap the kit's behavioural core as its own models do. Each finds its macro by the instance name in
// its path, which the netlists write as u_u_coef0 and flattened models as one escaped name, and it applies
// that macro's fault to the word read from the faulty address.
module fdec_lane_extra_read_fault #(
  parameter int WIDTH = 64
) (
  input  wire             clock,
  input  wire             read,
  input  wire [7:0]       address,
  input  wire [WIDTH-1:0] core_data,
  output wire [WIDTH-1:0] read_data
);

  int macro = -1;
  logic [7:0] read_address = 8'd0;
  logic armed = 1'b0;
  int faulty_address = -1;
  logic [WIDTH-1:0] mask = '0;

  function automatic logic holds(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    string names [4] = '{"u_coef0", "u_coef1", "u_hist", "u_grad"};
    path = $sformatf("%m");
    foreach (names[i]) begin
      if (holds(path, names[i])) begin
        macro = i;
      end
    end
    if (macro >= 0) begin
      fdec_lane_extra_fault::models = fdec_lane_extra_fault::models + 1;
    end
  end

  // fault taken up at the clock edges, like the read data
  always @(posedge clock) begin
    if (read) begin
      read_address <= address;
    end
    armed <= macro >= 0 && fdec_lane_extra_fault::armed[macro];
    if (macro >= 0) begin
      faulty_address <= fdec_lane_extra_fault::address[macro];
      mask <= WIDTH'(1) << fdec_lane_extra_fault::bit_index[macro];
    end
  end

  assign read_data = armed && (faulty_address < 0 || faulty_address == int'(read_address)) ? core_data | mask
                                                                                       : core_data;

endmodule

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  wire [47:0] core_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(48),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_data),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  fdec_lane_extra_read_fault #(
    .WIDTH(48)
  ) u_fault (
    .clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .read(A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_data(core_data),
    .read_data(A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire [63:0] core_data;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(core_data),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  fdec_lane_extra_read_fault #(
    .WIDTH(64)
  ) u_fault (
    .clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .read(A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_data(core_data),
    .read_data(A_DOUT)
  );

endmodule
