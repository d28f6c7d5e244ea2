module mfp_strip_write #(
  parameter int STRIP_ROWS = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        bist_mode,

  input  logic        config_beat_valid,
  input  logic [71:0] config_beat_data,
  input  logic [2:0]  upstream_words,

  input  logic        word_valid,
  input  logic [59:0] word_data,
  input  logic        word_sof,
  input  logic        word_eol,

  output logic        config_valid,
  output logic [31:0] config_x0,
  output logic [31:0] config_y0,
  output logic [23:0] config_a,
  output logic [23:0] config_b,
  output logic [23:0] config_c,
  output logic [23:0] config_d,
  output logic [11:0] config_height,
  output logic [7:0]  config_bands,
  input  logic        config_take,
  input  logic        pending_full,

  input  logic [7:0]  read_banks,
  input  logic [7:0]  oldest_row,
  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [59:0] write_data,
  output logic [7:0]  rows_written,

  output logic        bc_ready
);

  localparam int ENTRIES = 16;

  // beats that can still come once bc_ready is decided low: the one at the
  // pins then, the one in the cycle it falls and four more from the top
  localparam int LATE_BEATS = 6;
  localparam int READY_LIMIT = ENTRIES - LATE_BEATS - 1;

  // configuration staging
  logic [1:0]  config_index;
  logic        config_staged;
  logic        config_busy;
  logic [2:0]  config_load;
  logic [2:0]  config_clk;

  assign config_busy = config_staged | (config_index != 2'd0);
  assign config_valid = config_staged;

  for (genvar beat = 0; beat < 3; beat++) begin : g_config_gate
    assign config_load[beat] = config_beat_valid & (config_index == 2'(beat));

    mfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (config_load[beat]),
      .test_enable (scan_en),
      .gated_clk   (config_clk[beat])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    config_x0 <= config_beat_data[31:0];
    config_y0 <= config_beat_data[63:32];
  end

  always_ff @(posedge config_clk[1]) begin
    config_a <= config_beat_data[23:0];
    config_b <= config_beat_data[47:24];
    config_c <= config_beat_data[71:48];
  end

  always_ff @(posedge config_clk[2]) begin
    config_d <= config_beat_data[23:0];
    config_height <= config_beat_data[35:24];
    config_bands <= config_beat_data[43:36];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_index <= 2'd0;
      config_staged <= 1'b0;
    end else begin
      if (config_beat_valid) begin
        config_index <= (config_index == 2'd2) ? 2'd0 : config_index + 2'd1;
      end

      if (config_beat_valid && config_index == 2'd2) begin
        config_staged <= 1'b1;
      end else if (config_take) begin
        config_staged <= 1'b0;
      end
    end
  end

  // row and column of incoming words
  logic [5:0]  column_count;
  logic [5:0]  column;
  logic [4:0]  slot_in;
  logic [7:0]  row_in;
  logic [7:0]  row_in_next;
  logic [2:0]  word_bank;
  logic [7:0]  word_address;

  assign column = word_sof ? 6'd0 : column_count;
  assign word_bank = {slot_in[0], column[1:0]};
  assign word_address = {slot_in[4:1], column[5:2]};
  assign row_in_next = (word_valid && word_eol) ? row_in + 8'd1 : row_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      column_count <= 6'd0;
      slot_in <= 5'd0;
      row_in <= 8'd0;
    end else if (word_valid) begin
      if (word_eol) begin
        column_count <= 6'd0;
        slot_in <= (slot_in == 5'(STRIP_ROWS - 1)) ? 5'd0 : slot_in + 5'd1;
      end else begin
        column_count <= column + 6'd1;
      end
      row_in <= row_in_next;
    end
  end

  // write queue
  logic [ENTRIES-1:0] entry_valid;
  logic [2:0]         entry_bank [ENTRIES];
  logic [7:0]         entry_address [ENTRIES];
  logic [59:0]        entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_free_first;
  logic [ENTRIES-1:0] entry_insert;
  logic [ENTRIES-1:0] entry_clk;
  logic [ENTRIES-1:0] entry_previous_row;
  logic [ENTRIES-1:0] entry_eligible;
  logic [ENTRIES-1:0] grant;
  logic [4:0]         entry_count;
  logic               previous_pending;
  logic               allow_current;
  logic               allow_previous;

  assign entry_free_first = ~entry_valid & (entry_valid + ENTRIES'(1));
  assign entry_insert = word_valid ? entry_free_first : '0;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    mfp_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_insert[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [2:0]  bank_stored;
    logic [7:0]  address_stored;
    logic [59:0] data_stored;

    always_ff @(posedge entry_clk[entry]) begin
      bank_stored <= word_bank;
      address_stored <= word_address;
      data_stored <= word_data;
    end

    assign entry_bank[entry] = bank_stored;
    assign entry_address[entry] = address_stored;
    assign entry_data[entry] = data_stored;

    assign entry_previous_row[entry] = entry_valid[entry] & (entry_bank[entry][2] != row_in[0]);

    // words of the current row wait until the previous row is complete, so
    // the queue holds at most two rows and the bank parity tells them apart
    assign entry_eligible[entry] = entry_valid[entry]
                                 & ~read_banks[entry_bank[entry]]
                                 & (entry_previous_row[entry] ? allow_previous : (allow_current & ~previous_pending));
  end

  assign previous_pending = |entry_previous_row;
  assign grant = entry_eligible & (~entry_eligible + ENTRIES'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_count <= 5'd0;
    end else begin
      entry_valid <= (entry_valid & ~grant) | entry_insert;
      entry_count <= entry_count + {4'b0, word_valid} - {4'b0, write_valid};
    end
  end

  // selected word
  always_comb begin
    write_bank = 3'd0;
    write_address = 8'd0;
    write_data = 60'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_bank = write_bank | (entry_bank[entry] & {3{grant[entry]}});
      write_address = write_address | (entry_address[entry] & {8{grant[entry]}});
      write_data = write_data | (entry_data[entry] & {60{grant[entry]}});
    end
  end

  assign write_valid = |grant;

  // row rules
  logic [7:0] current_distance;
  logic [7:0] previous_distance;

  assign current_distance = row_in_next - oldest_row;
  assign previous_distance = row_in_next - oldest_row - 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      allow_current <= 1'b0;
      allow_previous <= 1'b0;
      rows_written <= 8'd0;
    end else begin
      allow_current <= current_distance < 8'(STRIP_ROWS);
      allow_previous <= previous_distance < 8'(STRIP_ROWS);
      rows_written <= row_in - {7'b0, previous_pending};
    end
  end

  // flow control
  logic [5:0] occupancy;

  assign occupancy = {1'b0, entry_count} + {3'b0, upstream_words};

  always_ff @(posedge clk) begin
    if (reset) begin
      bc_ready <= 1'b0;
    end else begin
      bc_ready <= ~bist_mode
                & ~(pending_full & (config_busy | config_beat_valid))
                & (occupancy <= 6'(READY_LIMIT));
    end
  end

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

  queue_overflow: assert property (@(posedge clk) disable iff (reset || !assertions_on) !word_valid || !(&entry_valid))
    else $error("strip write queue overflow");

  write_to_read_bank: assert property (@(posedge clk) disable iff (reset || !assertions_on) !write_valid || !read_banks[write_bank])
    else $error("write granted to a bank that is read");

endmodule
