// idle load for the power check, after the workload run's start-up
module fdec_idle_tb;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h05;
  localparam int SETTLE_CYCLES = 1000;
  localparam int REGISTER_TIMEOUT = 1000;

  // clocks
  real clk_period = 7.407;
  real reg_period = 20.0;
  real tck_period = 50.0;
  int clk_period_ps = 7407;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  // resets
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tap_rst_n = 1'b0;

  // streams, held quiet
  logic ref_valid = 1'b0;
  logic [2:0] ref_pair = 3'd0;
  logic [15:0] ref_i = 16'd0;
  logic [15:0] ref_q = 16'd0;
  wire ref_ready;
  logic rcv_valid = 1'b0;
  logic [2:0] rcv_pair = 3'd0;
  logic [15:0] rcv_i = 16'd0;
  logic [15:0] rcv_q = 16'd0;
  wire rcv_ready;
  wire res_valid;
  wire [2:0] res_pair;
  wire [15:0] res_i;
  wire [15:0] res_q;
  logic res_ready = 1'b0;

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // test access and scan
  logic tap_select = 1'b0;
  logic tap_capture = 1'b0;
  logic tap_shift = 1'b0;
  logic tap_update = 1'b0;
  logic tap_tdi = 1'b0;
  wire tap_tdo;
  logic [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  fdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_valid(ref_valid),
    .ref_pair(ref_pair),
    .ref_i(ref_i),
    .ref_q(ref_q),
    .ref_ready(ref_ready),
    .rcv_valid(rcv_valid),
    .rcv_pair(rcv_pair),
    .rcv_i(rcv_i),
    .rcv_q(rcv_q),
    .rcv_ready(rcv_ready),
    .res_valid(res_valid),
    .res_pair(res_pair),
    .res_i(res_i),
    .res_q(res_q),
    .res_ready(res_ready),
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
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string cases_folder = "tests/cases/";
  int idle_cycles = 20000;
  logic setup_done = 1'b0;
  logic never = 1'b0;
  logic failed = 1'b0;
  logic idle_window = 1'b0;
  int cycle = 0;

  initial begin
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases/";
    end
    if (cases_folder.len() > 0 && cases_folder.substr(cases_folder.len() - 1, cases_folder.len() - 1) != "/") begin
      cases_folder = {cases_folder, "/"};
    end
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) begin
      idle_cycles = 20000;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 7.407;
    end
    clk_period_ps = $rtoi(clk_period * 1000.0 + 0.5);
    setup_done = 1'b1;
  end

  // clock generators, with the bench's phases
  initial begin
    int period_ps;
    int high_ps;
    wait (setup_done);
    period_ps = clk_period_ps;
    high_ps = period_ps / 2;
    #(0.913);
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #(3.217);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  initial begin
    #(11.59);
    forever begin
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  // verdicts
  task automatic fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL idle: %s (cycle %0d, %0t ps)", reason, cycle, $time);
    end
    failed = 1'b1;
    $finish;
    @(posedge never);
  endtask

  // The residual port is ready from reset release on, as in the bench's workload run, and no residual may
  // come out without input.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle > SETTLE_CYCLES + idle_cycles + 20000) begin
      fail("watchdog");
    end
    res_ready = rst_n;
    if (idle_window && res_valid) begin
      fail("res_valid with no input");
    end
  end

  // register master, as in the bench
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h1234_5679 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] random_register = 32'h3c6e_f372;

  task automatic register_idle_fields();
    random_register = next_random(random_register);
    reg_addr = random_register[7:0];
    reg_write = random_register[8];
    random_register = next_random(random_register);
    reg_wdata = random_register;
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int count;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    @(negedge reg_clk);
    reg_req = 1'b1;
    @(negedge reg_clk);
    count = 0;
    while (!reg_ack) begin
      @(negedge reg_clk);
      count = count + 1;
      if (count > REGISTER_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %02h", address));
      end
    end
    read_data = reg_rdata;
    if (write && read_data != 32'd0) begin
      fail($sformatf("reg_rdata %08h on a write to address %02h", read_data, address));
    end
    reg_req = 1'b0;
    register_idle_fields();
    count = 0;
    while (reg_ack) begin
      @(negedge reg_clk);
      count = count + 1;
      if (count > REGISTER_TIMEOUT) begin
        fail("reg_ack stays high after reg_req fell");
      end
    end
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_access(1'b0, address, 32'd0, data);
    if (data != expected) begin
      fail($sformatf("%s: address %02h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // start-up of the workload run
  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tap_rst_n = 1'b0;
    register_idle_fields();
    wait_clk(40);
    #(clk_period * 0.37);
    tap_rst_n = 1'b1;
    @(negedge reg_clk);
    #(reg_period * 0.29);
    reg_rst_n = 1'b1;
    wait_clk(3);
    #(clk_period * 0.61);
    rst_n = 1'b1;
  endtask

  logic [31:0] case_meta [16];

  initial begin
    logic [31:0] ignored;
    logic [31:0] control;
    int mu;
    wait (setup_done);
    for (int i = 0; i < 16; i++) begin
      case_meta[i] = 32'hdead_beef;
    end
    $readmemh({cases_folder, "workload.meta.hex"}, case_meta);
    if (case_meta[0] > 32'd15) begin
      fail("workload case has no usable mu_shift");
    end
    mu = int'(case_meta[0]);
    $display("idle after the workload's start-up: mu_shift %0d, %0d cycles settle, %0d cycles idle", mu,
             SETTLE_CYCLES, idle_cycles);
    power_up();
    control = {24'd0, 4'(mu), 3'd0, 1'b1};
    register_access(1'b1, ADDRESS_CONTROL, control, ignored);
    register_expect(ADDRESS_CONTROL, control, "CONTROL after write");

    // The window opens once the start-up has settled, and its ends go to the power check as figures.
    wait_clk(SETTLE_CYCLES);
    idle_window = 1'b1;
    $display("FIGURE idle_start_ns %0d", $rtoi($realtime) + 1);
    wait_clk(idle_cycles);
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    idle_window = 1'b0;

    register_expect(ADDRESS_STATUS, 32'h0000_0001, "STATUS when idle");
    register_expect(ADDRESS_BLOCKS, 32'd0, "BLOCKS after idle");
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
