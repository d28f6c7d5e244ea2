module mfp_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [95:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [1:0]   m_axis_tdest,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [45:0]  scan_in,
  output logic [45:0]  scan_out,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail
);

endmodule
