module fdec_reg_bank (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_enable,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic        control_enable,
  output logic [3:0]  mu_shift,
  output logic [7:0]  clear_request,
  output logic [7:0]  adapt,
  input  logic        init_done,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail_any,
  input  logic [17:0] bist_result,
  input  logic [7:0]  clear_pending,
  input  logic        block_started,
  input  logic        residual_held
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h03;
  localparam logic [7:0] ADDRESS_BIST_RESULT = 8'h04;
  localparam logic [7:0] ADDRESS_BLOCKS = 8'h05;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h06;
  localparam logic [7:0] ADDRESS_ADAPT = 8'h07;
  localparam logic [7:0] ADDRESS_REVISION = 8'h08;

  localparam logic [31:0] ID_VALUE = 32'h4644_4543;

  logic        write_strobe;
  logic [31:0] blocks;
  logic [31:0] scratch;
  logic [31:0] read_value;

  // Bits that a metal change sets, each from a tie cell of its own: the revision of the function seen
  // at the registers, and the reserved STATUS bits 7 to 5, through which a later status flag reaches
  // the read path. Revision 1 (release 1.3.1 on) takes bit 0 from its tie-high cell; STATUS bit 4 is
  // residual_held, an ordinary register of the top.
  logic [3:0] revision;
  logic [7:5] status_reserved;

  for (genvar i = 0; i < 4; i++) begin : g_revision
    fdec_revision_bit #(.VALUE(i == 0)) u_bit (.value(revision[i]));
  end

  for (genvar i = 5; i < 8; i++) begin : g_status_reserved
    fdec_revision_bit u_bit (.value(status_reserved[i]));
  end

  assign write_strobe = access_valid && access_write;

  // The gates also open in reset and in the cycle after it. A simulator applies an asynchronous reset
  // only on an edge of the clock or the reset, and the reset may be low from time zero.
  logic reset_load;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_load <= 1'b1;
    end else begin
      reset_load <= 1'b0;
    end
  end

  // every register written or read through the port loads only with access_valid
  logic access_clock;
  logic blocks_clock;

  fdec_clock_gate u_gate_access (
    .clk(clk),
    .enable(access_valid || reset_load),
    .test_enable(test_enable),
    .gated_clk(access_clock)
  );

  fdec_clock_gate u_gate_blocks (
    .clk(clk),
    .enable(block_started || reset_load),
    .test_enable(test_enable),
    .gated_clk(blocks_clock)
  );

  // writable registers
  always_ff @(posedge access_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_enable <= 1'b1;
      mu_shift <= 4'd4;
      scratch <= '0;
    end else if (write_strobe) begin
      if (access_address == ADDRESS_CONTROL) begin
        control_enable <= access_write_data[0];
        mu_shift <= access_write_data[7:4];
      end
      if (access_address == ADDRESS_SCRATCH) begin
        scratch <= access_write_data;
      end
    end
  end

  // adaptation enable, one bit a pair
  always_ff @(posedge access_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      adapt <= 8'hff;
    end else if (write_strobe && access_address == ADDRESS_ADAPT) begin
      adapt <= access_write_data[7:0];
    end
  end

  // clear requests, one cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_request <= '0;
    end else if (write_strobe && access_address == ADDRESS_CLEAR) begin
      clear_request <= access_write_data[7:0];
    end else begin
      clear_request <= '0;
    end
  end

  // block counter
  always_ff @(posedge blocks_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      blocks <= '0;
    end else if (block_started) begin
      blocks <= blocks + 32'd1;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value[7:0] = {mu_shift, 3'b000, control_enable};
      ADDRESS_STATUS: read_value[15:0] = {clear_pending, status_reserved[7:5], residual_held, bist_fail_any, bist_done,
                                          bist_busy, init_done};
      ADDRESS_CLEAR: read_value[7:0] = clear_pending;
      ADDRESS_BIST_RESULT: read_value[17:0] = bist_result;
      ADDRESS_BLOCKS: read_value = blocks;
      ADDRESS_SCRATCH: read_value = scratch;
      ADDRESS_ADAPT: read_value[7:0] = adapt;
      ADDRESS_REVISION: read_value[3:0] = revision;
      default: read_value = '0;
    endcase
  end

  // writes return zero
  always_ff @(posedge access_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_read_data <= '0;
    end else if (access_valid) begin
      access_read_data <= access_write ? '0 : read_value;
    end
  end

endmodule
