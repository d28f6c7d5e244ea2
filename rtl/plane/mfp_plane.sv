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

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  if (STRIP_ROWS % 2 != 0 || STRIP_ROWS < 24 || STRIP_ROWS > 32) begin : g_strip_rows_check
    $fatal(1, "mfp_plane: STRIP_ROWS must be even and within 24 to 32");
  end

  // reset and input registers
  logic        reset;
  logic [75:0] beat_data;
  logic        beat_valid;
  logic        beat_cfg;
  logic        beat_sof;
  logic        beat_eol;
  logic        credit_return;
  logic        bist_mode_in;
  logic        bist_start_in;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      credit_return <= 1'b0;
      bist_start_in <= 1'b0;
    end else begin
      beat_valid <= bc_valid;
      credit_return <= cr_return;
      bist_start_in <= bist_start;
    end
    bist_mode_in <= bist_mode;
    beat_data <= bc_data;
    beat_cfg <= bc_cfg;
    beat_sof <= bc_sof;
    beat_eol <= bc_eol;
  end

  // scan chains are stitched in the layout
  assign scan_out = 10'd0;

  // colour scaling
  logic        pixel_beat;
  logic [2:0]  scale_stage_valid;
  logic        word_valid;
  logic [59:0] word_data;
  logic        word_sof;
  logic        word_eol;

  assign pixel_beat = beat_valid & ~beat_cfg;

  mfp_plane_scale u_scale (
    .clk         (clk),
    .reset       (reset),
    .beat_valid  (pixel_beat),
    .beat_data   (beat_data),
    .beat_sof    (beat_sof),
    .beat_eol    (beat_eol),
    .stage_valid (scale_stage_valid),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_sof    (word_sof),
    .word_eol    (word_eol)
  );

  // warp and window outputs
  logic            coord_valid;
  logic            window_valid;
  logic            window_sof;
  logic [7:0]      window_fx;
  logic [7:0]      window_fy;
  logic [4:0]      window_slot;
  logic [5:0]      window_row_offset;
  logic            window_row_step;
  logic [1:0]      window_row_ok;
  logic [1:0]      window_column_ok;
  logic [1:0][5:0] window_word;
  logic [1:0]      window_pixel;
  logic [3:0]      window_reuse;
  logic [1:0]      window_reuse_source;
  logic [7:0]      window_read_banks;

  // strip writer
  logic [2:0]  upstream_words;
  logic        config_valid;
  logic [31:0] config_x0;
  logic [31:0] config_y0;
  logic [23:0] config_a;
  logic [23:0] config_b;
  logic [23:0] config_c;
  logic [23:0] config_d;
  logic [11:0] config_height;
  logic [7:0]  config_bands;
  logic        config_take;
  logic        pending_full;
  logic [7:0]  oldest_row;
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic [59:0] write_data;
  logic [7:0]  rows_written;

  assign upstream_words = {2'b0, pixel_beat} + {2'b0, scale_stage_valid[0]} + {2'b0, scale_stage_valid[1]} + {2'b0, scale_stage_valid[2]};

  mfp_strip_write #(
    .STRIP_ROWS (STRIP_ROWS)
  ) u_strip_write (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .bist_mode         (bist_mode_in),
    .config_beat_valid (beat_valid & beat_cfg),
    .config_beat_data  (beat_data[71:0]),
    .upstream_words    (upstream_words),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_sof          (word_sof),
    .word_eol          (word_eol),
    .config_valid      (config_valid),
    .config_x0         (config_x0),
    .config_y0         (config_y0),
    .config_a          (config_a),
    .config_b          (config_b),
    .config_c          (config_c),
    .config_d          (config_d),
    .config_height     (config_height),
    .config_bands      (config_bands),
    .config_take       (config_take),
    .pending_full      (pending_full),
    .read_banks        (window_read_banks),
    .oldest_row        (oldest_row),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .write_data        (write_data),
    .rows_written      (rows_written),
    .bc_ready          (bc_ready)
  );

  // warp coordinates, clamp and window
  mfp_warp_coord #(
    .STRIP_ROWS (STRIP_ROWS)
  ) u_warp_coord (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .config_valid      (config_valid),
    .config_x0         (config_x0),
    .config_y0         (config_y0),
    .config_a          (config_a),
    .config_b          (config_b),
    .config_c          (config_c),
    .config_d          (config_d),
    .config_height     (config_height),
    .config_bands      (config_bands),
    .config_take       (config_take),
    .pending_full      (pending_full),
    .credit_return     (credit_return),
    .rows_written      (rows_written),
    .oldest_row        (oldest_row),
    .coord_valid       (coord_valid),
    .window_valid      (window_valid),
    .window_sof        (window_sof),
    .window_fx         (window_fx),
    .window_fy         (window_fy),
    .window_slot       (window_slot),
    .window_row_offset (window_row_offset),
    .window_row_step   (window_row_step),
    .window_row_ok     (window_row_ok),
    .window_column_ok  (window_column_ok),
    .window_word       (window_word),
    .window_pixel      (window_pixel),
    .window_reuse      (window_reuse),
    .window_reuse_source (window_reuse_source),
    .window_read_banks (window_read_banks)
  );

  // tap read
  logic [7:0][7:0]  read_address;
  logic [7:0][63:0] read_data;
  logic             tap_valid;
  logic             tap_sof;
  logic [7:0]       tap_fx;
  logic [8:0]       tap_fx_rest;
  logic [7:0]       tap_fy;
  logic [8:0]       tap_fy_rest;
  logic [3:0][29:0] tap;

  mfp_tap_read #(
    .STRIP_ROWS (STRIP_ROWS)
  ) u_tap_read (
    .clk               (clk),
    .reset             (reset),
    .window_valid      (window_valid),
    .window_sof        (window_sof),
    .window_fx         (window_fx),
    .window_fy         (window_fy),
    .window_slot       (window_slot),
    .window_row_offset (window_row_offset),
    .window_row_step   (window_row_step),
    .window_row_ok     (window_row_ok),
    .window_column_ok  (window_column_ok),
    .window_word       (window_word),
    .window_pixel      (window_pixel),
    .window_reuse      (window_reuse),
    .window_reuse_source (window_reuse_source),
    .read_address      (read_address),
    .read_data         (read_data),
    .tap_valid         (tap_valid),
    .tap_sof           (tap_sof),
    .tap_fx            (tap_fx),
    .tap_fx_rest       (tap_fx_rest),
    .tap_fy            (tap_fy),
    .tap_fy_rest       (tap_fy_rest),
    .tap               (tap)
  );

  // strip buffer
  logic       bist_enable;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       bist_value;

  mfp_strip_buffer u_strip_buffer (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .bist_mode     (bist_mode_in),
    .read_enable   (window_read_banks),
    .read_address  (read_address),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_value    (bist_value),
    .read_data     (read_data)
  );

  // bilinear filter and pixel output
  mfp_bilinear u_bilinear (
    .clk         (clk),
    .reset       (reset),
    .tap_valid   (tap_valid),
    .tap_sof     (tap_sof),
    .tap_fx      (tap_fx),
    .tap_fx_rest (tap_fx_rest),
    .tap_fy      (tap_fy),
    .tap_fy_rest (tap_fy_rest),
    .tap         (tap),
    .px_data     (px_data),
    .px_valid    (px_valid),
    .px_sof      (px_sof)
  );

  // memory BIST
  mfp_sram_bist u_sram_bist (
    .clk          (clk),
    .reset        (reset),
    .bist_mode    (bist_mode_in),
    .bist_start   (bist_start_in),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_value   (bist_value),
    .read_data    (read_data),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // Assertions start once reset has been high for eight cycles in a row,
  // because the state before it is random, and a random start can pulse
  // reset for a cycle or two before the real reset arrives.
  logic [3:0] reset_cycles = 4'd0;
  logic       assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_cycles == 4'd8) begin
      assertions_on <= 1'b1;
    end
  end

  pixel_latency: assert property (@(posedge clk) disable iff (reset || !assertions_on) px_valid == $past(coord_valid, 9))
    else $error("pixel latency from the coordinate register is not 9 cycles");

endmodule
