module mfp_ring_node (
  input  logic         clk,
  input  logic         reset_sync_n,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,

  output logic         request,
  input  logic         acknowledge,

  output logic [7:0]   shadow_bands,
  output logic [11:0]  shadow_height,
  output logic [47:0]  shadow_depth,
  output logic [71:0]  shadow_recip,
  output logic [639:0] shadow_warp
);

  localparam logic [1:0] Idle = 2'd0;
  localparam logic [1:0] Divide = 2'd1;
  localparam logic [1:0] Handshake = 2'd2;
  localparam logic [1:0] Release = 2'd3;

  logic [15:0]  in_data;
  logic         in_valid;
  logic         expect_data;
  logic         serve_read;
  logic         serve_write;
  logic [7:0]   address;

  logic [1:0]   header_op;
  logic         header_done;
  logic [4:0]   header_hop;
  logic         header_request;
  logic         header_serve;
  logic [15:0]  header_out;
  logic [15:0]  read_value;

  logic [1:0]   state;
  logic         busy;
  logic         refused;
  logic         acknowledge_sync;

  logic         write_strobe;
  logic         is_control;
  logic         is_status;
  logic         is_common;
  logic         is_warp;
  logic [1:0]   warp_plane;
  logic [3:0]   warp_index;
  logic         refuse;
  logic         shadow_write;
  logic         commit;

  logic [7:0]   bands;
  logic [11:0]  height;
  logic [15:0]  depth [4];
  logic [23:0]  recip [3];
  logic [767:0] warp_words;

  logic         common_clk;
  logic         recip_clk;
  logic         divider_write;
  logic [1:0]   divider_index;
  logic [23:0]  divider_result;
  logic         divider_finished;

  // input register, which drops the first three words after a ring reset
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_valid <= reset_n & ring_in_valid;
  end

  // packet decode
  assign header_op = in_data[15:14];
  assign header_done = in_data[13];
  assign header_hop = in_data[12:8];
  assign header_request = ~header_done & (header_op == 2'b01 || header_op == 2'b10);
  assign header_serve = header_request & (header_hop == 5'd0);

  always_comb begin
    header_out = in_data;
    if (header_serve) begin
      header_out[13] = 1'b1;
    end else if (header_request) begin
      header_out[12:8] = header_hop - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_data <= 1'b0;
      serve_read <= 1'b0;
      serve_write <= 1'b0;
    end else if (in_valid) begin
      expect_data <= ~expect_data;
      if (!expect_data) begin
        serve_read <= header_serve & (header_op == 2'b10);
        serve_write <= header_serve & (header_op == 2'b01);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !expect_data) begin
      address <= in_data[7:0];
    end
  end

  // forward with one cycle of latency
  always_ff @(posedge clk) begin
    ring_out_valid <= reset_sync_n & reset_n & in_valid;
    if (!expect_data) begin
      ring_out_data <= header_out;
    end else if (serve_read) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= in_data;
    end
  end

  // address decode
  assign is_control = address == 8'h01;
  assign is_status = address == 8'h02;
  assign is_common = address == 8'h04 || address == 8'h05 || address[7:2] == 6'b000010;
  assign is_warp = address >= 8'h20 && address < 8'h60 && address[3:0] < 4'd12;
  assign warp_plane = address[5:4] - 2'd2;
  assign warp_index = address[3:0];

  // register read
  always_comb begin
    read_value = 16'd0;
    if (is_warp) begin
      read_value = warp_words[16 * (12 * int'(warp_plane) + int'(warp_index)) +: 16];
    end else begin
      case (address)
        8'h00: read_value = 16'h4d46;
        8'h02: read_value = {13'd0, request, refused, busy};
        8'h04: read_value = {8'd0, bands};
        8'h05: read_value = {4'd0, height};
        8'h08: read_value = depth[0];
        8'h09: read_value = depth[1];
        8'h0a: read_value = depth[2];
        8'h0b: read_value = depth[3];
        8'h0c: read_value = recip[0][15:0];
        8'h0d: read_value = {8'd0, recip[0][23:16]};
        8'h0e: read_value = recip[1][15:0];
        8'h0f: read_value = {8'd0, recip[1][23:16]};
        8'h10: read_value = recip[2][15:0];
        8'h11: read_value = {8'd0, recip[2][23:16]};
        default: read_value = 16'd0;
      endcase
    end
  end

  // register write
  // while busy, every served write is refused except one to STATUS or a
  // CONTROL write of 0, which also covers read-only and unused addresses
  assign write_strobe = in_valid & expect_data & serve_write;
  assign refuse = write_strobe & busy & (is_control ? in_data[0] : ~is_status);
  assign shadow_write = write_strobe & ~busy;
  assign commit = shadow_write & is_control & in_data[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (write_strobe && is_status && in_data[1]) begin
      refused <= 1'b0;
    end
  end

  // commit sequence
  mfp_sync u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  mfp_reciprocal_divider u_divider (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (commit),
    .depth        ({depth[3], depth[2], depth[1], depth[0]}),
    .result_write (divider_write),
    .result_index (divider_index),
    .result       (divider_result),
    .finished     (divider_finished)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= Idle;
      request <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (commit) begin
            state <= Divide;
          end
        end
        Divide: begin
          if (divider_finished) begin
            state <= Handshake;
          end
        end
        Handshake: begin
          if (!request && !acknowledge_sync) begin
            request <= 1'b1;
          end else if (request && acknowledge_sync) begin
            request <= 1'b0;
            state <= Release;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  assign busy = state != Idle;

  // shadow set, frozen while busy
  mfp_clock_gate u_common_gate (
    .clk         (clk),
    .enable      (~reset_n | (shadow_write & is_common)),
    .test_enable (scan_en),
    .gated_clk   (common_clk)
  );

  always_ff @(posedge common_clk) begin
    if (!reset_n) begin
      bands <= 8'd1;
      height <= 12'd32;
      depth[0] <= 16'd0;
      depth[1] <= 16'd16384;
      depth[2] <= 16'd32768;
      depth[3] <= 16'd49152;
    end else begin
      if (address == 8'h04) begin
        bands <= in_data[7:0];
      end
      if (address == 8'h05) begin
        height <= in_data[11:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (address == 8'h08 + 8'(i)) begin
          depth[i] <= in_data;
        end
      end
    end
  end

  mfp_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (~reset_n | divider_write),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 3; i++) begin
        recip[i] <= 24'd1020;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (divider_index == 2'(i)) begin
          recip[i] <= divider_result;
        end
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : plane
    logic warp_clk;

    mfp_clock_gate u_warp_gate (
      .clk         (clk),
      .enable      (~reset_n | (shadow_write & is_warp & warp_plane == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (warp_clk)
    );

    logic [15:0] word [12];

    // high words of A to D hold 8 bits, and identity has A and D high words 1
    always_ff @(posedge warp_clk) begin
      if (!reset_n) begin
        for (int k = 0; k < 12; k++) begin
          word[k] <= (k == 5 || k == 11) ? 16'd1 : 16'd0;
        end
      end else begin
        for (int k = 0; k < 12; k++) begin
          if (warp_index == 4'(k)) begin
            word[k] <= (k >= 5 && k % 2 == 1) ? {8'd0, in_data[7:0]} : in_data;
          end
        end
      end
    end

    for (genvar k = 0; k < 12; k++) begin : word_out
      assign warp_words[16 * (12 * p + k) +: 16] = word[k];
    end

    assign shadow_warp[160*p +: 160] = {word[11][7:0], word[10], word[9][7:0], word[8],
                                        word[7][7:0], word[6], word[5][7:0], word[4],
                                        word[3], word[2], word[1], word[0]};
  end

  assign shadow_bands = bands;
  assign shadow_height = height;
  assign shadow_depth = {depth[2], depth[1], depth[0]};
  assign shadow_recip = {recip[2], recip[1], recip[0]};

  // assertions start at the first reset, because the state before it is random
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assertions_on <= 1'b1;
    end
  end

  no_write_while_busy : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) !(busy && shadow_write));

endmodule
