#!/usr/bin/env bash
# Runs the landing checks: the elaboration check, the four-state run, the
# unit proofs, the bench and mutants through the sign-off command, and the
# flow through placement with its checks. The bench and the flow run side
# by side on separate cores.
set -u
cd "$(dirname "$0")/.."

out=build/ci
flow_cpus=${CI_FLOW_CPUS:-0-3}
function_cpus=${CI_FUNCTION_CPUS:-8-14}
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (last lines of $out/$name.log follow)"
    tail -n 30 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

step strip_rows scripts/check_strip_rows.sh
step four_state make four-state
step formal make formal

taskset -c "$function_cpus" signoff run signoff/mfp_top.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff-runs/function > "$out/function.log" 2>&1 &
function_pid=$!

step flow make -f flow/flow.mk flow-ci PLANE_CPUS="$flow_cpus" TOP_CPUS="$flow_cpus"

if wait "$function_pid"; then
  echo "PASS function"
  passed=$((passed + 1))
else
  echo "FAIL function"
  failed=$((failed + 1))
fi
grep -E "^(PASS|FAIL|SIGNOFF)|note: survivor" "$out/function.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
