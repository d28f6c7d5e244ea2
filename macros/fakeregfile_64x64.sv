// behavioural model of the 64x64 register file with the pins of its LEF:
// one registered read port, one bit-masked write port, read before write
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // read fault for the memory BIST test: with +regfile_fault_ns=T (and
  // optionally +regfile_fault_end_ns=U) read data bit 63 is stuck at 0 from
  // T until U; without the plusarg the model is exact
  real fault_start_ns = -1.0;
  real fault_end_ns = -1.0;

  initial begin
    if (!$value$plusargs("regfile_fault_ns=%f", fault_start_ns)) fault_start_ns = -1.0;
    if (!$value$plusargs("regfile_fault_end_ns=%f", fault_end_ns)) fault_end_ns = -1.0;
  end

  function automatic logic fault_active();
    return fault_start_ns >= 0.0 && $realtime >= fault_start_ns * 1ns
           && (fault_end_ns < 0.0 || $realtime < fault_end_ns * 1ns);
  endfunction

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] & {~fault_active(), 63'h7FFF_FFFF_FFFF_FFFF};
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
