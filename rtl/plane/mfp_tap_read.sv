module mfp_tap_read #(
  parameter int STRIP_ROWS = 32
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             window_valid,
  input  logic             window_sof,
  input  logic [7:0]       window_fx,
  input  logic [7:0]       window_fy,
  input  logic [4:0]       window_slot,
  input  logic [5:0]       window_row_offset,
  input  logic             window_row_step,
  input  logic [1:0]       window_row_ok,
  input  logic [1:0]       window_column_ok,
  input  logic [1:0][5:0]  window_word,
  input  logic [1:0]       window_pixel,
  input  logic [3:0]       window_reuse,
  input  logic [1:0]       window_reuse_source,

  output logic [7:0][7:0]  read_address,
  input  logic [7:0][63:0] read_data,

  output logic             tap_valid,
  output logic             tap_sof,
  output logic [7:0]       tap_fx,
  output logic [8:0]       tap_fx_rest,
  output logic [7:0]       tap_fy,
  output logic [8:0]       tap_fy_rest,
  output logic [3:0][29:0] tap
);

  // slots of the two tap rows
  logic signed [6:0] slot_sum;
  logic [4:0]        slot_first;
  logic [3:0]        half_first;
  logic [3:0]        half_second;
  logic [1:0]        row_parity;

  assign slot_sum = $signed({2'b0, window_slot}) + $signed({window_row_offset[5], window_row_offset});

  always_comb begin
    if (slot_sum < 7'sd0) begin
      slot_first = 5'(slot_sum + 7'(STRIP_ROWS));
    end else if (slot_sum >= 7'(STRIP_ROWS)) begin
      slot_first = 5'(slot_sum - 7'(STRIP_ROWS));
    end else begin
      slot_first = 5'(slot_sum);
    end
  end

  // an address row holds two slots
  assign half_first = slot_first[4:1];
  assign half_second = !(window_row_step && slot_first[0]) ? half_first
                     : (half_first == 4'(STRIP_ROWS / 2 - 1)) ? 4'd0
                     : half_first + 4'd1;

  // parity of a slot is that of its row because STRIP_ROWS is even
  assign row_parity[0] = window_slot[0] ^ window_row_offset[0];
  assign row_parity[1] = row_parity[0] ^ window_row_step;

  // bank addresses
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic [2:0] BANK = 3'(bank);

    logic [3:0] slot_half;
    logic [3:0] word_quarter;

    assign slot_half = (row_parity[0] == BANK[2]) ? half_first : half_second;
    assign word_quarter = (window_word[0][1:0] == BANK[1:0]) ? window_word[0][5:2] : window_word[1][5:2];
    assign read_address[bank] = {slot_half, word_quarter};
  end

  // tap order p00, p10, p01, p11: column tap is bit 0, row tap bit 1
  logic [3:0][2:0] address_bank;
  logic [3:0]      address_pixel;
  logic [3:0]      address_ok;
  logic [3:0]      address_reuse;
  logic [3:0][1:0] address_source;
  logic            address_valid;
  logic            address_sof;
  logic [7:0]      address_fx;
  logic [7:0]      address_fy;

  for (genvar index = 0; index < 4; index++) begin : g_address
    localparam int ROW = index / 2;
    localparam int COLUMN = index % 2;

    always_ff @(posedge clk) begin
      address_bank[index] <= {row_parity[ROW], window_word[COLUMN][1:0]};
      address_pixel[index] <= window_pixel[COLUMN];
      address_source[index] <= {1'(ROW), window_reuse_source[COLUMN]};
    end
  end

  always_ff @(posedge clk) begin
    address_fx <= window_fx;
    address_fy <= window_fy;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_valid <= 1'b0;
      address_sof <= 1'b0;
      address_ok <= 4'd0;
      address_reuse <= 4'd0;
    end else begin
      address_valid <= window_valid;
      address_sof <= window_sof;
      for (int index = 0; index < 4; index++) begin
        address_ok[index] <= window_row_ok[index / 2] & window_column_ok[index % 2] & ~window_reuse[index];
        address_reuse[index] <= window_valid & window_reuse[index];
      end
    end
  end

  // tap selects, aligned with the read data
  logic [3:0][15:0] select;
  logic [3:0]       read_reuse;
  logic [3:0][1:0]  read_source;
  logic             read_valid;
  logic             read_sof;
  logic [7:0]       read_fx;
  logic [8:0]       read_fx_rest;
  logic [7:0]       read_fy;
  logic [8:0]       read_fy_rest;

  always_ff @(posedge clk) begin
    if (reset) begin
      select <= '0;
      read_reuse <= 4'd0;
      read_valid <= 1'b0;
      read_sof <= 1'b0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        select[index] <= address_ok[index] ? 16'(1) << {address_bank[index], address_pixel[index]} : 16'd0;
      end
      read_reuse <= address_reuse;
      read_valid <= address_valid;
      read_sof <= address_sof;
    end
  end

  always_ff @(posedge clk) begin
    read_source <= address_source;
    read_fx <= address_fx;
    read_fx_rest <= 9'd256 - {1'b0, address_fx};
    read_fy <= address_fy;
    read_fy_rest <= 9'd256 - {1'b0, address_fy};
  end

  // bank-to-tap mux, where a black tap has no select bit and a reused tap
  // takes the previous pixel's tap that the tap register still holds
  logic [3:0][29:0] tap_value;

  for (genvar index = 0; index < 4; index++) begin : g_tap
    logic [15:0][29:0] candidate;
    logic [29:0]       selected;

    for (genvar source = 0; source < 16; source++) begin : g_source
      assign candidate[source] = read_data[source / 2][32 * (source % 2) +: 30] & {30{select[index][source]}};
    end

    always_comb begin
      selected = 30'd0;
      for (int source = 0; source < 16; source++) begin
        selected = selected | candidate[source];
      end
    end

    assign tap_value[index] = read_reuse[index] ? tap[read_source[index]] : selected;
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      tap <= tap_value;
    end
    tap_fx <= read_fx;
    tap_fx_rest <= read_fx_rest;
    tap_fy <= read_fy;
    tap_fy_rest <= read_fy_rest;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
      tap_sof <= 1'b0;
    end else begin
      tap_valid <= read_valid;
      tap_sof <= read_sof;
    end
  end

endmodule
