module strip_buffer_enables (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,
  input  logic            bist_mode,
  input  logic [7:0]      read_enable,
  input  logic [7:0][7:0] read_address,
  input  logic            write_valid,
  input  logic [2:0]      write_bank,
  input  logic [7:0]      write_address,
  input  logic [59:0]     write_data,
  input  logic            bist_enable,
  input  logic            bist_write,
  input  logic [7:0]      bist_address,
  input  logic            bist_value
);

  logic [7:0][63:0] read_data;
  logic             reset_before = 1'b0;

  mfp_strip_buffer u_strip_buffer (.*);

  always_ff @(posedge clk) begin
    reset_before <= reset;
  end

  // no macro enabled in test mode, nor after a clk edge with reset high
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      if (test_mode) assert (!read_data[bank][0]);
      if (reset_before) assert (!read_data[bank][0]);
    end
  end

endmodule
