module fdec_reg_port (
  input  logic        reg_clock,
  input  logic        reg_rst_sync_n,
  input  logic        reg_core_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        request;
  logic        acknowledge_sync;
  logic        acknowledged;
  logic        crossing_idle;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;
  logic        request_sync;
  logic        core_idle;
  logic        read_pending;
  logic        acknowledge;
  logic [31:0] read_data;

  // register clock side
  assign crossing_idle = !request && !acknowledge_sync;

  fdec_sync u_acknowledge_sync (
    .clk(reg_clock),
    .rst_n(reg_rst_sync_n),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // a core reset clears the request on the clock
  always_ff @(posedge reg_clock or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      request <= 1'b0;
    end else if (!reg_core_rst_n) begin
      request <= 1'b0;
    end else begin
      if (reg_req && !acknowledged && crossing_idle) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // reg_ack changes only at reg_clk edges: the register reset clears it at once, since the master is
  // reset with it, and a core reset clears it at each edge from the first one after its assertion, so
  // an acknowledge that has risen stays up for the master and the acknowledged flag to take
  always_ff @(posedge reg_clock or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      reg_ack <= 1'b0;
    end else if (!reg_core_rst_n) begin
      reg_ack <= 1'b0;
    end else if (request && acknowledge_sync) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // kept through a core reset, so a request still held after a seen acknowledge is not rerun
  always_ff @(posedge reg_clock or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      acknowledged <= 1'b0;
    end else begin
      acknowledged <= reg_req && (acknowledged || reg_ack);
    end
  end

  // held request fields
  always_ff @(posedge reg_clock) begin
    if (crossing_idle) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  // read data return
  always_ff @(posedge reg_clock or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      reg_rdata <= '0;
    end else if (request && acknowledge_sync) begin
      reg_rdata <= read_data;
    end
  end

  // core clock side
  fdec_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_sync)
  );

  assign core_idle = !access_valid && !read_pending && !acknowledge;

  // the core works from its own copy because a register reset lets the held fields reload at once
  // the copy ignores the clear, which may arrive near a clock edge, to avoid a partly copied address
  always_ff @(posedge clk) begin
    if (request_sync && core_idle) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // access and acknowledge
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      read_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!core_reg_rst_n) begin
      access_valid <= 1'b0;
      read_pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= request_sync && core_idle;
      read_pending <= access_valid;
      if (read_pending) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // not reset, so a core reset never changes the word the register side is taking
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= access_read_data;
    end
  end

endmodule
