module mfp_reciprocal_divider (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic [63:0] depth,
  output logic        result_write,
  output logic [1:0]  result_index,
  output logic [23:0] result,
  output logic        finished
);

  localparam logic [1:0] Idle = 2'd0;
  localparam logic [1:0] Setup = 2'd1;
  localparam logic [1:0] Iterate = 2'd2;
  localparam logic [1:0] Store = 2'd3;

  logic [1:0]  state;
  logic [1:0]  index;
  logic [4:0]  count;
  logic [15:0] lower;
  logic [15:0] upper;
  logic [15:0] spacing;
  logic [15:0] divisor;
  logic [23:0] numerator;
  logic [15:0] remainder;
  logic [16:0] partial;
  logic [16:0] difference;

  assign lower = depth[16*index +: 16];
  assign upper = depth[16*index + 16 +: 16];
  assign spacing = (upper > lower) ? upper - lower : 16'd1;

  // restoring division, one quotient bit a cycle
  // the numerator 255 * 2^16 + spacing / 2 stays below 2^24, so the quotient
  // needs no clamp
  assign partial = {remainder, numerator[23]};
  assign difference = partial - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= Idle;
      index <= 2'd0;
    end else begin
      case (state)
        Idle: begin
          if (start) begin
            state <= Setup;
            index <= 2'd0;
          end
        end
        Setup: begin
          state <= Iterate;
        end
        Iterate: begin
          if (count == 5'd0) begin
            state <= Store;
          end
        end
        default: begin
          if (index == 2'd2) begin
            state <= Idle;
          end else begin
            state <= Setup;
            index <= index + 2'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == Setup) begin
      divisor <= spacing;
      numerator <= {8'hff, 1'b0, spacing[15:1]};
      remainder <= 16'd0;
      count <= 5'd23;
    end else if (state == Iterate) begin
      numerator <= {numerator[22:0], 1'b0};
      count <= count - 5'd1;
      if (difference[16]) begin
        remainder <= partial[15:0];
        result <= {result[22:0], 1'b0};
      end else begin
        remainder <= difference[15:0];
        result <= {result[22:0], 1'b1};
      end
    end
  end

  assign result_write = state == Store;
  assign result_index = index;
  assign finished = (state == Store) & (index == 2'd2);

endmodule
