module mfp_warp_coord #(
  parameter int STRIP_ROWS = 32
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             config_valid,
  input  logic [31:0]      config_x0,
  input  logic [31:0]      config_y0,
  input  logic [23:0]      config_a,
  input  logic [23:0]      config_b,
  input  logic [23:0]      config_c,
  input  logic [23:0]      config_d,
  input  logic [11:0]      config_height,
  input  logic [7:0]       config_bands,
  output logic             config_take,
  output logic             pending_full,

  input  logic             credit_return,
  input  logic [7:0]       rows_written,
  output logic [7:0]       oldest_row,
  output logic             coord_valid,

  output logic             window_valid,
  output logic             window_sof,
  output logic [7:0]       window_fx,
  output logic [7:0]       window_fy,
  output logic [4:0]       window_slot,
  output logic [5:0]       window_row_offset,
  output logic             window_row_step,
  output logic [1:0]       window_row_ok,
  output logic [1:0]       window_column_ok,
  output logic [1:0][5:0]  window_word,
  output logic [1:0]       window_pixel,
  output logic [3:0]       window_reuse,
  output logic [1:0]       window_reuse_source,
  output logic [7:0]       window_read_banks
);

  localparam int HALF_WINDOW = (STRIP_ROWS - 2) / 2;
  localparam int BAND_COLUMNS = 96;

  // pending set
  logic [31:0] pending_x0;
  logic [31:0] pending_y0;
  logic [23:0] pending_a;
  logic [23:0] pending_b;
  logic [23:0] pending_c;
  logic [23:0] pending_d;
  logic [31:0] pending_a_band;
  logic [31:0] pending_c_band;
  logic [11:0] pending_height_m1;
  logic [7:0]  pending_bands_m1;
  logic [9:0]  pending_width_m1_high;
  logic [31:0] config_a_wide;
  logic [31:0] config_c_wide;
  logic        pending_clk;
  logic        swap;

  assign config_take = config_valid & ~pending_full;
  assign config_a_wide = {{8{config_a[23]}}, config_a};
  assign config_c_wide = {{8{config_c[23]}}, config_c};

  mfp_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (config_take),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_x0 <= config_x0;
    pending_y0 <= config_y0;
    pending_a <= config_a;
    pending_b <= config_b;
    pending_c <= config_c;
    pending_d <= config_d;
    pending_a_band <= (config_a_wide << 6) + (config_a_wide << 5);
    pending_c_band <= (config_c_wide << 6) + (config_c_wide << 5);
    pending_height_m1 <= config_height - 12'd1;
    pending_bands_m1 <= config_bands - 8'd1;
    pending_width_m1_high <= {1'b0, config_bands, 1'b0} + {2'b0, config_bands} - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_full <= 1'b0;
    end else if (config_take) begin
      pending_full <= 1'b1;
    end else if (swap) begin
      pending_full <= 1'b0;
    end
  end

  // active set
  logic [31:0] active_x0;
  logic [31:0] active_y0;
  logic [31:0] active_a;
  logic [31:0] active_b;
  logic [31:0] active_c;
  logic [31:0] active_d;
  logic [31:0] active_a_band;
  logic [31:0] active_c_band;
  logic [11:0] active_height_m1;
  logic [7:0]  active_bands_m1;
  logic [9:0]  active_width_m1_high;
  logic        active_clk;

  mfp_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_x0 <= pending_x0;
    active_y0 <= pending_y0;
    active_a <= {{8{pending_a[23]}}, pending_a};
    active_b <= {{8{pending_b[23]}}, pending_b};
    active_c <= {{8{pending_c[23]}}, pending_c};
    active_d <= {{8{pending_d[23]}}, pending_d};
    active_a_band <= pending_a_band;
    active_c_band <= pending_c_band;
    active_height_m1 <= pending_height_m1;
    active_bands_m1 <= pending_bands_m1;
    active_width_m1_high <= pending_width_m1_high;
  end

  // issue control
  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN
  } state_t;

  state_t             state;
  logic [1:0]         start_wait;
  logic [6:0]         column;
  logic [11:0]        row;
  logic [11:0]        rows_left;
  logic [7:0]         bands_left;
  logic [4:0]         row_capped;
  logic signed [12:0] band_origin_high;
  logic signed [16:0] band_origin;
  logic               first_band;
  logic [4:0]         issue_slot;
  logic [4:0]         issue_slot_next;
  logic [7:0]         issue_row_count;
  logic [8:0]         credits;
  logic [8:0]         credits_returned;
  logic               credit_available;
  logic               ready_next;
  logic               last_column;
  logic               last_row;
  logic               last_band;
  logic               issue_continue;
  logic               issue_row;
  logic               issue_band;
  logic               issue_frame;
  logic               issue;
  logic               frame_done;

  assign credit_available = |credits;
  assign last_column = column == 7'(BAND_COLUMNS - 1);
  assign last_row = rows_left == 12'd0;
  assign last_band = bands_left == 8'd0;
  assign issue_slot_next = (issue_slot == 5'(STRIP_ROWS - 1)) ? 5'd0 : issue_slot + 5'd1;

  assign swap = (state == IDLE) & pending_full;
  assign issue_continue = (state == RUN) & ~last_column & credit_available;
  assign issue_row = (state == RUN) & last_column & ~last_row & credit_available & ready_next;
  assign issue_band = (state == RUN) & last_column & last_row & ~last_band & credit_available & ready_next;
  assign issue_frame = (state == START) & (start_wait == 2'd0) & credit_available & ready_next;
  assign frame_done = (state == RUN) & last_column & last_row & last_band;
  assign issue = issue_continue | issue_row | issue_band | issue_frame;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      start_wait <= 2'd0;
      column <= 7'd0;
      row <= 12'd0;
      rows_left <= 12'd0;
      bands_left <= 8'd0;
      row_capped <= 5'd0;
      band_origin_high <= 13'sd0;
      first_band <= 1'b0;
      issue_slot <= 5'(STRIP_ROWS - 1);
      issue_row_count <= 8'hff;
    end else begin
      if (swap) begin
        state <= START;
        start_wait <= 2'd2;
      end else if (issue_frame) begin
        state <= RUN;
      end else if (frame_done) begin
        state <= IDLE;
      end else if (start_wait != 2'd0) begin
        start_wait <= start_wait - 2'd1;
      end

      if (issue_continue) begin
        column <= column + 7'd1;
      end else if (issue) begin
        column <= 7'd0;
        issue_slot <= issue_slot_next;
        issue_row_count <= issue_row_count + 8'd1;
      end

      if (issue_row) begin
        row <= row + 12'd1;
        rows_left <= rows_left - 12'd1;
        row_capped <= (row_capped == 5'(HALF_WINDOW - 1)) ? row_capped : row_capped + 5'd1;
      end else if (issue_band | issue_frame) begin
        row <= 12'd0;
        rows_left <= active_height_m1;
        row_capped <= 5'd0;
      end

      if (issue_frame) begin
        bands_left <= active_bands_m1;
        band_origin_high <= -13'sd1;
        first_band <= 1'b1;
      end else if (issue_band) begin
        bands_left <= bands_left - 8'd1;
        band_origin_high <= band_origin_high + 13'sd6;
        first_band <= 1'b0;
      end
    end
  end

  // Band origins are multiples of 16 columns, so their low bits are not
  // stored. Synthesis would drop such constant flops, and the layout would
  // then no longer match the RTL register by register.
  assign band_origin = {band_origin_high, 4'b0000};

  // credits
  assign credits_returned = credits + {6'b0, credit_return, 2'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 9'd256;
    end else if (issue) begin
      credits <= credits_returned - 9'd1;
    end else begin
      credits <= credits_returned;
    end
  end

  // row ready, two stages behind the counters
  logic [4:0] next_need;
  logic [7:0] newest_row;

  always_comb begin
    if (state == RUN && !last_row) begin
      next_need = (rows_left > 12'(HALF_WINDOW)) ? 5'(HALF_WINDOW) : rows_left[4:0] - 5'd1;
    end else begin
      next_need = (active_height_m1 > 12'(HALF_WINDOW)) ? 5'(HALF_WINDOW) : active_height_m1[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      newest_row <= 8'd0;
      ready_next <= 1'b0;
    end else begin
      newest_row <= issue_row_count + 8'd1 + {3'b0, next_need};
      ready_next <= 8'(rows_written - newest_row - 8'd1) < 8'd128;
    end
  end

  // oldest row still read, delayed to cover the reads in flight
  logic [7:0] oldest_near;

  always_ff @(posedge clk) begin
    if (reset) begin
      oldest_near <= 8'd0;
      oldest_row <= 8'd0;
    end else begin
      oldest_near <= (state == RUN) ? issue_row_count - {3'b0, row_capped} : issue_row_count + 8'd1;
      oldest_row <= oldest_near;
    end
  end

  // accumulate loop, kept in carry-save form
  logic [31:0] x_sum;
  logic [31:0] x_carry;
  logic [31:0] y_sum;
  logic [31:0] y_carry;
  logic [31:0] row_x;
  logic [31:0] row_y;
  logic [31:0] band_x;
  logic [31:0] band_y;
  logic        coord_sof;
  logic        coord_row_first;
  logic        coord_band_first;

  always_ff @(posedge clk) begin
    if (issue_frame) begin
      x_sum <= active_x0;
      x_carry <= 32'd0;
      y_sum <= active_y0;
      y_carry <= 32'd0;
    end else if (issue_band) begin
      x_sum <= band_x;
      x_carry <= active_a_band;
      y_sum <= band_y;
      y_carry <= active_c_band;
    end else if (issue_row) begin
      x_sum <= row_x;
      x_carry <= active_b;
      y_sum <= row_y;
      y_carry <= active_d;
    end else if (issue_continue) begin
      x_sum <= x_sum ^ x_carry ^ active_a;
      x_carry <= {(x_sum[30:0] & x_carry[30:0]) | (x_sum[30:0] & active_a[30:0]) | (x_carry[30:0] & active_a[30:0]), 1'b0};
      y_sum <= y_sum ^ y_carry ^ active_c;
      y_carry <= {(y_sum[30:0] & y_carry[30:0]) | (y_sum[30:0] & active_c[30:0]) | (y_carry[30:0] & active_c[30:0]), 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coord_valid <= 1'b0;
      coord_sof <= 1'b0;
      coord_row_first <= 1'b0;
      coord_band_first <= 1'b0;
    end else begin
      coord_valid <= issue;
      coord_sof <= issue_frame;
      coord_row_first <= issue_frame | issue_band | issue_row;
      coord_band_first <= issue_frame | issue_band;
    end
  end

  // resolved coordinate
  logic [31:0] resolved_x;
  logic [31:0] resolved_y;
  logic        resolved_valid;
  logic        resolved_sof;
  logic        resolved_row_first;
  logic        resolved_band_first;
  logic        row_clk;
  logic        band_clk;

  always_ff @(posedge clk) begin
    resolved_x <= x_sum + x_carry;
    resolved_y <= y_sum + y_carry;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      resolved_valid <= 1'b0;
      resolved_sof <= 1'b0;
      resolved_row_first <= 1'b0;
      resolved_band_first <= 1'b0;
    end else begin
      resolved_valid <= coord_valid;
      resolved_sof <= coord_sof;
      resolved_row_first <= coord_row_first;
      resolved_band_first <= coord_band_first;
    end
  end

  // row and band starts
  mfp_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (resolved_row_first),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  mfp_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (resolved_band_first),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge row_clk) begin
    row_x <= resolved_x;
    row_y <= resolved_y;
  end

  always_ff @(posedge band_clk) begin
    band_x <= resolved_x;
    band_y <= resolved_y;
  end

  // window of the resolved pixel's row
  logic [5:0]         window_row;
  logic [5:0]         window_rows_left;
  logic signed [16:0] row_lower;
  logic signed [16:0] row_upper;
  logic               top_in_window;
  logic               bottom_in_window;
  logic signed [12:0] column_lower_high;
  logic signed [12:0] column_upper_high;
  logic signed [16:0] column_lower;
  logic signed [16:0] column_upper;
  logic [6:0]         column_offset;
  logic               first_band_window;
  logic               last_band_window;
  logic [9:0]         width_m1_high;
  logic [14:0]        width_m1;
  logic [11:0]        height_m1;
  logic [4:0]         slot;
  logic [7:0]         row_count;
  logic               window_clk;

  mfp_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (coord_row_first),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_row <= row[5:0];
    window_rows_left <= rows_left[5:0];
    row_lower <= $signed({5'b0, row}) - $signed(17'(HALF_WINDOW));
    row_upper <= $signed({5'b0, row}) + $signed(17'(HALF_WINDOW));
    top_in_window <= row < 12'(HALF_WINDOW);
    bottom_in_window <= rows_left <= 12'(HALF_WINDOW);
    column_lower_high <= band_origin_high - 13'sd1;
    column_upper_high <= band_origin_high + 13'sd7;
    column_offset <= 7'(-band_origin);
    first_band_window <= first_band;
    last_band_window <= last_band;
    width_m1_high <= active_width_m1_high;
    height_m1 <= active_height_m1;
    slot <= issue_slot;
    row_count <= issue_row_count;
  end

  // clamp to the frame and test against the window
  logic signed [16:0] x_integer;
  logic signed [16:0] y_integer;
  logic               column_low;
  logic               column_high;
  logic [1:0]         column_inside;
  logic [1:0]         column_ok;
  logic [6:0]         local_column [2];
  logic               row_low;
  logic               row_high;
  logic [1:0]         row_inside;
  logic [1:0]         row_ok;
  logic [5:0]         row_offset;
  logic               row_step;
  logic [1:0]         row_parity;
  logic [7:0]         read_banks;

  // frame widths are multiples of 32 columns
  assign width_m1 = {width_m1_high, 5'b11111};
  assign column_lower = {column_lower_high, 4'b1111};
  assign column_upper = {column_upper_high, 4'b1111};

  assign x_integer = {resolved_x[31], resolved_x[31:16]};
  assign y_integer = {resolved_y[31], resolved_y[31:16]};

  assign column_low = x_integer < 17'sd0;
  assign column_high = x_integer >= $signed({2'b0, width_m1});
  assign column_inside[0] = (x_integer > column_lower) & (x_integer <= column_upper);
  assign column_inside[1] = (x_integer >= column_lower) & (x_integer < column_upper);

  for (genvar tap = 0; tap < 2; tap++) begin : g_column
    logic [6:0] shifted;

    assign shifted = resolved_x[22:16] + column_offset + 7'(tap);

    always_comb begin
      if (column_low) begin
        column_ok[tap] = first_band_window;
        local_column[tap] = 7'd16;
      end else if (column_high) begin
        column_ok[tap] = last_band_window;
        local_column[tap] = 7'd111;
      end else begin
        column_ok[tap] = column_inside[tap];
        local_column[tap] = shifted;
      end
    end
  end

  assign row_low = y_integer < 17'sd0;
  assign row_high = y_integer >= $signed({5'b0, height_m1});
  assign row_inside[0] = (y_integer > row_lower) & (y_integer <= row_upper);
  assign row_inside[1] = (y_integer >= row_lower) & (y_integer < row_upper);
  assign row_step = ~row_low & ~row_high;

  always_comb begin
    if (row_low) begin
      row_ok = {2{top_in_window}};
      row_offset = 6'd0 - window_row;
    end else if (row_high) begin
      row_ok = {2{bottom_in_window}};
      row_offset = window_rows_left;
    end else begin
      row_ok = row_inside;
      row_offset = resolved_y[21:16] - window_row;
    end
  end

  // a tap at the place of a tap of the previous pixel in the row takes its
  // value and reads nothing, because a tap held at the frame edge would
  // otherwise read one bank class every cycle and starve its writes. Local
  // columns and row offsets name a source pixel uniquely only inside the
  // window, so a tap is reused only where it and the tap that it matches are
  // both inside the window.
  logic       rows_same;
  logic [1:0] row_both_ok;
  logic [1:0] column_same_first;
  logic [1:0] column_same_second;
  logic [1:0] column_match;
  logic [3:0] reuse;
  logic [1:0] reuse_source;
  logic [1:0] held_row_ok;
  logic [1:0] held_column_ok;

  assign rows_same = ~resolved_row_first & (row_offset == window_row_offset) & (row_step == window_row_step);
  assign row_both_ok = row_ok & held_row_ok;

  for (genvar tap = 0; tap < 2; tap++) begin : g_reuse
    assign column_same_first[tap] = held_column_ok[0] & (local_column[tap] == {window_word[0], window_pixel[0]});
    assign column_same_second[tap] = held_column_ok[1] & (local_column[tap] == {window_word[1], window_pixel[1]});
    assign column_match[tap] = rows_same & column_ok[tap] & (column_same_first[tap] | column_same_second[tap]);
    assign reuse_source[tap] = ~column_same_first[tap];
    assign reuse[tap] = column_match[tap] & row_both_ok[0];
    assign reuse[2 + tap] = column_match[tap] & row_both_ok[1];
  end

  // banks read by this pixel, registered for the write arbiter
  assign row_parity[0] = slot[0] ^ row_offset[0];
  assign row_parity[1] = row_parity[0] ^ row_step;

  always_comb begin
    read_banks = 8'd0;
    for (int row_tap = 0; row_tap < 2; row_tap++) begin
      for (int column_tap = 0; column_tap < 2; column_tap++) begin
        if (row_ok[row_tap] && column_ok[column_tap] && !reuse[2 * row_tap + column_tap]) begin
          read_banks[{row_parity[row_tap], local_column[column_tap][2:1]}] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_sof <= 1'b0;
      window_row_ok <= 2'b00;
      window_column_ok <= 2'b00;
      window_read_banks <= 8'd0;
    end else begin
      window_valid <= resolved_valid;
      window_sof <= resolved_sof;
      window_row_ok <= resolved_valid ? row_ok : 2'b00;
      window_column_ok <= resolved_valid ? column_ok : 2'b00;
      window_read_banks <= resolved_valid ? read_banks : 8'd0;
    end
  end

  // held over empty cycles for reuse
  always_ff @(posedge clk) begin
    if (resolved_valid) begin
      window_fx <= resolved_x[15:8];
      window_fy <= resolved_y[15:8];
      window_slot <= slot;
      window_row_offset <= row_offset;
      window_row_step <= row_step;
      window_word[0] <= local_column[0][6:1];
      window_word[1] <= local_column[1][6:1];
      window_pixel[0] <= local_column[0][0];
      window_pixel[1] <= local_column[1][0];
      window_reuse <= reuse;
      window_reuse_source <= reuse_source;
      held_row_ok <= row_ok;
      held_column_ok <= column_ok;
    end
  end

  // tap source rows for the checks
  logic [1:0][7:0] window_row_count;

  always_ff @(posedge clk) begin
    window_row_count[0] <= row_count + {{2{row_offset[5]}}, row_offset};
    window_row_count[1] <= row_count + {{2{row_offset[5]}}, row_offset} + {7'b0, row_step};
  end

  // Assertions start once reset has been high for eight cycles in a row,
  // because the state before it is random, and a random start can pulse
  // reset for a cycle or two before the real reset arrives (gate-level run
  // from a random start, credit_bound). A scan shift loads random state
  // too, so they stop with scan_en and start again after the next reset.
  logic [3:0] reset_cycles = 4'd0;
  logic       assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset || scan_en) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      assertions_on <= 1'b0;
    end else if (reset_cycles == 4'd8) begin
      assertions_on <= 1'b1;
    end
  end

  credit_never_negative: assert property (@(posedge clk) disable iff (reset || !assertions_on) !issue || credits != 9'd0)
    else $error("pixel issued without a credit");

  credit_bound: assert property (@(posedge clk) disable iff (reset || !assertions_on) credits <= 9'd256)
    else $error("more than 256 credits");

  for (genvar tap = 0; tap < 2; tap++) begin : g_row_check
    row_written: assert property (@(posedge clk) disable iff (reset || !assertions_on)
                                  !window_row_ok[tap] || 8'(rows_written - window_row_count[tap] - 8'd1) < 8'd128)
      else $error("tap row read before it is written");

    row_kept: assert property (@(posedge clk) disable iff (reset || !assertions_on)
                               !window_row_ok[tap] || 8'(window_row_count[tap] - oldest_row) < 8'd128)
      else $error("tap row read after the writer may replace it");
  end

endmodule
