#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
period_ns=1.0
mkdir -p "$out"

files=(rtl/common/*.sv rtl/plane/*.sv rtl/top/*.sv macros/*.sv tb/cells/kit_cells.sv
       model/mfp_model_pkg.sv tb/mfp_bench_pkg.sv tb/mfp_tb.sv)

runs=(
  "+test=workload"
  "+test=magnify"
  "+test=backpressure +seed=3"
  "+test=commit +seed=4"
  "+test=small_frames +seed=5"
  "+test=pose"
  "+test=core_reset +seed=7"
  "+test=ring_reset +seed=8"
  "+test=resets +seed=9"
  "+test=bist +sram_fault_ns=11000 +sram_fault_end_ns=14500 +regfile_fault_ns=14500 +regfile_fault_end_ns=18000"
  "+test=shift_workload +seed=11"
  "+test=random +seed=12"
)

# bad inputs: each patch under tests/cases/bench names its run and the
# failure that the bench must report for it. The RTL's own assertions are
# left out, so that the bench has to find the fault itself.
if [ "${1:-}" = "--cases" ]; then
  passed=0
  failed=0
  for case_patch in tests/cases/bench/*.patch; do
    name=$(basename "$case_patch" .patch)
    work="$out/cases/$name"
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl tb macros model "$work/"
    run=$(sed -n 's/^run: //p' "$case_patch")
    expect=$(sed -n 's/^expect: //p' "$case_patch")
    if [ -z "$run" ] || [ -z "$expect" ]; then
      verdict="FAIL, no run or expect line"
    elif ! patch -s -d "$work" -p1 < "$case_patch" > "$work/patch.log" 2>&1; then
      verdict="FAIL, patch does not apply"
    elif ! (cd "$work" && verilator --binary --timing -j 2 --top-module mfp_tb --timescale 1ns/1ps -Wno-fatal \
              -Wno-lint -Wno-style --no-assert --Mdir obj -o mfp_tb -CFLAGS -O0 "${files[@]}" > build.log 2>&1); then
      verdict="FAIL, build failed"
    else
      # shellcheck disable=SC2086
      (cd "$work" && timeout 600 obj/mfp_tb $run +period_ns=$period_ns > run.log 2>&1)
      if grep "^BENCH FAIL" "$work/run.log" | grep -qF -- "$expect"; then
        verdict=PASS
      else
        verdict="FAIL, the run did not fail with: $expect"
      fi
    fi
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
    printf '%-28s %s\n' "$name" "$verdict"
  done
  echo "$passed passed, $failed failed"
  [ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
  exit
fi

if [ $# -gt 0 ]; then
  selected=()
  for test in "$@"; do
    for run in "${runs[@]}"; do
      case "$run" in "+test=$test"|"+test=$test "*) selected+=("$run") ;; esac
    done
  done
  runs=("${selected[@]}")
fi

if ! verilator --binary --timing -j 4 --top-module mfp_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint \
     -Wno-style --Mdir "$out/obj" -o mfp_tb -CFLAGS -O2 "${files[@]}" > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/mfp_tb" $run +period_ns=$period_ns > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if ! grep -q "BENCH FAIL" "$log" && [ "$last" = "BENCH PASS" ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %s %6.2f s  %s\n' "$name" "$verdict" "$seconds" \
    "$(grep -h -E '^(FIGURE|BENCH FAIL)' "$log" | tr '\n' ' ')"
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
