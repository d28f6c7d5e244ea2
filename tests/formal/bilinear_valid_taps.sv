module bilinear_valid_taps (
  input  logic             clk,
  input  logic             reset,
  input  logic             tap_valid,
  input  logic             tap_sof,
  input  logic [7:0]       tap_fx,
  input  logic [8:0]       tap_fx_rest,
  input  logic [7:0]       tap_fy,
  input  logic [8:0]       tap_fy_rest,
  input  logic [3:0][29:0] tap_first,
  input  logic [3:0][29:0] tap_second
);

  logic [29:0] px_data [2];
  logic        px_valid [2];
  logic        px_sof [2];

  mfp_bilinear u_first (
    .tap      (tap_first),
    .px_data  (px_data[0]),
    .px_valid (px_valid[0]),
    .px_sof   (px_sof[0]),
    .*
  );

  mfp_bilinear u_second (
    .tap      (tap_second),
    .px_data  (px_data[1]),
    .px_valid (px_valid[1]),
    .px_sof   (px_sof[1]),
    .*
  );

  // two copies whose taps agree only with tap_valid
  always_comb begin
    if (tap_valid) assume (tap_first == tap_second);
    assert (px_valid[0] == px_valid[1]);
    assert (px_sof[0] == px_sof[1]);
    assert (px_data[0] == px_data[1]);
  end

endmodule
