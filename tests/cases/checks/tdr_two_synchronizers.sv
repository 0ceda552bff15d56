// The earlier test data register, with separate done and fail synchronizers, kept as a bad input of check-tdr-crossing.
module fdec_tdr (
  input  logic tck,
  input  logic tap_rst_n,
  input  logic tap_select,
  input  logic tap_capture,
  input  logic tap_shift,
  input  logic tap_update,
  input  logic tap_tdi,
  output logic tap_tdo,
  output logic scan_enable,
  output logic test_mode,
  output logic bist_start,
  input  logic bist_done,
  input  logic bist_fail
);

  logic [7:0] shift_stage;
  logic [2:0] update_stage;
  logic       bist_done_sync;
  logic       bist_fail_sync;

  // status into tck
  fdec_sync u_bist_done_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .d(bist_done),
    .q(bist_done_sync)
  );

  fdec_sync u_bist_fail_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .d(bist_fail),
    .q(bist_fail_sync)
  );

  // shift stage
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      shift_stage <= '0;
    end else if (tap_select) begin
      if (tap_capture) begin
        shift_stage <= {3'b000, bist_fail_sync, bist_done_sync, update_stage};
      end else if (tap_shift) begin
        shift_stage <= {tap_tdi, shift_stage[7:1]};
      end
    end
  end

  assign tap_tdo = shift_stage[0];

  // update stage
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      update_stage <= '0;
    end else if (tap_select && tap_update) begin
      update_stage <= shift_stage[2:0];
    end
  end

  assign scan_enable = update_stage[0];
  assign test_mode = update_stage[1];
  assign bist_start = update_stage[2];

endmodule
