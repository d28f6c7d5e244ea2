#!/usr/bin/env bash
# usage: scripts/formal_units.sh
# Each case under tests/cases/formal patches a copy of the RTL and names its
# job and the outcome that the proof must give. An equivalence job, whose
# harness reads NAME_changed, compares module NAME with its patched copy.
set -u
cd "$(dirname "$0")/.."

out=$(realpath -m "${FORMAL_OUT:-build/formal}")
properties=(strip_buffer_enables sram_bist_status warp_first_pixel bilinear_valid_taps)
mkdir -p "$out"

copy_tree() {
  rm -rf "$1"
  mkdir -p "$1/tests" "$1/changed" "$1/tb"
  cp -r rtl "$1/"
  cp -r tb/cells "$1/tb/"
  cp -r tests/formal "$1/tests/"
}

# prints PASS, FAIL or ERROR for one job on the tree in $1
prove() {
  local work=$1 job=$2
  rm -rf "$work/run_$job"

  # a job with its own Yosys script has its multipliers linked first
  if [ -f "$work/tests/formal/$job.ys" ]; then
    if ! (cd "$work/tests/formal" && yosys -q -s "$job.ys" && python3 link_multipliers.py "$job.raw.il" "$job.il") \
         > "$work/$job.prep.log" 2>&1; then
      echo ERROR
      return
    fi
  fi

  (cd "$work/tests/formal" && timeout 1800 sby -f "$job.sby" -d "$work/run_$job" > "$work/$job.log" 2>&1)
  if grep -q "DONE (PASS" "$work/$job.log"; then
    echo PASS
  elif grep -q "DONE (FAIL" "$work/$job.log"; then
    echo FAIL
  else
    echo ERROR
  fi
}

passed=0
failed=0

work=$out/rtl
copy_tree "$work"
for job in "${properties[@]}"; do
  result=$(prove "$work" "$job")
  if [ "$result" = PASS ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict="FAIL, $result on the RTL, see $work/$job.log"
    failed=$((failed + 1))
  fi
  printf '%-28s %s\n' "rtl/$job" "$verdict"
done

for case_patch in tests/cases/formal/*.patch; do
  name=$(basename "$case_patch" .patch)
  work=$out/cases/$name
  copy_tree "$work"
  job=$(sed -n 's/^job: //p' "$case_patch")
  expect=$(sed -n 's/^expect: //p' "$case_patch")
  file=$(sed -n 's#^+++ b/##p' "$case_patch")
  module=$(basename "$file" .sv)
  target=$work
  equivalence=0
  if grep -q "${module}_changed" "tests/formal/$job.sby" 2>/dev/null; then
    equivalence=1
    target=$work/patched
    mkdir -p "$target"
    cp -r rtl "$target/"
  fi
  if [ -z "$job" ] || [ -z "$expect" ] || [ ! -f "tests/formal/$job.sby" ]; then
    verdict="FAIL, no job, no expect line or no such job"
  elif ! patch -s -d "$target" -p1 < "$case_patch" > "$work/patch.log" 2>&1; then
    verdict="FAIL, patch does not apply"
  else
    if [ "$equivalence" = 1 ]; then
      sed "s/^module $module\b/module ${module}_changed/" "$target/$file" > "$work/changed/${module}_changed.sv"
    fi
    result=$(prove "$work" "$job")
    if [ "$result" = "${expect^^}" ]; then
      verdict=PASS
    else
      verdict="FAIL, $result where $expect was expected, see $work/$job.log"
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
