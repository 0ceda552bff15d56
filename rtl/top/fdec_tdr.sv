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
  logic       bist_done_tck;
  logic       bist_fail_tck;

  // status into tck: done through a synchronizer, and fail as data qualified by it. The core sets fail
  // no later than done and changes neither until its next reset, so at the first tck edge after the
  // synchronized done rises fail has been settled for at least one tck period; it is taken there, and
  // held while done stays up. A capture that reads done at 1 therefore reads the final fail beside it.
  fdec_sync u_bist_done_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .d(bist_done),
    .q(bist_done_sync)
  );

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      bist_done_tck <= 1'b0;
      bist_fail_tck <= 1'b0;
    end else begin
      bist_done_tck <= bist_done_sync;
      if (!bist_done_sync) begin
        bist_fail_tck <= 1'b0;
      end else if (!bist_done_tck) begin
        bist_fail_tck <= bist_fail;
      end
    end
  end

  // shift stage
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      shift_stage <= '0;
    end else if (tap_select) begin
      if (tap_capture) begin
        shift_stage <= {3'b000, bist_fail_tck, bist_done_tck, update_stage};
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
