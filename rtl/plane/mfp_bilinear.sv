module mfp_bilinear (
  input  logic             clk,
  input  logic             reset,

  input  logic             tap_valid,
  input  logic             tap_sof,
  input  logic [7:0]       tap_fx,
  input  logic [8:0]       tap_fx_rest,
  input  logic [7:0]       tap_fy,
  input  logic [8:0]       tap_fy_rest,
  input  logic [3:0][29:0] tap,

  output logic [29:0]      px_data,
  output logic             px_valid,
  output logic             px_sof
);

  // products are split on the weight nibbles and summed a cycle later, so
  // no stage holds a whole multiply and its sum
  logic [7:0]  product_fy;
  logic [8:0]  product_fy_rest;
  logic [7:0]  horizontal_fy;
  logic [8:0]  horizontal_fy_rest;
  logic [17:0] horizontal [2][3];
  logic [26:0] vertical [3];

  always_ff @(posedge clk) begin
    product_fy <= tap_fy;
    product_fy_rest <= tap_fy_rest;
    horizontal_fy <= product_fy;
    horizontal_fy_rest <= product_fy_rest;
  end

  // horizontal interpolation
  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
      logic [9:0]  left;
      logic [9:0]  right;
      logic [13:0] left_low;
      logic [13:0] left_high;
      logic [13:0] right_low;
      logic [13:0] right_high;
      logic [17:0] sum;

      assign left = tap[2 * row][10 * channel +: 10];
      assign right = tap[2 * row + 1][10 * channel +: 10];

      always_ff @(posedge clk) begin
        left_low <= left * tap_fx_rest[3:0];
        left_high <= left * tap_fx_rest[8:4];
        right_low <= right * tap_fx[3:0];
        right_high <= right * tap_fx[7:4];
        sum <= {4'b0, left_low} + {left_high, 4'b0} + {4'b0, right_low} + {right_high, 4'b0};
      end

      assign horizontal[row][channel] = sum;
    end
  end

  // vertical interpolation and rounding
  for (genvar channel = 0; channel < 3; channel++) begin : g_vertical
    logic [21:0] top_low;
    logic [21:0] top_high;
    logic [21:0] bottom_low;
    logic [21:0] bottom_high;

    always_ff @(posedge clk) begin
      top_low <= horizontal[0][channel] * horizontal_fy_rest[3:0];
      top_high <= horizontal[0][channel] * horizontal_fy_rest[8:4];
      bottom_low <= horizontal[1][channel] * horizontal_fy[3:0];
      bottom_high <= horizontal[1][channel] * horizontal_fy[7:4];
    end

    assign vertical[channel] = {5'b0, top_low}
                             + {1'b0, top_high, 4'b0}
                             + {5'b0, bottom_low}
                             + {1'b0, bottom_high, 4'b0}
                             + 27'd32768;
  end

  // valid and output registers
  logic product_valid;
  logic product_sof;
  logic horizontal_valid;
  logic horizontal_sof;
  logic vertical_valid;
  logic vertical_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      product_sof <= 1'b0;
      horizontal_valid <= 1'b0;
      horizontal_sof <= 1'b0;
      vertical_valid <= 1'b0;
      vertical_sof <= 1'b0;
      px_valid <= 1'b0;
      px_sof <= 1'b0;
      px_data <= 30'd0;
    end else begin
      product_valid <= tap_valid;
      product_sof <= tap_sof;
      horizontal_valid <= product_valid;
      horizontal_sof <= product_sof;
      vertical_valid <= horizontal_valid;
      vertical_sof <= horizontal_sof;
      px_valid <= vertical_valid;
      px_sof <= vertical_sof;
      if (vertical_valid) begin
        px_data <= {vertical[2][25:16], vertical[1][25:16], vertical[0][25:16]};
      end
    end
  end

endmodule
