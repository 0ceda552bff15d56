`timescale 1ns / 1ps

module fdec_tdr_crossing_tb;

  localparam real TCK_PERIOD = 50.0;
  localparam real CLK_PERIOD = 6.666;
  // clock to output and wire from the core's done flop to the test data register
  localparam real DONE_DELAY = 1.0;
  localparam int PHASES = 4;
  localparam int FRACTIONS = 9;
  // done rises at one of the clk edges 8 to 22 after the reference, which span two tck periods
  localparam int FIRST_EDGE = 8;
  localparam int EDGES = 15;
  localparam int FIRST_OFFSET = -1;
  localparam int OFFSETS = 6;
  localparam int POLLS = 4;
  localparam int REPORTED = 10;

  // test access
  logic tck = 1'b0;
  logic tap_rst_n = 1'b0;
  logic tap_select = 1'b0;
  logic tap_capture = 1'b0;
  logic tap_shift = 1'b0;
  logic tap_update = 1'b0;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  wire scan_enable;
  wire test_mode;
  wire bist_start;

  // clk domain
  logic clk = 1'b0;
  logic core_reset = 1'b0;
  logic done_core = 1'b0;
  logic fail_core = 1'b0;
  real clk_phase = 0.0;
  int clk_edges = 0;
  int fault_edge = -1;
  logic fault = 1'b0;
  event clk_align;

  // as the test data register sees them
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  real fail_skew = 0.0;

  fdec_tdr dut (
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
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // The clock restarts at each trial's reference tck edge, so the phase of clk against tck is set per trial.
  // clk_edges counts whole periods from the restart and changes on the falling edge, away from the flops.
  always begin : clock
    clk = 1'b0;
    clk_edges = 0;
    #(clk_phase);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2.0);
      clk = 1'b0;
      clk_edges = clk_edges + 1;
      #(CLK_PERIOD / 2.0);
    end
  end

  always @(clk_align) begin
    disable clock;
  end

  // late fault: the last read sets fail at the edge where the march ends
  always @(posedge clk or posedge core_reset) begin
    if (core_reset) begin
      done_core <= 1'b0;
      fail_core <= 1'b0;
    end else if (clk_edges == fault_edge) begin
      done_core <= 1'b1;
      fail_core <= fault;
    end
  end

  // fail reaches the register later than done by fail_skew, at its rise and at its fall
  always @(done_core) begin
    bist_done <= #(DONE_DELAY) done_core;
  end

  always @(fail_core) begin
    bist_fail <= #(DONE_DELAY + fail_skew) fail_core;
  end

  // verdicts
  int trials = 0;
  int captures = 0;
  int done_captures = 0;
  int violations = 0;
  int errors = 0;
  string trial_name;

  task automatic report(input string text);
    if (violations + errors <= REPORTED) begin
      $display("%s: %s", trial_name, text);
    end
  endtask

  // The TAP changes its controls on the falling edges of tck and takes tap_tdo there. Called at a falling
  // edge, it captures at the next rising edge, shifts zeros in for eight edges and updates.
  task automatic scan(output logic [7:0] captured);
    tap_select = 1'b1;
    tap_capture = 1'b1;
    @(negedge tck);
    tap_capture = 1'b0;
    tap_shift = 1'b1;
    tap_tdi = 1'b0;
    for (int i = 0; i < 8; i++) begin
      captured[i] = tap_tdo;
      @(negedge tck);
    end
    tap_shift = 1'b0;
    tap_update = 1'b1;
    @(negedge tck);
    tap_update = 1'b0;
    tap_select = 1'b0;
  endtask

  task automatic check(input logic [7:0] captured, input logic before_arrival);
    captures++;
    if (captured[7:5] !== 3'b000 || captured[2:0] !== 3'b000) begin
      errors++;
      report($sformatf("capture reads %02h, other bits than done and fail set", captured));
    end
    if (captured[3] === 1'b1) begin
      done_captures++;
      if (before_arrival) begin
        errors++;
        report($sformatf("capture reads %02h, done at 1 before it arrived", captured));
      end
      if (fault && captured[4] !== 1'b1) begin
        violations++;
        report($sformatf("capture reads %02h, bist_done at 1 with bist_fail at 0", captured));
      end
    end
    if (!fault && captured[4] !== 1'b0) begin
      errors++;
      report($sformatf("capture reads %02h, bist_fail at 1 with no fault", captured));
    end
  endtask

  // One trial: done rises at clk edge number edge after a restart of clk at phase ns past the reference
  // tck edge, fail with it when fault is set, and the first capture falls offset tck edges after the
  // first rising edge that follows the arrival of done.
  task automatic trial(input real phase, input int edge_number, input real fraction, input int offset,
                       input logic with_fault);
    logic [7:0] captured;
    real arrival;
    int first_edge;
    int polls;

    trials++;
    trial_name = $sformatf("phase %.3f ns, clk edge %0d, skew %.1f of tck, capture offset %0d, %s", phase,
                           edge_number, fraction, offset, with_fault ? "late fault" : "no fault");

    // reference edge
    repeat (3) @(negedge tck);
    @(posedge tck);
    clk_phase = phase;
    fault_edge = edge_number;
    fault = with_fault;
    fail_skew = fraction * TCK_PERIOD;
    -> clk_align;

    // first capture
    arrival = phase + edge_number * CLK_PERIOD + DONE_DELAY;
    first_edge = $rtoi(arrival / TCK_PERIOD) + 1;
    repeat (first_edge + offset - 1) @(posedge tck);
    @(negedge tck);
    scan(captured);
    check(captured, offset < 0);

    // done must be read at 1
    polls = 0;
    while (captured[3] !== 1'b1 && polls < POLLS) begin
      scan(captured);
      check(captured, 1'b0);
      polls++;
    end
    if (captured[3] !== 1'b1) begin
      errors++;
      report("bist_done never read at 1");
    end

    // core reset clears done and fail together, and done must be read at 0
    #(7.0);
    core_reset = 1'b1;
    #(20.0);
    core_reset = 1'b0;
    @(negedge tck);
    polls = 0;
    do begin
      scan(captured);
      check(captured, 1'b0);
      polls++;
    end while (captured[3] !== 1'b0 && polls < POLLS);
    if (captured[3] !== 1'b0) begin
      errors++;
      report("bist_done still read at 1 after a core reset");
    end
  endtask

  initial begin
    repeat (4) @(negedge tck);
    tap_rst_n = 1'b1;

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int edge_number = FIRST_EDGE; edge_number < FIRST_EDGE + EDGES; edge_number++) begin
        for (int offset = FIRST_OFFSET; offset < FIRST_OFFSET + OFFSETS; offset++) begin
          trial(phase * CLK_PERIOD / (2.0 * PHASES), edge_number, 0.5, offset, 1'b0);
          for (int fraction = 1; fraction <= FRACTIONS; fraction++) begin
            trial(phase * CLK_PERIOD / (2.0 * PHASES), edge_number, fraction / 10.0, offset, 1'b1);
          end
        end
      end
    end

    if (violations == 0 && errors == 0 && done_captures >= trials) begin
      $display("TDR CROSSING PASS: %0d trials, %0d captures, %0d with bist_done at 1 and bist_fail as set", trials,
               captures, done_captures);
      $finish;
    end
    $display("TDR CROSSING FAIL: %0d captures read bist_done at 1 with bist_fail at 0, %0d other errors, in %0d trials",
             violations, errors, trials);
    $fatal(1);
  end

  // watchdog
  initial begin
    #(50.0e6);
    $display("TDR CROSSING FAIL: watchdog after %0d trials", trials);
    $fatal(1);
  end

endmodule
