module fdec_mem_ctrl (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        bist_start_tck,
  input  logic [3:0]  lane_init_done,
  input  logic [3:0]  lane_bist_done,
  input  logic [15:0] lane_bist_fail,
  output logic        lane_bist_start,
  output logic        memory_ready,
  output logic        bist_busy,
  output logic        bist_done,
  output logic        bist_fail_any,
  output logic [17:0] bist_result,
  output logic        functional_hold,
  output logic        bist_enable,
  output logic        bist_memory_enable,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_address,
  output logic [63:0] bist_write_data,
  input  logic [63:0] bist_read_data_ref,
  input  logic [63:0] bist_read_data_rcv
);

  // cycles between the functional hold and the first bist command
  localparam int FENCE_CYCLES = 8;

  logic        start_sync;
  logic        start_previous;
  logic        start_edge;
  logic        fill_pending;
  logic        engine_busy;
  logic        fill_done;
  logic        march_done;
  logic [1:0]  engine_fail;
  logic [3:0]  lane_init_done_sample;
  logic [3:0]  lane_bist_done_sample;
  logic [15:0] lane_bist_fail_sample;
  logic        fill_complete;
  logic        bist_requested;
  logic        bist_launched;
  logic        launch;
  logic [3:0]  fence_count;
  logic        ready_next;
  logic        done_next;

  // both reset to 1, so a start bit left set in the test data register does not rerun bist after rst_n
  fdec_sync #(
    .RESET_VALUE(1'b1)
  ) u_start_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(bist_start_tck),
    .q(start_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start_edge = start_sync && !start_previous;

  // zero fill after reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fill_pending <= 1'b1;
    end else begin
      fill_pending <= 1'b0;
    end
  end

  // lane status
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_init_done_sample <= '0;
      lane_bist_done_sample <= '0;
      lane_bist_fail_sample <= '0;
    end else begin
      lane_init_done_sample <= lane_init_done;
      lane_bist_done_sample <= lane_bist_done;
      lane_bist_fail_sample <= lane_bist_fail;
    end
  end

  // bist engine for u_ref_buf and u_rcv_buf
  fdec_bist_march #(
    .MACROS(2),
    .WIDTH(64)
  ) u_march (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .start_fill(fill_pending),
    .start_march(launch),
    .busy(engine_busy),
    .fill_done(fill_done),
    .march_done(march_done),
    .fail(engine_fail),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_data(bist_write_data),
    .bist_read_data({bist_read_data_rcv, bist_read_data_ref})
  );

  assign fill_complete = fill_done && !engine_busy && (&lane_init_done_sample);

  // the launch waits for every zero fill and FENCE_CYCLES of functional hold, so the datapath
  // has dropped its sram enables before A_BIST_EN changes
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_requested <= 1'b0;
      fence_count <= 4'(FENCE_CYCLES);
      bist_launched <= 1'b0;
      launch <= 1'b0;
    end else begin
      if (start_edge) begin
        bist_requested <= 1'b1;
      end
      if (bist_requested && fence_count != '0) begin
        fence_count <= fence_count - 4'd1;
      end
      if (bist_requested && fence_count == '0 && fill_complete && !bist_launched) begin
        bist_launched <= 1'b1;
        launch <= 1'b1;
      end else begin
        launch <= 1'b0;
      end
    end
  end

  assign lane_bist_start = launch;

  // memory state
  assign ready_next = fill_complete && !bist_requested && !start_edge;
  assign done_next = bist_launched && march_done && !engine_busy && (&lane_bist_done_sample);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      memory_ready <= 1'b0;
      functional_hold <= 1'b1;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_fail_any <= 1'b0;
      bist_result <= '0;
    end else begin
      memory_ready <= ready_next;
      functional_hold <= !ready_next;
      bist_busy <= (bist_requested || start_edge) && !done_next;
      bist_done <= done_next;
      bist_fail_any <= (|lane_bist_fail_sample) || (|engine_fail);
      bist_result <= {lane_bist_fail_sample, engine_fail};
    end
  end

endmodule
