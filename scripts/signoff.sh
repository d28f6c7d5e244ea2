#!/usr/bin/env bash
# Rebuilds both levels to GDS from the checkout and runs the sign-off
# command on each, then the project's own checks and the hand-off views.
# Every step runs whatever failed before it, so that one pass lists every
# miss.
#
# Steps that do not depend on each other run side by side: the partition's
# sign-off and checks while the top is laid out, then the top's two sign-off
# variants, then the top's own checks. The layouts run on MAIN_CPUS with
# NUM_CORES threads (a fixed count, so that they repeat exactly); the work
# beside them runs on SIDE_CPUS.
set -u
cd "$(dirname "$0")/.."

out=build/signoff-all
main_cpus=${MAIN_CPUS:-0-7}
side_cpus=${SIDE_CPUS:-8-14}
cores=${NUM_CORES:-8}
side_cores=${SIDE_CORES:-7}
rm -rf "$out"
mkdir -p "$out"

# step NAME COMMAND...: runs COMMAND, logs to NAME.log and adds one line to
# the results
step() {
  local name=$1
  shift
  local start line
  start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    line="PASS $name ($(( $(date +%s) - start )) s)"
  else
    line="FAIL $name ($(( $(date +%s) - start )) s, see $out/$name.log)"
  fi
  echo "$line" | tee -a "$out/results"
}

main_flow() {
  make -f flow/flow.mk "$@" NUM_CORES="$cores" PLANE_CPUS="$main_cpus" TOP_CPUS="$main_cpus"
}

side_flow() {
  make -f flow/flow.mk "$@" NUM_CORES="$side_cores" PLANE_CPUS="$side_cpus" TOP_CPUS="$side_cpus"
}

# the build-time Liberty copies that the sign-off runs read, once, before
# any of them starts
step libs make -f flow/flow.mk macro-libs seq-libs

# partition layout, its timing views for the top and its chain definition
step plane_layout main_flow plane-eco
step plane_views main_flow plane-views
step plane_chains main_flow plane-chains

# top layout, and beside it the partition's sign-off (the top's levels
# check reads it) and the checks that need no top layout
(
  step top_layout main_flow top-eco
  step top_chains main_flow top-chains
) &
(
  step plane_signoff side_flow plane-signoff
  step plane_signoff_shift side_flow plane-signoff-shift
  step four_state taskset -c "$side_cpus" make four-state
  step formal taskset -c "$side_cpus" make formal
  step bench_cases taskset -c "$side_cpus" tb/run.sh --cases
  step plane_scan_flush taskset -c "$side_cpus" scripts/scan_flush.sh mfp_plane
  step scan_flush_cases taskset -c "$side_cpus" scripts/scan_flush.sh cases
  step plane_floorplan side_flow plane-check-floorplan \
    PLANE_CHECK_ODB=build/flow/results/asap7/mfp_plane/eco/6_final.odb PLANE_UTIL_TARGET=54
  step plane_shares side_flow plane-shares
) &
wait

# the top's sign-off in both variants side by side
step top_signoff make -f flow/flow.mk top-signoff NUM_CORES=7 TOP_CPUS=0-6 &
step top_signoff_shift make -f flow/flow.mk top-signoff-shift NUM_CORES=7 TOP_CPUS=7-13 &
wait
grep -h "^SIGNOFF" "$out"/*signoff*.log

# the top's own checks; flat timing reads the sign-off run's parasitics
step flat_timing make -f flow/flow.mk flat-timing TOP_CPUS=0-1 &
(
  step top_floorplan make -f flow/flow.mk top-check-floorplan NUM_CORES=4 TOP_CPUS=2-5 \
    TOP_CHECK_ODB=build/flow/results/asap7/mfp_top/eco/6_final.odb
  step top_shares make -f flow/flow.mk top-shares NUM_CORES=4 TOP_CPUS=2-5
  step top_stagger make -f flow/flow.mk top-stagger NUM_CORES=4 TOP_CPUS=2-5
  step views make views VIEWS_CPUS=2-5
  step views_check make views-check CHECK_VIEWS_CPUS=2-5
  step views_cases make views-cases CHECK_VIEWS_CPUS=2-5
) &
step top_scan_flush taskset -c 6-14 scripts/scan_flush.sh mfp_top &
wait

passed=$(grep -c "^PASS" "$out/results")
failed=$(grep -c "^FAIL" "$out/results")
echo "$passed passed, $failed failed$(grep "^FAIL" "$out/results" | awk '{printf "%s %s", (NR == 1 ? ":" : ""), $2}')"
[ "$failed" -eq 0 ]
