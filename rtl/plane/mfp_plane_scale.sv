module mfp_plane_scale (
  input  logic        clk,
  input  logic        reset,

  input  logic        beat_valid,
  input  logic [75:0] beat_data,
  input  logic        beat_sof,
  input  logic        beat_eol,

  output logic [2:0]  stage_valid,
  output logic        word_valid,
  output logic [59:0] word_data,
  output logic        word_sof,
  output logic        word_eol
);

  // channel k of pixel p is colour index 3p+k
  logic [9:0]  colour [6];
  logic [7:0]  weight [6];

  logic        product_valid;
  logic        product_sof;
  logic        product_eol;
  logic [13:0] product_low [6];
  logic [13:0] product_high [6];

  logic        sum_valid;
  logic        sum_sof;
  logic        sum_eol;
  logic [17:0] sum [6];

  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      assign colour[3 * pixel + channel] = beat_data[38 * pixel + 10 * channel +: 10];
      assign weight[3 * pixel + channel] = beat_data[38 * pixel + 30 +: 8];
    end
  end

  // split products
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      product_low[index] <= colour[index] * weight[index][3:0];
      product_high[index] <= colour[index] * weight[index][7:4];
    end
    product_sof <= beat_sof;
    product_eol <= beat_eol;
  end

  // colour times weight
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      sum[index] <= {4'b0, product_low[index]} + {product_high[index], 4'b0};
    end
    sum_sof <= product_sof;
    sum_eol <= product_eol;
  end

  // (p * 257 + 2^15) >> 16 is computed as (p + (p >> 8) + 128) >> 8, which is
  // exactly equal and needs an 18-bit adder instead of a 26-bit one
  always_ff @(posedge clk) begin
    for (int index = 0; index < 6; index++) begin
      word_data[10 * index +: 10] <= 10'((sum[index] + {8'b0, sum[index][17:8]} + 18'd128) >> 8);
    end
    word_sof <= sum_sof;
    word_eol <= sum_eol;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      product_valid <= beat_valid;
      sum_valid <= product_valid;
      word_valid <= sum_valid;
    end
  end

  assign stage_valid = {word_valid, sum_valid, product_valid};

endmodule
