module mfp_plane (bc_cfg, bc_eol, bc_ready, bc_sof, bc_valid, bist_done,
    bist_fail, bist_mode, bist_start, clk, cr_return, px_sof, px_valid,
    rst_n, scan_en, test_mode, bc_data, px_data, scan_in, scan_out);
 input bc_cfg;
 input bc_eol;
 output bc_ready;
 input bc_sof;
 input bc_valid;
 output bist_done;
 output bist_fail;
 input bist_mode;
 input bist_start;
 input clk;
 input cr_return;
 output px_sof;
 output px_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input [75:0] bc_data;
 output [29:0] px_data;
 input [9:0] scan_in;
 output [9:0] scan_out;

 SDFHx9_ASAP7_75t_R valid_reg (.CLK(clk), .D(bc_valid), .SE(scan_en), .SI(scan_in[0]), .QN(px_valid));
endmodule
