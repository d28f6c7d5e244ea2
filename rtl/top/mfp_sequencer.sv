module mfp_sequencer (
  input  logic             clk,
  input  logic             reset_sync_n,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             bist_mode,

  input  logic [3:0][29:0] px_data,
  input  logic [3:0]       px_valid,
  input  logic [3:0]       px_sof,
  output logic [3:0]       cr_return,

  output logic [127:0]     m_axis_tdata,
  output logic [1:0]       m_axis_tdest,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  output logic             m_axis_tuser,
  input  logic             m_axis_tready,

  input  logic             bist_read_enable,
  input  logic [5:0]       bist_read_address,
  input  logic             bist_write_enable,
  input  logic [5:0]       bist_write_address,
  input  logic [63:0]      bist_write_data,
  output logic [7:0][63:0] bist_read_data
);

  localparam int BufferDepth = 4;
  localparam logic [2:0] Slots = 3'd5;

  logic [3:0]         beat_ready;
  logic [3:0]         read_issue;
  logic [3:0][127:0]  plane_read_data;

  logic [1:0]         plane;
  logic [4:0]         burst_beat;
  logic               issue;
  logic [2:0]         slots_used;
  logic               transfer;

  logic               tag1_valid;
  logic [1:0]         tag1_plane;
  logic               tag1_last;
  logic               tag2_valid;
  logic [1:0]         tag2_plane;
  logic               tag2_last;
  logic [127:0]       arriving;
  logic               unused_lanes;

  logic [123:0]       entry [BufferDepth];
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [2:0]         fill;
  logic               load_out;
  logic [123:0]       head;
  logic [119:0]       out_pixels;

  for (genvar p = 0; p < 4; p++) begin : plane_store
    mfp_sequencer_plane u_store (
      .clk                (clk),
      .reset_n            (reset_n),
      .test_mode          (test_mode),
      .bist_mode          (bist_mode),
      .px_data            (px_data[p]),
      .px_valid           (px_valid[p]),
      .px_sof             (px_sof[p]),
      .cr_return          (cr_return[p]),
      .beat_ready         (beat_ready[p]),
      .read_issue         (read_issue[p]),
      .read_data          (plane_read_data[p]),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data)
    );

    assign read_issue[p] = issue & (plane == 2'(p));
    assign bist_read_data[2*p] = plane_read_data[p][63:0];
    assign bist_read_data[2*p+1] = plane_read_data[p][127:64];
  end

  // bursts of 24 beats in plane order 0, 1, 2, 3
  assign issue = reset_n & ~bist_mode & beat_ready[plane] & (slots_used < Slots);
  assign transfer = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      plane <= 2'd0;
      burst_beat <= 5'd0;
    end else if (issue) begin
      if (burst_beat == 5'd23) begin
        burst_beat <= 5'd0;
        plane <= plane + 2'd1;
      end else begin
        burst_beat <= burst_beat + 5'd1;
      end
    end
  end

  // reads in flight, buffered beats and the output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slots_used <= 3'd0;
    end else begin
      slots_used <= slots_used + 3'(issue) - 3'(transfer);
    end
  end

  // register file read: address register, then the macro output
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_plane <= plane;
    tag1_last <= burst_beat == 5'd23;
    tag2_plane <= tag1_plane;
    tag2_last <= tag1_last;
  end

  assign arriving = plane_read_data[tag2_plane];
  assign unused_lanes = ^{arriving[127:126], arriving[95:94], arriving[63:62], arriving[30]};

  // output buffer, kept from overflowing by slots_used
  always_ff @(posedge clk) begin
    if (tag2_valid) begin
      entry[write_pointer] <= {tag2_last, arriving[31], tag2_plane,
                               arriving[125:96], arriving[93:64], arriving[61:32], arriving[29:0]};
    end
  end

  assign load_out = (fill != 3'd0) & (~m_axis_tvalid | m_axis_tready);
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
    end else begin
      write_pointer <= write_pointer + 2'(tag2_valid);
      read_pointer <= read_pointer + 2'(load_out);
      fill <= fill + 3'(tag2_valid) - 3'(load_out);
    end
  end

  // m_axis registers, tvalid falling on the third clk edge of a reset
  always_ff @(posedge clk) begin
    if (!reset_sync_n || !reset_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (load_out) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tdest <= 2'd0;
    end else if (load_out) begin
      m_axis_tlast <= head[123];
      m_axis_tuser <= head[122];
      m_axis_tdest <= head[121:120];
    end
  end

  always_ff @(posedge clk) begin
    if (load_out) begin
      out_pixels <= head[119:0];
    end
  end

  assign m_axis_tdata = {2'd0, out_pixels[119:90], 2'd0, out_pixels[89:60], 2'd0, out_pixels[59:30], 2'd0, out_pixels[29:0]};

  // assertions start at the first reset, because the state before it is random
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assertions_on <= 1'b1;
    end
  end

  buffer_never_overflows : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) !(tag2_valid && !load_out && fill == 3'(BufferDepth)));
  slots_bounded : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) slots_used <= Slots);
  burst_within_24 : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) burst_beat <= 5'd23);

endmodule
