module mfp_sequencer_plane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         bist_mode,

  input  logic [29:0]  px_data,
  input  logic         px_valid,
  input  logic         px_sof,
  output logic         cr_return,

  output logic         beat_ready,
  input  logic         read_issue,
  output logic [127:0] read_data,

  input  logic         bist_read_enable,
  input  logic [5:0]   bist_read_address,
  input  logic         bist_write_enable,
  input  logic [5:0]   bist_write_address,
  input  logic [63:0]  bist_write_data
);

  logic [29:0] px_data_q;
  logic        px_valid_q;
  logic        px_sof_q;

  logic        half;
  logic [29:0] left;
  logic        left_sof;
  logic        pair_odd;
  logic [5:0]  write_pointer;
  logic        write_enable0;
  logic        write_enable1;
  logic [5:0]  write_address;
  logic [60:0] write_word;
  logic [6:0]  stored;
  logic        beat_written;
  logic        read_enable;
  logic [5:0]  read_address;

  logic        rf_read_enable;
  logic [5:0]  rf_read_address;
  logic        rf_write_enable0;
  logic        rf_write_enable1;
  logic [5:0]  rf_write_address;
  logic [63:0] rf_write_data0;
  logic [63:0] rf_write_data1;

  // partition boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      px_valid_q <= 1'b0;
    end else begin
      px_valid_q <= px_valid;
    end
  end

  always_ff @(posedge clk) begin
    px_data_q <= px_data;
    px_sof_q <= px_sof;
  end

  // pack pixel pairs, even pairs to register file 0 and odd pairs to 1
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half <= 1'b0;
      pair_odd <= 1'b0;
      write_pointer <= 6'd0;
      write_enable0 <= 1'b0;
      write_enable1 <= 1'b0;
    end else begin
      write_enable0 <= px_valid_q & half & ~pair_odd;
      write_enable1 <= px_valid_q & half & pair_odd;
      if (px_valid_q) begin
        half <= ~half;
        if (half) begin
          pair_odd <= ~pair_odd;
          write_pointer <= write_pointer + 6'(pair_odd);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (px_valid_q && !half) begin
      left <= px_data_q;
      left_sof <= px_sof_q;
    end
  end

  always_ff @(posedge clk) begin
    if (px_valid_q && half) begin
      write_word <= {left_sof, px_data_q, left};
      write_address <= write_pointer;
    end
  end

  // a beat counts as stored once its odd pair is in the write register
  assign beat_written = px_valid_q & half & pair_odd;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored <= 7'd0;
    end else begin
      stored <= stored + 7'(beat_written) - 7'(read_issue);
    end
  end

  assign beat_ready = stored != 7'd0;

  // the read address starts at 63 so that the first read goes to word 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_enable <= 1'b0;
      read_address <= 6'd63;
      cr_return <= 1'b0;
    end else begin
      read_enable <= read_issue;
      read_address <= read_address + 6'(read_issue);
      cr_return <= read_issue;
    end
  end

  // register files
  // the first-pixel flag of a frame rides in bit 31 of the word in register
  // file 0, a lane bit that the output drives as zero
  assign rf_read_enable = ~test_mode & (bist_mode ? bist_read_enable : read_enable);
  assign rf_read_address = bist_mode ? bist_read_address : read_address;
  assign rf_write_enable0 = ~test_mode & (bist_mode ? bist_write_enable : write_enable0);
  assign rf_write_enable1 = ~test_mode & (bist_mode ? bist_write_enable : write_enable1);
  assign rf_write_address = bist_mode ? bist_write_address : write_address;
  assign rf_write_data0 = bist_mode ? bist_write_data : {2'd0, write_word[59:30], write_word[60], 1'b0, write_word[29:0]};
  assign rf_write_data1 = bist_mode ? bist_write_data : {2'd0, write_word[59:30], 2'd0, write_word[29:0]};

  mfp_rf_64x64 u_rf0 (
    .clk           (clk),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (read_data[63:0]),
    .write_enable  (rf_write_enable0),
    .write_address (rf_write_address),
    .write_data    (rf_write_data0)
  );

  mfp_rf_64x64 u_rf1 (
    .clk           (clk),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (read_data[127:64]),
    .write_enable  (rf_write_enable1),
    .write_address (rf_write_address),
    .write_data    (rf_write_data1)
  );

  // assertions start at the first reset, because the state before it is random
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assertions_on <= 1'b1;
    end
  end

  stored_within_buffer : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) stored <= 7'd64);
  read_only_stored : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) !(read_issue && !beat_ready));

endmodule
