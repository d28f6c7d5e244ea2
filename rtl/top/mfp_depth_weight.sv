module mfp_depth_weight (
  input  logic        clk,
  input  logic        reset_n,

  input  logic [47:0] depth,
  input  logic [71:0] recip,

  input  logic        beat_valid,
  input  logic        beat_sof,
  input  logic        beat_eol,
  input  logic [91:0] beat_data,

  output logic        weighted_valid,
  output logic        weighted_sof,
  output logic        weighted_eol,
  output logic [3:0]  weighted_segment,
  output logic [15:0] weighted_high,
  output logic [59:0] weighted_colour
);

  logic [2:0]  valid_pipe;
  logic [2:0]  sof_pipe;
  logic [2:0]  eol_pipe;
  logic [59:0] colour_pipe [3];

  // one lane for each pixel of the beat
  mfp_weight_lane u_lane0 (
    .clk         (clk),
    .pixel_depth (beat_data[45:30]),
    .depth       (depth),
    .recip       (recip),
    .segment     (weighted_segment[1:0]),
    .high        (weighted_high[7:0])
  );

  mfp_weight_lane u_lane1 (
    .clk         (clk),
    .pixel_depth (beat_data[91:76]),
    .depth       (depth),
    .recip       (recip),
    .segment     (weighted_segment[3:2]),
    .high        (weighted_high[15:8])
  );

  // colour and flags alongside the three lane stages
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= 3'd0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    sof_pipe <= {sof_pipe[1:0], beat_sof};
    eol_pipe <= {eol_pipe[1:0], beat_eol};
    colour_pipe[0] <= {beat_data[75:46], beat_data[29:0]};
    colour_pipe[1] <= colour_pipe[0];
    colour_pipe[2] <= colour_pipe[1];
  end

  assign weighted_valid = valid_pipe[2];
  assign weighted_sof = sof_pipe[2];
  assign weighted_eol = eol_pipe[2];
  assign weighted_colour = colour_pipe[2];

endmodule
