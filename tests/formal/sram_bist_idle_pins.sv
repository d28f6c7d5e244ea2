module sram_bist_idle_pins (
  input  logic             clk,
  input  logic             reset,
  input  logic             bist_mode,
  input  logic             bist_start,
  input  logic [7:0][63:0] read_data
);

  logic       enable [2];
  logic       write [2];
  logic [7:0] address [2];
  logic       value [2];
  logic       done [2];
  logic       fail [2];
  logic       started = 1'b0;

  mfp_sram_bist u_rtl (
    .clk          (clk),
    .reset        (reset),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_enable  (enable[0]),
    .bist_write   (write[0]),
    .bist_address (address[0]),
    .bist_value   (value[0]),
    .read_data    (read_data),
    .bist_done    (done[0]),
    .bist_fail    (fail[0])
  );

  mfp_sram_bist_changed u_changed (
    .clk          (clk),
    .reset        (reset),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_enable  (enable[1]),
    .bist_write   (write[1]),
    .bist_address (address[1]),
    .bist_value   (value[1]),
    .read_data    (read_data),
    .bist_done    (done[1]),
    .bist_fail    (fail[1])
  );

  // Both copies share read_data. This is sound while the macros see the
  // same operations, and that is what the assertions below require: the
  // strip buffer registers bist_write, bist_address and bist_value in the
  // same cycle as bist_enable, so a macro takes them only with its enable.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (reset);
    if (started) begin
      assert (enable[0] == enable[1]);
      assert (done[0] == done[1]);
      assert (fail[0] == fail[1]);
      if (enable[0]) assert ({write[0], address[0], value[0]} == {write[1], address[1], value[1]});
    end
  end

endmodule
