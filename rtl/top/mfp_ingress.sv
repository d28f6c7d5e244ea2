module mfp_ingress #(
  parameter int CREDITS = 8
) (
  input  logic        clk,
  input  logic        reset_sync_n,
  input  logic        reset_n,
  input  logic        bist_mode,

  input  logic [91:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  input  logic [7:0]  bands,
  input  logic [11:0] height,

  input  logic        beat_return,
  output logic        frame_accept,
  output logic        frame_start,
  output logic        beat_valid,
  output logic        beat_sof,
  output logic        beat_eol,
  output logic [91:0] beat_data
);

  localparam int CountBits = $clog2(CREDITS + 1);

  logic [92:0]          entry [2];
  logic                 write_slot;
  logic                 read_slot;
  logic [1:0]           fill;
  logic [1:0]           fill_next;
  logic                 push;
  logic                 pop;
  logic                 head_valid;
  logic                 head_user;

  logic                 in_frame;
  logic [5:0]           column;
  logic [11:0]          row;
  logic [7:0]           band;
  logic [CountBits-1:0] outstanding;
  logic                 last_column;
  logic                 last_row;
  logic                 last_band;

  logic                 drop;
  logic                 start;
  logic                 pass;
  logic                 issue;

  // input skid buffer
  assign push = s_axis_tvalid & s_axis_tready;
  assign head_valid = fill != 2'd0;
  assign head_user = entry[read_slot][92];
  assign fill_next = fill + {1'b0, push} - {1'b0, pop};
  assign frame_accept = push & s_axis_tuser;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= {s_axis_tuser, s_axis_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      fill <= 2'd0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      fill <= fill_next;
    end
  end

  // tready falls on the third clk edge of a reset through reset_sync_n, and
  // it rises one edge after reset_n, when the buffer is already empty
  always_ff @(posedge clk) begin
    s_axis_tready <= reset_sync_n & reset_n & ~bist_mode & (fill_next != 2'd2);
  end

  // frame tracking
  assign last_column = column == 6'd63;
  assign last_row = row == height - 12'd1;
  assign last_band = band == bands - 8'd1;

  // a frame starts only with the broadcast drained, so that a configuration
  // copied at this edge never meets a beat of the previous frame
  assign drop = head_valid & ~head_user & ~in_frame;
  assign start = reset_n & head_valid & head_user & (outstanding == '0);
  assign pass = head_valid & ~head_user & in_frame & (outstanding != CountBits'(CREDITS));
  assign issue = start | pass;
  assign pop = drop | issue;
  assign frame_start = start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      column <= 6'd0;
      row <= 12'd0;
      band <= 8'd0;
    end else if (start) begin
      in_frame <= 1'b1;
      column <= 6'd1;
      row <= 12'd0;
      band <= 8'd0;
    end else if (pass) begin
      column <= column + 6'd1;
      if (last_column) begin
        if (last_row) begin
          row <= 12'd0;
          band <= band + 8'd1;
          if (last_band) begin
            in_frame <= 1'b0;
          end
        end else begin
          row <= row + 12'd1;
        end
      end
    end
  end

  // beats between here and the broadcast skid buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CountBits'(issue) - CountBits'(beat_return);
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    beat_sof <= start;
    beat_eol <= pass & last_column;
    beat_data <= entry[read_slot][91:0];
  end

  // assertions start at the first reset, because the state before it is random
  logic assertions_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      assertions_on <= 1'b1;
    end
  end

  outstanding_bounded : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) outstanding <= CountBits'(CREDITS));
  no_overflow : assert property (@(posedge clk) disable iff (!reset_n || !assertions_on) !(push && fill == 2'd2));

endmodule
