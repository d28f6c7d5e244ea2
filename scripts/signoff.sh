#!/usr/bin/env bash
# Rebuilds both levels to GDS from the checkout and runs the sign-off
# command on each, then the project's own checks. Every step runs whatever
# failed before it, so that one pass lists every miss.
set -u
cd "$(dirname "$0")/.."

out=build/signoff-all
plane_cpus=${PLANE_CPUS:-0-7}
top_cpus=${TOP_CPUS:-0-7}
cores=${NUM_CORES:-8}
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s, see $out/$name.log)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

flow() {
  make -f flow/flow.mk "$@" NUM_CORES="$cores" PLANE_CPUS="$plane_cpus" TOP_CPUS="$top_cpus"
}

# layouts
step plane_layout flow plane-eco
step plane_views flow plane-views
step plane_chains flow plane-chains
step top_layout flow top-eco
step top_chains flow top-chains

# sign-off command, the partition first: the top's levels check reads its run
step plane_signoff flow plane-signoff
step plane_signoff_shift flow plane-signoff-shift
step top_signoff flow top-signoff
step top_signoff_shift flow top-signoff-shift
grep -h "^SIGNOFF" "$out"/*signoff*.log

# own checks
step four_state make four-state
step bench_cases tb/run.sh --cases
step plane_scan_flush scripts/scan_flush.sh mfp_plane
step scan_flush_cases scripts/scan_flush.sh cases
step top_scan_flush scripts/scan_flush.sh mfp_top
step flat_timing flow flat-timing
step plane_floorplan flow plane-check-floorplan PLANE_CHECK_ODB=build/flow/results/asap7/mfp_plane/eco/6_final.odb \
  PLANE_UTIL_TARGET=54
step top_floorplan flow top-check-floorplan TOP_CHECK_ODB=build/flow/results/asap7/mfp_top/eco/6_final.odb
step plane_shares flow plane-shares
step top_shares flow top-shares
step top_stagger flow top-stagger

echo "$passed passed, $failed failed${failures[*]:+: ${failures[*]}}"
[ "$failed" -eq 0 ]
