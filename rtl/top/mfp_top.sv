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

  logic                core_clk;
  logic                ring_clock;
  logic [3:0]          plane_clk;
  logic                core_reset_sync_n;
  logic                ingress_reset_n;
  logic                weight_reset_n;
  logic                broadcast_reset_n;
  logic                commit_reset_n;
  logic                sequencer_reset_n;
  logic [3:0]          plane_reset_n;
  logic                ring_reset_sync_n;
  logic                ring_reset_n;
  logic                ring_reset_seen;

  logic                request;
  logic                acknowledge;
  logic [7:0]          shadow_bands;
  logic [11:0]         shadow_height;
  logic [47:0]         shadow_depth;
  logic [71:0]         shadow_recip;
  logic [639:0]        shadow_warp;
  logic [7:0]          active_bands;
  logic [11:0]         active_height;
  logic [47:0]         active_depth;
  logic [71:0]         active_recip;
  logic [639:0]        active_warp;

  logic                frame_accept;
  logic                frame_start;
  logic                beat_return;
  logic                beat_valid;
  logic                beat_sof;
  logic                beat_eol;
  logic [91:0]         beat_data;
  logic                weighted_valid;
  logic                weighted_sof;
  logic                weighted_eol;
  logic [3:0]          weighted_segment;
  logic [15:0]         weighted_high;
  logic [59:0]         weighted_colour;

  logic [3:0][75:0]    bc_data;
  logic [3:0]          bc_valid;
  logic [3:0]          bc_cfg;
  logic [3:0]          bc_sof;
  logic [3:0]          bc_eol;
  logic [3:0]          bc_ready;
  logic [3:0][29:0]    px_data;
  logic [3:0]          px_valid;
  logic [3:0]          px_sof;
  logic [3:0]          cr_return;

  logic                bist_run;
  logic [3:0]          plane_bist_start;
  logic [3:0]          plane_bist_done;
  logic [3:0]          plane_bist_fail;
  logic                rf_bist_done;
  logic                rf_bist_fail;
  logic                bist_read_enable;
  logic [5:0]          bist_read_address;
  logic                bist_write_enable;
  logic [5:0]          bist_write_address;
  logic [63:0]         bist_write_data;
  logic [7:0][63:0]    bist_read_data;

  logic                unused_inputs;

  // clocks, resets and bist status
  mfp_test_ctrl u_test_ctrl (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .test_clk          (test_clk),
    .test_mode         (test_mode),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .bist_mode         (bist_mode),
    .bist_start        (bist_start),
    .core_clk          (core_clk),
    .ring_clock        (ring_clock),
    .plane_clk         (plane_clk),
    .core_reset_sync_n (core_reset_sync_n),
    .ingress_reset_n   (ingress_reset_n),
    .weight_reset_n    (weight_reset_n),
    .broadcast_reset_n (broadcast_reset_n),
    .commit_reset_n    (commit_reset_n),
    .sequencer_reset_n (sequencer_reset_n),
    .plane_reset_n     (plane_reset_n),
    .ring_reset_sync_n (ring_reset_sync_n),
    .ring_reset_n      (ring_reset_n),
    .ring_reset_seen   (ring_reset_seen),
    .bist_run          (bist_run),
    .plane_bist_start  (plane_bist_start),
    .plane_bist_done   (plane_bist_done),
    .plane_bist_fail   (plane_bist_fail),
    .rf_bist_done      (rf_bist_done),
    .rf_bist_fail      (rf_bist_fail),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // configuration ring and commit
  mfp_ring_node u_ring_node (
    .clk            (ring_clock),
    .reset_sync_n   (ring_reset_sync_n),
    .reset_n        (ring_reset_n),
    .scan_en        (scan_en),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .request        (request),
    .acknowledge    (acknowledge),
    .shadow_bands   (shadow_bands),
    .shadow_height  (shadow_height),
    .shadow_depth   (shadow_depth),
    .shadow_recip   (shadow_recip),
    .shadow_warp    (shadow_warp)
  );

  mfp_config_sync u_config_sync (
    .clk             (core_clk),
    .reset_n         (commit_reset_n),
    .ring_reset_seen (ring_reset_seen),
    .scan_en         (scan_en),
    .request         (request),
    .acknowledge     (acknowledge),
    .frame_accept    (frame_accept),
    .frame_start     (frame_start),
    .shadow_bands    (shadow_bands),
    .shadow_height   (shadow_height),
    .shadow_depth    (shadow_depth),
    .shadow_recip    (shadow_recip),
    .shadow_warp     (shadow_warp),
    .active_bands    (active_bands),
    .active_height   (active_height),
    .active_depth    (active_depth),
    .active_recip    (active_recip),
    .active_warp     (active_warp)
  );

  // video path
  mfp_ingress u_ingress (
    .clk           (core_clk),
    .reset_sync_n  (core_reset_sync_n),
    .reset_n       (ingress_reset_n),
    .bist_mode     (bist_mode),
    .s_axis_tdata  (s_axis_tdata[91:0]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .bands         (active_bands),
    .height        (active_height),
    .beat_return   (beat_return),
    .frame_accept  (frame_accept),
    .frame_start   (frame_start),
    .beat_valid    (beat_valid),
    .beat_sof      (beat_sof),
    .beat_eol      (beat_eol),
    .beat_data     (beat_data)
  );

  mfp_depth_weight u_depth_weight (
    .clk              (core_clk),
    .reset_n          (weight_reset_n),
    .depth            (active_depth),
    .recip            (active_recip),
    .beat_valid       (beat_valid),
    .beat_sof         (beat_sof),
    .beat_eol         (beat_eol),
    .beat_data        (beat_data),
    .weighted_valid   (weighted_valid),
    .weighted_sof     (weighted_sof),
    .weighted_eol     (weighted_eol),
    .weighted_segment (weighted_segment),
    .weighted_high    (weighted_high),
    .weighted_colour  (weighted_colour)
  );

  mfp_broadcast u_broadcast (
    .clk              (core_clk),
    .reset_n          (broadcast_reset_n),
    .weighted_valid   (weighted_valid),
    .weighted_sof     (weighted_sof),
    .weighted_eol     (weighted_eol),
    .weighted_segment (weighted_segment),
    .weighted_high    (weighted_high),
    .weighted_colour  (weighted_colour),
    .bands            (active_bands),
    .height           (active_height),
    .warp             (active_warp),
    .beat_return      (beat_return),
    .bc_ready         (bc_ready),
    .bc_data          (bc_data),
    .bc_valid         (bc_valid),
    .bc_cfg           (bc_cfg),
    .bc_sof           (bc_sof),
    .bc_eol           (bc_eol)
  );

  mfp_sequencer u_sequencer (
    .clk                (core_clk),
    .reset_sync_n       (core_reset_sync_n),
    .reset_n            (sequencer_reset_n),
    .test_mode          (test_mode),
    .bist_mode          (bist_mode),
    .px_data            (px_data),
    .px_valid           (px_valid),
    .px_sof             (px_sof),
    .cr_return          (cr_return),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tdest       (m_axis_tdest),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tuser       (m_axis_tuser),
    .m_axis_tready      (m_axis_tready),
    .bist_read_enable   (bist_read_enable),
    .bist_read_address  (bist_read_address),
    .bist_write_enable  (bist_write_enable),
    .bist_write_address (bist_write_address),
    .bist_write_data    (bist_write_data),
    .bist_read_data     (bist_read_data)
  );

  mfp_rf_bist u_rf_bist (
    .clk           (core_clk),
    .reset_n       (sequencer_reset_n),
    .start         (bist_run),
    .read_enable   (bist_read_enable),
    .read_address  (bist_read_address),
    .write_enable  (bist_write_enable),
    .write_address (bist_write_address),
    .write_data    (bist_write_data),
    .read_data     (bist_read_data),
    .done          (rf_bist_done),
    .fail          (rf_bist_fail)
  );

  // partitions
  mfp_plane u_plane0 (
    .clk        (plane_clk[0]),
    .rst_n      (plane_reset_n[0]),
    .bc_data    (bc_data[0]),
    .bc_valid   (bc_valid[0]),
    .bc_cfg     (bc_cfg[0]),
    .bc_sof     (bc_sof[0]),
    .bc_eol     (bc_eol[0]),
    .bc_ready   (bc_ready[0]),
    .px_data    (px_data[0]),
    .px_valid   (px_valid[0]),
    .px_sof     (px_sof[0]),
    .cr_return  (cr_return[0]),
    .scan_in    (scan_in[15:6]),
    .scan_out   (scan_out[15:6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .bist_start (plane_bist_start[0]),
    .bist_done  (plane_bist_done[0]),
    .bist_fail  (plane_bist_fail[0])
  );

  mfp_plane u_plane1 (
    .clk        (plane_clk[1]),
    .rst_n      (plane_reset_n[1]),
    .bc_data    (bc_data[1]),
    .bc_valid   (bc_valid[1]),
    .bc_cfg     (bc_cfg[1]),
    .bc_sof     (bc_sof[1]),
    .bc_eol     (bc_eol[1]),
    .bc_ready   (bc_ready[1]),
    .px_data    (px_data[1]),
    .px_valid   (px_valid[1]),
    .px_sof     (px_sof[1]),
    .cr_return  (cr_return[1]),
    .scan_in    (scan_in[25:16]),
    .scan_out   (scan_out[25:16]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .bist_start (plane_bist_start[1]),
    .bist_done  (plane_bist_done[1]),
    .bist_fail  (plane_bist_fail[1])
  );

  mfp_plane u_plane2 (
    .clk        (plane_clk[2]),
    .rst_n      (plane_reset_n[2]),
    .bc_data    (bc_data[2]),
    .bc_valid   (bc_valid[2]),
    .bc_cfg     (bc_cfg[2]),
    .bc_sof     (bc_sof[2]),
    .bc_eol     (bc_eol[2]),
    .bc_ready   (bc_ready[2]),
    .px_data    (px_data[2]),
    .px_valid   (px_valid[2]),
    .px_sof     (px_sof[2]),
    .cr_return  (cr_return[2]),
    .scan_in    (scan_in[35:26]),
    .scan_out   (scan_out[35:26]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .bist_start (plane_bist_start[2]),
    .bist_done  (plane_bist_done[2]),
    .bist_fail  (plane_bist_fail[2])
  );

  mfp_plane u_plane3 (
    .clk        (plane_clk[3]),
    .rst_n      (plane_reset_n[3]),
    .bc_data    (bc_data[3]),
    .bc_valid   (bc_valid[3]),
    .bc_cfg     (bc_cfg[3]),
    .bc_sof     (bc_sof[3]),
    .bc_eol     (bc_eol[3]),
    .bc_ready   (bc_ready[3]),
    .px_data    (px_data[3]),
    .px_valid   (px_valid[3]),
    .px_sof     (px_sof[3]),
    .cr_return  (cr_return[3]),
    .scan_in    (scan_in[45:36]),
    .scan_out   (scan_out[45:36]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .bist_mode  (bist_mode),
    .bist_start (plane_bist_start[3]),
    .bist_done  (plane_bist_done[3]),
    .bist_fail  (plane_bist_fail[3])
  );

  // top chains are stitched in the layout
  assign scan_out[5:0] = 6'd0;

  // tlast and the spare tdata bits carry nothing the design uses
  assign unused_inputs = ^{s_axis_tlast, s_axis_tdata[95:92], scan_in[5:0]};

endmodule
