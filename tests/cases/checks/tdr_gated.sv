// The shift stage holds by a clock gate instead of its own feedback. The gate's test enable is the scan
// enable that this register drives, so in scan shift every tck edge loads the stage, Exit1-DR included.
module fdec_tdr_gated (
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
  logic       shift_clk;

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
  sg13g2_slgcp_1 u_shift_gate (
    .CLK(tck),
    .GATE(tap_select & (tap_capture | tap_shift)),
    .SCE(scan_enable),
    .GCLK(shift_clk)
  );

  always_ff @(posedge shift_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      shift_stage <= '0;
    end else if (tap_capture) begin
      shift_stage <= {3'b000, bist_fail_sync, bist_done_sync, update_stage};
    end else begin
      shift_stage <= {tap_tdi, shift_stage[7:1]};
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
