module mfp_weight_lane (
  input  logic        clk,
  input  logic [15:0] pixel_depth,
  input  logic [47:0] depth,
  input  logic [71:0] recip,
  output logic [1:0]  segment,
  output logic [7:0]  high
);

  logic [16:0] offset0;
  logic [16:0] offset1;
  logic [16:0] offset2;
  logic [1:0]  segment_select;
  logic [16:0] offset_select;
  logic [23:0] recip_select;

  logic [1:0]  segment_1;
  logic [15:0] offset_1;
  logic [23:0] recip_1;

  logic [39:0] row [17];
  logic [39:0] level1 [12];
  logic [39:0] level2 [8];
  logic [39:0] level3 [6];
  logic [39:0] level4 [4];
  logic [39:0] level5 [3];
  logic [39:0] level6 [2];

  logic [1:0]  segment_2;
  logic [39:0] sum_2;
  logic [39:0] carry_2;
  logic [39:0] total;
  logic        unused_fraction;

  // segment and offset
  assign offset0 = {1'b0, pixel_depth} - {1'b0, depth[15:0]};
  assign offset1 = {1'b0, pixel_depth} - {1'b0, depth[31:16]};
  assign offset2 = {1'b0, pixel_depth} - {1'b0, depth[47:32]};

  always_comb begin
    if (offset1[16]) begin
      segment_select = 2'd0;
      offset_select = offset0;
      recip_select = recip[23:0];
    end else if (offset2[16]) begin
      segment_select = 2'd1;
      offset_select = offset1;
      recip_select = recip[47:24];
    end else begin
      segment_select = 2'd2;
      offset_select = offset2;
      recip_select = recip[71:48];
    end
  end

  always_ff @(posedge clk) begin
    segment_1 <= segment_select;
    offset_1 <= offset_select[16] ? 16'd0 : offset_select[15:0];
    recip_1 <= recip_select;
  end

  // partial products, rounding term and carry-save tree
  for (genvar j = 0; j < 16; j++) begin : partial
    assign row[j] = offset_1[j] ? ({16'd0, recip_1} << j) : 40'd0;
  end

  assign row[16] = 40'h00_0000_8000;

  for (genvar g = 0; g < 5; g++) begin : tree1
    mfp_carry_save u_csa (
      .a     (row[3*g]),
      .b     (row[3*g+1]),
      .c     (row[3*g+2]),
      .sum   (level1[2*g]),
      .carry (level1[2*g+1])
    );
  end

  assign level1[10] = row[15];
  assign level1[11] = row[16];

  for (genvar g = 0; g < 4; g++) begin : tree2
    mfp_carry_save u_csa (
      .a     (level1[3*g]),
      .b     (level1[3*g+1]),
      .c     (level1[3*g+2]),
      .sum   (level2[2*g]),
      .carry (level2[2*g+1])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : tree3
    mfp_carry_save u_csa (
      .a     (level2[3*g]),
      .b     (level2[3*g+1]),
      .c     (level2[3*g+2]),
      .sum   (level3[2*g]),
      .carry (level3[2*g+1])
    );
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar g = 0; g < 2; g++) begin : tree4
    mfp_carry_save u_csa (
      .a     (level3[3*g]),
      .b     (level3[3*g+1]),
      .c     (level3[3*g+2]),
      .sum   (level4[2*g]),
      .carry (level4[2*g+1])
    );
  end

  mfp_carry_save u_csa5 (
    .a     (level4[0]),
    .b     (level4[1]),
    .c     (level4[2]),
    .sum   (level5[0]),
    .carry (level5[1])
  );

  assign level5[2] = level4[3];

  mfp_carry_save u_csa6 (
    .a     (level5[0]),
    .b     (level5[1]),
    .c     (level5[2]),
    .sum   (level6[0]),
    .carry (level6[1])
  );

  always_ff @(posedge clk) begin
    segment_2 <= segment_1;
    sum_2 <= level6[0];
    carry_2 <= level6[1];
  end

  // carry-propagate add and saturation
  assign total = sum_2 + carry_2;
  assign unused_fraction = ^total[15:0];

  always_ff @(posedge clk) begin
    segment <= segment_2;
    high <= (|total[39:24]) ? 8'hff : total[23:16];
  end

endmodule
