module mfp_config_sync (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         ring_reset_seen,
  input  logic         scan_en,

  input  logic         request,
  output logic         acknowledge,
  input  logic         frame_accept,
  input  logic         frame_start,

  input  logic [7:0]   shadow_bands,
  input  logic [11:0]  shadow_height,
  input  logic [47:0]  shadow_depth,
  input  logic [71:0]  shadow_recip,
  input  logic [639:0] shadow_warp,

  output logic [7:0]   active_bands,
  output logic [11:0]  active_height,
  output logic [47:0]  active_depth,
  output logic [71:0]  active_recip,
  output logic [639:0] active_warp
);

  logic request_sync;
  logic armed;
  logic pending;
  logic copy_due;
  logic copy;
  logic load;
  logic common_clk;

  // commit handshake
  mfp_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // after a ring reset the request line must be seen low before the next
  // commit is taken, while a core reset alone takes a request that is still
  // high as pending
  always_ff @(posedge clk) begin
    if (ring_reset_seen) begin
      armed <= 1'b0;
    end else if (!reset_n || !request_sync) begin
      armed <= 1'b1;
    end
  end

  // the frame whose first beat is accepted with a request pending takes the
  // new set, which is copied when that beat leaves the ingress buffer
  assign pending = armed & request_sync & ~acknowledge & ~copy_due & ~ring_reset_seen;

  always_ff @(posedge clk) begin
    if (!reset_n || ring_reset_seen) begin
      copy_due <= 1'b0;
    end else if (frame_accept && pending) begin
      copy_due <= 1'b1;
    end else if (copy) begin
      copy_due <= 1'b0;
    end
  end

  assign copy = reset_n & frame_start & copy_due & ~ring_reset_seen;
  assign load = copy | ~reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n || ring_reset_seen) begin
      acknowledge <= 1'b0;
    end else if (copy) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // active configuration, loaded only at reset and at a commit
  mfp_clock_gate u_common_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (common_clk)
  );

  always_ff @(posedge common_clk) begin
    if (!reset_n) begin
      active_bands <= 8'd1;
      active_height <= 12'd32;
      active_depth <= {16'd32768, 16'd16384, 16'd0};
      active_recip <= {3{24'd1020}};
    end else begin
      active_bands <= (shadow_bands == 8'd0) ? 8'd1 : shadow_bands;
      active_height <= (shadow_height == 12'd0) ? 12'd1 : shadow_height;
      active_depth <= shadow_depth;
      active_recip <= shadow_recip;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : plane
    logic warp_clk;

    mfp_clock_gate u_warp_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (warp_clk)
    );

    logic [159:0] warp;

    // identity: A and D are 1.0 in Q8.16
    always_ff @(posedge warp_clk) begin
      if (!reset_n) begin
        warp <= {24'h01_0000, 24'd0, 24'd0, 24'h01_0000, 32'd0, 32'd0};
      end else begin
        warp <= shadow_warp[160*p +: 160];
      end
    end

    assign active_warp[160*p +: 160] = warp;
  end

  // assertions start at the first reset, because the state before it is random
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assertions_on <= 1'b1;
    end
  end

  copy_needs_request : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) !(copy && !request_sync));

endmodule
