module mfp_plane #(
  parameter int STRIP_ROWS = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [75:0] bc_data,
  input  logic        bc_valid,
  input  logic        bc_cfg,
  input  logic        bc_sof,
  input  logic        bc_eol,
  output logic        bc_ready,

  output logic [29:0] px_data,
  output logic        px_valid,
  output logic        px_sof,
  input  logic        cr_return,

  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

endmodule
