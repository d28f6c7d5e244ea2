module sram_bist_status (
  input  logic            clk,
  input  logic            reset,
  input  logic            bist_mode,
  input  logic            bist_start,
  input  logic [7:0][63:0] read_data
);

  logic       bist_enable;
  logic       bist_write;
  logic [7:0] bist_address;
  logic       bist_value;
  logic       bist_done;
  logic       bist_fail;
  logic       reset_before = 1'b0;

  mfp_sram_bist u_sram_bist (.*);

  always_ff @(posedge clk) begin
    reset_before <= reset;
  end

  // status cleared by every clk edge with reset high
  always_comb begin
    if (reset_before) assert (!bist_done && !bist_fail);
  end

endmodule
