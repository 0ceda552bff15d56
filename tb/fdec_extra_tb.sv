// read faults that the macro models apply, one entry a macro in the order of BIST_RESULT
package fdec_extra_fault;
  localparam int MACROS = 18;
  logic armed [MACROS] = '{default: 1'b0};
  int bit_index [MACROS] = '{default: 0};
  int address [MACROS] = '{default: -1};
  int models = 0;
endpackage

module fdec_extra_tb;

  localparam int MACROS = 18;
  localparam int LANES = 4;
  // ref_ready and rcv_ready rise 268 clk edges after the release of rst_n, one after STATUS.init_done
  localparam int READY_CYCLES = 268;
  localparam real RESET_NS = 200.0;
  // The earliest end of BIST in clk cycles from the tck edge that sets the start bit, made of the start
  // synchronizer, the hold before the launch and the busy engine.
  localparam int DONE_LOWER_BOUND = 2 + 8 + 2564;
  // samples of bist_done and bist_fail, one a BIST run, from that bound on
  localparam int END_SAMPLES = 17;
  // after march element 4 has read the top address of a lane macro, before element 5 reaches it
  localparam int LATE_FAULT_CYCLES = 2100;
  localparam int DONE_POLLS = 40;
  // The lanes' engines start and report through registers on both sides of the lane pins, so
  // STATUS.bist_done reads 0 at every edge up to this one.
  localparam int ENGINES_END = DONE_LOWER_BOUND + 4;

  // STATUS polls around the end of BIST
  // Run n reads STATUS at clk edge WINDOW_START + n after the start bit, and again POLL_EDGES reg_clk
  // periods before and after that read, so the runs together read at every edge of the window.
  localparam int WINDOW_START = DONE_LOWER_BOUND;
  localparam int STATUS_RUNS = 24;
  localparam int POLL_EDGES = 8;
  localparam int POLL_READS = 4;
  // a reg_clk edge this close to a clk edge leaves the edge of the read in doubt
  localparam int EDGE_MARGIN_PS = 500;
  localparam int WATCHDOG_CYCLES = 400000;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h04;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h06;
  localparam logic [31:0] ID_VALUE = 32'h4644_4543;
  localparam logic [31:0] STATUS_READY = 32'h0000_0001;
  localparam logic [31:0] STATUS_DONE_FAIL = 32'h0000_000c;
  localparam logic [31:0] STATUS_DONE = 32'h0000_0004;

  // clocks
  real clk_period = 6.666;
  real reg_period = 20.0;
  real tck_period = 50.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic setup_done = 1'b0;

  // resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tap_rst_n = 1'b0;

  // streams, idle in this bench
  wire ref_ready;
  wire rcv_ready;
  wire res_valid;
  wire [2:0] res_pair;
  wire [15:0] res_i;
  wire [15:0] res_q;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // test access
  logic tap_select = 1'b0;
  logic tap_capture = 1'b0;
  logic tap_shift = 1'b0;
  logic tap_update = 1'b0;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  wire [15:0] scan_out;

  fdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_valid(1'b0),
    .ref_pair(3'd0),
    .ref_i(16'd0),
    .ref_q(16'd0),
    .ref_ready(ref_ready),
    .rcv_valid(1'b0),
    .rcv_pair(3'd0),
    .rcv_i(16'd0),
    .rcv_q(16'd0),
    .rcv_ready(rcv_ready),
    .res_valid(res_valid),
    .res_pair(res_pair),
    .res_i(res_i),
    .res_q(res_q),
    .res_ready(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .tap_rst_n(tap_rst_n),
    .tap_select(tap_select),
    .tap_capture(tap_capture),
    .tap_shift(tap_shift),
    .tap_update(tap_update),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // run selection
  string test_name = "bist_end";

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "bist_end";
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 6.666;
    end
    setup_done = 1'b1;
  end

  // clk and reg_clk run free, and tck pulses only when the test data register is used
  int period_ps = 0;

  initial begin
    int high_ps;
    wait (setup_done);
    period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(1.0);
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    wait (setup_done);
    #(3.7);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  int cycle = 0;
  longint clk_edge_ps = 0;
  int reg_edge = 0;
  longint reg_edge_ps = 0;

  // The time goes through a variable, since Verilator rounds $realtime to whole ns inside an expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // rising edges of clk so far, stable at the falling edges where the bench acts
  always @(posedge clk) begin
    cycle++;
    clk_edge_ps = now_ps();
  end

  always @(posedge reg_clk) begin
    reg_edge++;
    reg_edge_ps = now_ps();
  end

  // verdicts
  logic failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    end
    failed = 1'b1;
    $finish;
  endtask

  int mismatches = 0;

  task automatic mismatch(input string reason);
    $display("MISMATCH %s: %s (cycle %0d)", test_name, reason, cycle);
    mismatches++;
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // stream monitor
  // No samples arrive, so no residual is ever offered. The ready outputs are checked against the memory
  // state: 0 through reset and the zero fill, and from a BIST start until the next rst_n. A start may take
  // the start synchronizer and the hold before the launch to drop them.
  localparam int HOLD_CYCLES = 2 + 8;

  int release_cycle = -1;
  int hold_cycle = -1;

  always @(negedge clk) begin
    if (setup_done && cycle > 4) begin
      if (res_valid !== 1'b0) begin
        fail("res_valid high with no samples sent");
      end
      if (ref_ready !== rcv_ready) begin
        fail($sformatf("ref_ready %b and rcv_ready %b differ with both streams idle", ref_ready, rcv_ready));
      end
      if (release_cycle < 0 || cycle < release_cycle + READY_CYCLES) begin
        if (ref_ready !== 1'b0) begin
          fail($sformatf("ref_ready high %0d cycles after the release of rst_n", cycle - release_cycle));
        end
      end else if (hold_cycle >= 0 && cycle >= hold_cycle) begin
        if (ref_ready !== 1'b0 && cycle >= hold_cycle + HOLD_CYCLES) begin
          fail($sformatf("ref_ready high %0d cycles after a BIST start", cycle - hold_cycle));
        end
      end else if (ref_ready !== 1'b1) begin
        fail($sformatf("ref_ready low %0d cycles after the release of rst_n", cycle - release_cycle));
      end
    end
  end

  // register master, on the falling edges of reg_clk
  // In a simulation without delays an access is performed at the fourth rising edge of clk after the
  // reg_clk edge that first samples reg_req. access_edge is that edge, and access_edge_known is 0 when a
  // clk edge lies within EDGE_MARGIN_PS of the reg_clk edge.
  int access_edge = -1;
  logic access_edge_known = 1'b0;

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int count;
    longint sample_ps;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;

    @(posedge reg_clk);
    sample_ps = now_ps();
    #(EDGE_MARGIN_PS / 1000.0);
    access_edge = cycle + 4;
    access_edge_known = clk_edge_ps < sample_ps - EDGE_MARGIN_PS;

    count = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      count++;
      if (count > 100) begin
        fail($sformatf("no reg_ack for address %02h", address));
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    count = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      count++;
      if (count > 100) begin
        fail("reg_ack stays high after reg_req fell");
      end
    end
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_access(1'b0, address, 32'd0, data);
    if (data !== expected) begin
      fail($sformatf("%s: address %02h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  // test data register
  task automatic tck_pulse();
    tck = 1'b1;
    #(tck_period / 2.0);
    tck = 1'b0;
    #(tck_period / 2.0);
  endtask

  task automatic tap_scan(input logic [7:0] shift_in, output logic [7:0] captured);
    tap_select = 1'b1;
    tap_capture = 1'b1;
    tck_pulse();
    tap_capture = 1'b0;
    tap_shift = 1'b1;
    for (int i = 0; i < 8; i++) begin
      captured[i] = tap_tdo;
      tap_tdi = shift_in[i];
      tck_pulse();
    end
    tap_shift = 1'b0;
    tap_tdi = 1'b0;
    tap_select = 1'b0;
  endtask

  // The update edge falls on a falling edge of clk, so the cycle in which the start synchronizer first
  // samples the new bit is known.
  int update_cycle = -1;
  logic start_bit = 1'b0;

  // tck pulses ahead of the update edge
  localparam int TAP_SET_PULSES = 12;

  // Three edges ahead of the capture bring bist_done and bist_fail up to date, since done passes its
  // synchronizer and then the flop that takes fail beside it. An update_at of 0 or more holds the update
  // edge for the falling edge of clk in that cycle.
  task automatic tap_set(input logic bist_start, output logic [7:0] captured, input int update_at = -1);
    tck_pulse();
    tck_pulse();
    tck_pulse();
    tap_scan({5'd0, bist_start, 2'b00}, captured);
    tap_select = 1'b1;
    tap_update = 1'b1;
    @(negedge clk);
    if (update_at >= 0) begin
      if (cycle > update_at) begin
        fail($sformatf("update edge planned in cycle %0d, too late", update_at));
      end
      wait_clk(update_at - cycle);
    end
    update_cycle = cycle;
    if (bist_start && !start_bit && hold_cycle < 0) begin
      hold_cycle = cycle;
    end
    start_bit = bist_start;
    tck_pulse();
    tap_update = 1'b0;
    tap_select = 1'b0;
  endtask

  task automatic tap_expect(input logic bist_start, input logic [7:0] expected, input string what);
    logic [7:0] captured;
    tap_set(bist_start, captured);
    if (captured !== expected) begin
      fail($sformatf("%s: test data register captures %02h, expected %02h", what, captured, expected));
    end
  endtask

  // The first tck edge samples bist_done into its synchronizer at a falling edge of clk, and the fourth
  // captures what it sampled.
  task automatic tap_sample(output logic [7:0] captured);
    tck_pulse();
    tck_pulse();
    tck_pulse();
    tap_scan(8'h04, captured);
  endtask

  // planted faults
  task automatic plant(input int macro, input int bit_index, input int address);
    fdec_extra_fault::bit_index[macro] = bit_index;
    fdec_extra_fault::address[macro] = address;
    fdec_extra_fault::armed[macro] = 1'b1;
  endtask

  task automatic remove_faults();
    for (int macro = 0; macro < MACROS; macro++) begin
      fdec_extra_fault::armed[macro] = 1'b0;
    end
  endtask

  function automatic int lane_macro(input int lane, input int macro);
    return 2 + 4 * lane + macro;
  endfunction

  // resets
  // tck pulses while tap_rst_n is low, since a reset that is low from time zero acts only on an edge
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    repeat (4) begin
      tck_pulse();
    end
    wait_clk(10);
    tap_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_clk(3);
    #(1.0);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // rst_n falls and rises a nanosecond after falling edges of clk, clear of the monitor's samples, so the
  // release is counted from a whole cycle
  task automatic core_reset();
    @(negedge clk);
    #(1.0);
    rst_n = 1'b0;
    release_cycle = -1;
    #(RESET_NS);
    @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    release_cycle = cycle;
    hold_cycle = -1;
  endtask

  task automatic wait_ready();
    wait_clk(release_cycle + READY_CYCLES + 2 - cycle);
  endtask

  // BIST
  task automatic start_bist();
    logic [7:0] captured;
    tap_set(1'b1, captured);
  endtask

  task automatic stop_bist();
    logic [7:0] captured;
    tap_set(1'b0, captured);
  endtask

  task automatic wait_done(input string what);
    logic [7:0] captured;
    int polls;
    polls = 0;
    captured = 8'h00;
    while (!captured[3]) begin
      tap_sample(captured);
      polls++;
      if (polls > DONE_POLLS) begin
        fail($sformatf("bist_done never captured, %s", what));
      end
    end
  endtask

  // Each run plants a fault in one lane's u_grad at its top address once march element 4 has passed it, so
  // only the lane's last read meets it, and samples bist_done and bist_fail once, a cycle later each run.
  // Since every macro's march must have finished before bist_done, a captured bist_done comes with
  // bist_fail. The lanes take turns.
  task automatic run_bist_end();
    logic [7:0] captured;
    int lane;
    int macro;
    power_up();
    wait_ready();
    if (fdec_extra_fault::models != MACROS) begin
      fail($sformatf("%0d macro models take faults, expected %0d", fdec_extra_fault::models, MACROS));
    end
    for (int sample = 0; sample < END_SAMPLES; sample++) begin
      lane = sample % LANES;
      macro = lane_macro(lane, 3);
      start_bist();
      wait_clk(update_cycle + LATE_FAULT_CYCLES - cycle);
      plant(macro, 5 + 9 * lane, 255);
      wait_clk(update_cycle + DONE_LOWER_BOUND + sample - cycle);
      tap_sample(captured);
      if (captured[2:0] !== 3'b100 || captured[7:5] !== 3'b000) begin
        fail($sformatf("test data register captures %02h during BIST", captured));
      end
      if (captured[3] && !captured[4]) begin
        fail($sformatf("bist_done without bist_fail %0d cycles after the start bit, fault in lane %0d u_grad",
                       DONE_LOWER_BOUND + sample, lane));
      end
      wait_done($sformatf("fault in lane %0d u_grad", lane));
      register_expect(ADDRESS_STATUS, STATUS_DONE_FAIL, "STATUS after BIST with a late fault");
      register_expect(ADDRESS_BIST_RESULT, 32'd1 << macro, "BIST_RESULT after BIST with a late fault");
      remove_faults();
      stop_bist();
      core_reset();
      wait_ready();
      register_expect(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT after reset");
    end
  endtask

  // Each run plants the late fault of run_bist_end and reads STATUS through the register port from before
  // the earliest end of BIST until bist_done reads 1. bist_done at 1 means that all 18 macros have ended,
  // so it must read with bist_fail, and never at an edge before the lanes' engines can have ended.
  task automatic status_read(input int lane, input int sample_edge, output logic [31:0] data);
    int offset;
    while (reg_edge < sample_edge - 3) begin
      @(negedge reg_clk);
    end
    register_access(1'b0, ADDRESS_STATUS, 32'd0, data);
    offset = access_edge - update_cycle;

    if ((data & ~32'h0000_0008) !== 32'h0000_0002 && (data & ~32'h0000_0008) !== STATUS_DONE) begin
      fail($sformatf("STATUS reads %08h at clk edge %0d after the start bit, expected busy or done", data, offset));
    end
    if (data[2] && !data[3]) begin
      mismatch($sformatf("STATUS reads %08h at clk edge %0d after the start bit, bist_done without bist_fail, fault in lane %0d u_grad",
                         data, offset, lane));
    end
    if (data[2] && offset <= ENGINES_END) begin
      mismatch($sformatf("STATUS reads %08h at clk edge %0d after the start bit, bist_done before the lanes' engines can end",
                         data, offset));
    end
  endtask

  // The start is placed from the read and not the read from the start, since only the update edge can be
  // put in any clk cycle. The read samples at the first reg_clk edge clear of clk edges that leaves time
  // for the TAP scan ahead of the update.
  task automatic plan_start(input int offset, output int sample_edge, output int update_at);
    longint sample_ps;
    longint after_ps;
    int after;
    int earliest;
    logic clear;
    earliest = cycle + $rtoi(TAP_SET_PULSES * tck_period * 1000.0 / period_ps) + 2;
    sample_edge = reg_edge;
    do begin
      sample_edge++;
      sample_ps = reg_edge_ps + (sample_edge - reg_edge) * longint'(reg_period * 1000.0);
      after = cycle + int'((sample_ps - clk_edge_ps + period_ps - 1) / period_ps);
      after_ps = clk_edge_ps + (after - cycle) * period_ps;
      clear = after_ps - sample_ps > EDGE_MARGIN_PS && sample_ps - (after_ps - period_ps) > EDGE_MARGIN_PS;
      update_at = after + 3 - offset;
    end while (!clear || update_at < earliest);
  endtask

  task automatic run_bist_status();
    logic [7:0] captured;
    logic [31:0] data;
    logic done_read;
    int lane;
    int macro;
    int offset;
    int sample_edge;
    int update_at;
    int read;
    power_up();
    wait_ready();
    if (fdec_extra_fault::models != MACROS) begin
      fail($sformatf("%0d macro models take faults, expected %0d", fdec_extra_fault::models, MACROS));
    end

    for (int run = 0; run < STATUS_RUNS; run++) begin
      lane = run % LANES;
      macro = lane_macro(lane, 3);
      offset = WINDOW_START + run;
      plan_start(offset, sample_edge, update_at);
      tap_set(1'b1, captured, update_at);
      wait_clk(update_cycle + LATE_FAULT_CYCLES - cycle);
      plant(macro, 5 + 9 * lane, 255);

      // poll
      done_read = 1'b0;
      read = -1;
      while (read < POLL_READS - 1 || !done_read) begin
        status_read(lane, sample_edge + POLL_EDGES * read, data);
        if (read == 0 && (!access_edge_known || access_edge != update_cycle + offset)) begin
          fail($sformatf("STATUS read planned at clk edge %0d after the start bit performed at %0d", offset,
                         access_edge - update_cycle));
        end
        if (done_read && !data[2]) begin
          fail($sformatf("STATUS reads %08h after bist_done read 1", data));
        end
        done_read = data[2];
        read++;
        if (read > DONE_POLLS) begin
          fail($sformatf("bist_done never read in STATUS, fault in lane %0d u_grad", lane));
        end
      end

      register_expect(ADDRESS_STATUS, STATUS_DONE_FAIL, "STATUS after BIST with a late fault");
      register_expect(ADDRESS_BIST_RESULT, 32'd1 << macro, "BIST_RESULT after BIST with a late fault");
      remove_faults();
      stop_bist();
      core_reset();
      wait_ready();
    end

    if (mismatches > 0) begin
      fail($sformatf("%0d STATUS reads with bist_done too early or without bist_fail", mismatches));
    end
  endtask

  // Four runs have bits stuck at 1 in every word, in each lane a different macro every run and in the top
  // u_ref_buf, then u_rcv_buf, then neither. Resets in a march, in the zero fill and with the start bit
  // left at 1 follow, and a start during the fill.
  task automatic run_bist_result();
    logic [31:0] expected;
    logic [31:0] data;
    power_up();
    wait_ready();
    register_expect(ADDRESS_ID, ID_VALUE, "ID");
    register_expect(ADDRESS_STATUS, STATUS_READY, "STATUS after power-up");
    register_expect(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT after power-up");
    tap_expect(1'b0, 8'h00, "after power-up");
    if (fdec_extra_fault::models != MACROS) begin
      fail($sformatf("%0d macro models take faults, expected %0d", fdec_extra_fault::models, MACROS));
    end

    for (int run = 0; run < 4; run++) begin
      expected = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        plant(lane_macro(lane, (lane + run) % 4), (7 * run + 11 * lane) % 48, -1);
        expected[lane_macro(lane, (lane + run) % 4)] = 1'b1;
      end
      if (run < 2) begin
        plant(run, 17 + 20 * run, -1);
        expected[run] = 1'b1;
      end
      start_bist();
      wait_clk(100);
      register_access(1'b0, ADDRESS_STATUS, 32'd0, data);
      if ((data & ~32'h0000_0008) !== 32'h0000_0002) begin
        fail($sformatf("STATUS reads %08h in a march", data));
      end
      wait_done($sformatf("stuck bits in run %0d", run));
      tap_expect(1'b1, 8'h1c, "after BIST with stuck bits");
      register_expect(ADDRESS_STATUS, STATUS_DONE_FAIL, "STATUS after BIST with stuck bits");
      register_expect(ADDRESS_BIST_RESULT, expected, "BIST_RESULT after BIST with stuck bits");
      remove_faults();
      stop_bist();
      core_reset();
      wait_ready();
      register_expect(ADDRESS_STATUS, STATUS_READY, "STATUS after reset following BIST");
      register_expect(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT after reset following BIST");
    end

    // reset in a march, with the start bit left at 1
    start_bist();
    wait_clk(1200);
    core_reset();
    wait_ready();
    wait_clk(300);
    register_expect(ADDRESS_STATUS, STATUS_READY, "STATUS after reset in a march");
    register_expect(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT after reset in a march");
    tap_expect(1'b1, 8'h04, "after reset in a march");

    // reset in the zero fill, then a start while the fill runs
    stop_bist();
    wait_clk(120);
    core_reset();
    wait_clk(60);
    start_bist();
    wait_done("start in the zero fill");
    tap_expect(1'b1, 8'h0c, "after BIST started in the zero fill");
    register_expect(ADDRESS_STATUS, STATUS_DONE, "STATUS after BIST started in the zero fill");
    register_expect(ADDRESS_BIST_RESULT, 32'd0, "BIST_RESULT after BIST started in the zero fill");
    core_reset();
    wait_clk(100);
    core_reset();
    wait_ready();
    register_expect(ADDRESS_STATUS, STATUS_READY, "STATUS after two resets");
    tap_expect(1'b1, 8'h04, "after two resets");
  endtask

  // reset with an acknowledged request still held
  // The master runs on the rising edges of reg_clk. It takes reg_ack 1 ns before an edge and drives its
  // outputs 1 ns after one, so the checks hold for gate netlists too, where the clock reaches the flops
  // after the port in the same time step.
  localparam int ACK_EDGES = 100;

  logic ack_watch = 1'b0;
  int ack_rises = 0;

  always @(posedge reg_ack) begin
    if (ack_watch) begin
      ack_rises++;
    end
  end

  // A write to SCRATCH is held from edge R0 until the master sees reg_ack, and rst_n asserts alone 5 ns
  // after the edge R at which reg_ack rises. The master must still see reg_ack at R+1, the write must not
  // be performed again, and SCRATCH must read its reset value. With late_edges above 0 the master keeps
  // reg_req up that many edges after seeing reg_ack, across the release.
  task automatic held_write_reset(input logic [31:0] value, input int late_edges);
    int edges;
    logic seen;
    logic [31:0] data;

    // R0
    @(posedge reg_clk);
    #(1.0);
    reg_write = 1'b1;
    reg_addr = ADDRESS_SCRATCH;
    reg_wdata = value;
    reg_req = 1'b1;
    ack_rises = 0;
    ack_watch = 1'b1;

    // R
    edges = 0;
    do begin
      @(posedge reg_clk);
      #(1.0);
      edges++;
      if (edges > ACK_EDGES) begin
        fail("no reg_ack for the held SCRATCH write");
      end
    end while (reg_ack !== 1'b1);

    #(4.0);
    rst_n = 1'b0;
    release_cycle = -1;
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
        release_cycle = cycle;
        hold_cycle = -1;
      end
      begin
        seen = 1'b0;
        edges = 0;
        while (!seen && edges < ACK_EDGES) begin
          @(negedge reg_clk);
          #(reg_period / 2.0 - 1.0);
          seen = reg_ack === 1'b1;
          if (edges == 0 && !seen) begin
            mismatch("reg_ack reads 0 at the reg_clk edge after its rise, with rst_n asserted 5 ns after the rise");
          end
          @(posedge reg_clk);
          #(1.0);
          if (edges == 0 && reg_ack !== 1'b0) begin
            mismatch("reg_ack still 1 after the first reg_clk edge of rst_n");
          end
          edges++;
        end
        if (!seen) begin
          mismatch("the held SCRATCH write never sees reg_ack again");
        end
        repeat (late_edges) begin
          @(posedge reg_clk);
          #(1.0);
        end
        reg_req = 1'b0;
      end
    join

    // release and zero fill
    wait_ready();
    ack_watch = 1'b0;
    if (ack_rises != 1) begin
      mismatch($sformatf("reg_ack rose %0d times for one held SCRATCH write of %08h", ack_rises, value));
    end
    register_access(1'b0, ADDRESS_SCRATCH, 32'd0, data);
    if (data !== 32'd0) begin
      mismatch($sformatf("SCRATCH reads %08h after rst_n, expected 0", data));
    end
  endtask

  task automatic run_reset_ack();
    logic [31:0] data;
    power_up();
    wait_ready();
    register_access(1'b1, ADDRESS_SCRATCH, 32'h0f0f_5a5a, data);
    register_expect(ADDRESS_SCRATCH, 32'h0f0f_5a5a, "SCRATCH after a write");
    held_write_reset(32'h1234_abcd, 0);
    held_write_reset(32'hedcb_5432, 16);
    if (mismatches > 0) begin
      fail($sformatf("%0d checks of an acknowledged write held into rst_n failed", mismatches));
    end
  endtask

  initial begin
    wait (setup_done);
    case (test_name)
      "bist_end": run_bist_end();
      "bist_result": run_bist_result();
      "reset_ack": run_reset_ack();
      "bist_status": run_bist_status();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    if (!failed) begin
      $display("%0d cycles", cycle);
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
// They wrap the kit's behavioural core as its own models do. Each finds its macro by the instance names in
// its path, which the netlists write as u_u_lane0 and flattened models as one escaped name, and it applies
// that macro's fault to the word read from the faulty address.
module fdec_extra_read_fault #(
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
    if (holds(path, "u_ref_buf")) begin
      macro = 0;
    end else if (holds(path, "u_rcv_buf")) begin
      macro = 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      foreach (names[i]) begin
        if (holds(path, $sformatf("u_lane%0d", lane)) && holds(path, names[i])) begin
          macro = 2 + 4 * lane + i;
        end
      end
    end
    if (macro >= 0) begin
      fdec_extra_fault::models = fdec_extra_fault::models + 1;
    end
  end

  // fault taken up at the clock edges, like the read data
  always @(posedge clock) begin
    if (read) begin
      read_address <= address;
    end
    armed <= macro >= 0 && fdec_extra_fault::armed[macro];
    if (macro >= 0) begin
      faulty_address <= fdec_extra_fault::address[macro];
      mask <= WIDTH'(1) << fdec_extra_fault::bit_index[macro];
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

  fdec_extra_read_fault #(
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

  fdec_extra_read_fault #(
    .WIDTH(64)
  ) u_fault (
    .clock(A_BIST_EN ? A_BIST_CLK : A_CLK),
    .read(A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN),
    .address(A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_data(core_data),
    .read_data(A_DOUT)
  );

endmodule
