module mfp_strip_buffer (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             bist_mode,

  input  logic [7:0]       read_enable,
  input  logic [7:0][7:0]  read_address,

  input  logic             write_valid,
  input  logic [2:0]       write_bank,
  input  logic [7:0]       write_address,
  input  logic [59:0]      write_data,

  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic [7:0]       bist_address,
  input  logic             bist_value,

  output logic [7:0][63:0] read_data
);

  // macro inputs, registered next to the macros
  logic [7:0]      chip_enable;
  logic [7:0]      write_enable;
  logic [7:0][7:0] address;
  logic [63:0]     write_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      chip_enable <= 8'd0;
      write_enable <= 8'd0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bist_mode) begin
          chip_enable[bank] <= bist_enable;
          write_enable[bank] <= bist_write;
        end else begin
          chip_enable[bank] <= read_enable[bank] | (write_valid & (write_bank == 3'(bank)));
          write_enable[bank] <= write_valid & (write_bank == 3'(bank));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (bist_mode) begin
        address[bank] <= bist_address;
      end else if (read_enable[bank]) begin
        address[bank] <= read_address[bank];
      end else begin
        address[bank] <= write_address;
      end
    end

    if (bist_mode) begin
      write_word <= {64{bist_value}};
    end else begin
      write_word <= {2'b0, write_data[59:30], 2'b0, write_data[29:0]};
    end
  end

  // enables held off in test mode, so scan leaves the contents alone
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    mfp_sram_256x64 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[bank] & ~test_mode),
      .write_enable (write_enable[bank]),
      .address      (address[bank]),
      .write_data   (write_word),
      .read_data    (read_data[bank])
    );
  end

endmodule
