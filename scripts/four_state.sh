#!/usr/bin/env bash
# usage: scripts/four_state.sh [PATCH]
# With PATCH the RTL is copied, the patch applied to the copy and the copy
# simulated, to show that the run fails on a broken design.
set -u
cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/four_state}
patch_file=${1:-}
rtl=rtl

mkdir -p "$out"
if [ -n "$patch_file" ]; then
  name=$(basename "$patch_file" .patch)
  out="$out/$name"
  rm -rf "$out/rtl"
  mkdir -p "$out"
  cp -r rtl "$out/rtl"
  if ! patch -s -d "$out" -p1 < "$patch_file"; then
    echo "patch $patch_file does not apply"
    echo "FOUR-STATE FAIL"
    exit 1
  fi
  rtl="$out/rtl"
fi

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
files=${files//rtl\//$rtl/}

if ! iverilog -g2012 -gsupported-assertions -s four_state_tb -o "$out/four_state.vvp" \
     tests/four_state_tb.sv $files tb/cells/kit_cells.sv macros/fakeram_256x64.sv macros/fakeregfile_64x64.sv \
     > "$out/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/build.log" | head -20
  echo "FOUR-STATE FAIL: build failed, see $out/build.log"
  exit 1
fi

vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
grep -E "FOUR-STATE|four-state run" "$out/run.log"
grep -q '^FOUR-STATE PASS$' "$out/run.log" && ! grep -q "FOUR-STATE FAIL" "$out/run.log"
