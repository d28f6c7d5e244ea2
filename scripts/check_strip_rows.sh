#!/usr/bin/env bash
# Elaborates the partition at the planned STRIP_ROWS and at values that the
# plan rules out; the elaboration check must pass the first and stop the rest.
set -u
cd "$(dirname "$0")/.."

out=build/strip_rows
mkdir -p "$out"
files="rtl/common/*.sv rtl/plane/*.sv tb/cells/kit_cells.sv $out/macro_stub.sv"

# the macro as a black box: its simulation model uses plusargs, which
# elaboration for synthesis does not take
cat > "$out/macro_stub.sv" <<'STUB'
(* blackbox *)
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
STUB
status=0

elaborate() {
  yosys -p "read_slang $files --top mfp_plane -G STRIP_ROWS=$1" > "$out/rows_$1.log" 2>&1
}

for rows in 24 32; do
  if elaborate "$rows"; then
    echo "PASS STRIP_ROWS=$rows elaborates"
  else
    echo "FAIL STRIP_ROWS=$rows does not elaborate, see $out/rows_$rows.log"
    status=1
  fi
done

for rows in 22 25 34; do
  if elaborate "$rows"; then
    echo "FAIL STRIP_ROWS=$rows elaborates"
    status=1
  elif grep -q "STRIP_ROWS must be even" "$out/rows_$rows.log"; then
    echo "PASS STRIP_ROWS=$rows stopped by the elaboration check"
  else
    echo "FAIL STRIP_ROWS=$rows failed for another reason, see $out/rows_$rows.log"
    status=1
  fi
done

exit $status
