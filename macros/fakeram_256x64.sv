// behavioural model of the 256x64 single-port macro: read data registered,
// held while the macro is not enabled, a write replaces the word
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // read fault for the memory BIST test: with +sram_fault_ns=T (and
  // optionally +sram_fault_end_ns=U) read data bit 0 is stuck at 1 from T
  // until U; without the plusarg the model is exact
  real fault_start_ns = -1.0;
  real fault_end_ns = -1.0;

  initial begin
    if (!$value$plusargs("sram_fault_ns=%f", fault_start_ns)) fault_start_ns = -1.0;
    if (!$value$plusargs("sram_fault_end_ns=%f", fault_end_ns)) fault_end_ns = -1.0;
  end

  function automatic logic fault_active();
    return fault_start_ns >= 0.0 && $realtime >= fault_start_ns * 1ns
           && (fault_end_ns < 0.0 || $realtime < fault_end_ns * 1ns);
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | {63'b0, fault_active()};
    end
  end

endmodule
