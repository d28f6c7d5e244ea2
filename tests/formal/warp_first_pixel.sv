module warp_first_pixel (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        config_valid,
  input  logic [31:0] config_x0,
  input  logic [31:0] config_y0,
  input  logic [23:0] config_a,
  input  logic [23:0] config_b,
  input  logic [23:0] config_c,
  input  logic [23:0] config_d,
  input  logic [11:0] config_height,
  input  logic [7:0]  config_bands,
  input  logic        credit_return,
  input  logic [7:0]  rows_written
);

  logic            config_take;
  logic            pending_full;
  logic [7:0]      oldest_row;
  logic            coord_valid;
  logic            window_valid;
  logic            window_sof;
  logic [7:0]      window_fx;
  logic [7:0]      window_fy;
  logic [4:0]      window_slot;
  logic [5:0]      window_row_offset;
  logic            window_row_step;
  logic [1:0]      window_row_ok;
  logic [1:0]      window_column_ok;
  logic [1:0][5:0] window_word;
  logic [1:0]      window_pixel;
  logic [3:0]      window_reuse;
  logic [1:0]      window_reuse_source;
  logic [7:0]      window_read_banks;
  logic            fresh = 1'b0;

  mfp_warp_coord u_warp_coord (.*);

  // set by a clk edge with reset high, cleared by the first pixel after it
  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b1;
    end else if (window_valid) begin
      fresh <= 1'b0;
    end
  end

  always_comb begin
    if (fresh && window_valid) assert (window_reuse == 4'd0);
  end

endmodule
