module tap_read_reset (
  input  logic             clk,
  input  logic             reset,
  input  logic             window_valid,
  input  logic             window_sof,
  input  logic [7:0]       window_fx,
  input  logic [7:0]       window_fy,
  input  logic [4:0]       window_slot,
  input  logic [5:0]       window_row_offset,
  input  logic             window_row_step,
  input  logic [1:0]       window_row_ok,
  input  logic [1:0]       window_column_ok,
  input  logic [1:0][5:0]  window_word,
  input  logic [1:0]       window_pixel,
  input  logic [3:0]       window_reuse,
  input  logic [1:0]       window_reuse_source,
  input  logic [7:0][63:0] read_data
);

  logic [7:0][7:0] read_address [2];
  logic            tap_valid [2];
  logic            tap_sof [2];
  logic [7:0]      tap_fx [2];
  logic [8:0]      tap_fx_rest [2];
  logic [7:0]      tap_fy [2];
  logic [8:0]      tap_fy_rest [2];
  logic [3:0][29:0] tap [2];
  logic            fresh = 1'b0;
  logic [1:0]      reset_before = 2'b00;

  mfp_tap_read u_rtl (
    .read_address (read_address[0]),
    .tap_valid    (tap_valid[0]),
    .tap_sof      (tap_sof[0]),
    .tap_fx       (tap_fx[0]),
    .tap_fx_rest  (tap_fx_rest[0]),
    .tap_fy       (tap_fy[0]),
    .tap_fy_rest  (tap_fy_rest[0]),
    .tap          (tap[0]),
    .*
  );

  mfp_tap_read_changed u_changed (
    .read_address (read_address[1]),
    .tap_valid    (tap_valid[1]),
    .tap_sof      (tap_sof[1]),
    .tap_fx       (tap_fx[1]),
    .tap_fx_rest  (tap_fx_rest[1]),
    .tap_fy       (tap_fy[1]),
    .tap_fy_rest  (tap_fy_rest[1]),
    .tap          (tap[1]),
    .*
  );

  // The partition's reset is the top's synchronized core reset, which is
  // high for many cycles at a time. A reset of one cycle would let the
  // changed copy pass on one more pixel, so it is excluded.
  always_ff @(posedge clk) begin
    reset_before <= {reset_before[0], reset};
  end

  // set by a clk edge with reset high, cleared by the first pixel after it
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b1;
    end else if (window_valid) begin
      fresh <= 1'b0;
    end
  end

  // The warp never marks reuse on its first pixel after a reset (job
  // warp_first_pixel), and the filter reads the taps only with tap_valid
  // (job bilinear_valid_taps). Both copies share read_data, because their
  // read addresses are equal and the macros are driven by the warp and the
  // write queue alone.
  always_comb begin
    if (fresh && window_valid) assume (window_reuse == 4'd0);
    if (reset_before == 2'b01) assume (reset);
    assert (read_address[0] == read_address[1]);
    assert (tap_valid[0] == tap_valid[1]);
    assert (tap_sof[0] == tap_sof[1]);
    assert ({tap_fx[0], tap_fx_rest[0], tap_fy[0], tap_fy_rest[0]}
            == {tap_fx[1], tap_fx_rest[1], tap_fy[1], tap_fy_rest[1]});
    if (tap_valid[0]) assert (tap[0] == tap[1]);
  end

endmodule
