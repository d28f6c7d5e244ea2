#!/usr/bin/env bash
# usage: scripts/hold_buffer_breakdown.sh
# Breaks the top's hold buffers down by the endpoint they serve and by the
# cause that the routed timing gives for each group. One openroad session
# a mode at one corner, at most two at once, then one table.
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/mfp_top/eco
export HOLD_BREAKDOWN_ODB=${HOLD_BREAKDOWN_ODB:-$results/6_final.odb}
export HOLD_BREAKDOWN_SPEF=${HOLD_BREAKDOWN_SPEF:-$results/6_final.spef}
export HOLD_BREAKDOWN_SDC=${HOLD_BREAKDOWN_SDC:-constraints/mfp_top.sdc}
export HOLD_BREAKDOWN_CORNER=${HOLD_BREAKDOWN_CORNER:-FF}
export HOLD_BREAKDOWN_VIEWS=${HOLD_BREAKDOWN_VIEWS:-build/flow/views}
export HOLD_BREAKDOWN_SEQ_LIBS=${HOLD_BREAKDOWN_SEQ_LIBS:-build/flow/seq_libs}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=${HOLD_BREAKDOWN_OUT:-build/hold_buffers}
# The flow's own mode (flow) can be named as well, but its one search
# through all buffers did not end within 40 minutes on run 018, so the
# default takes sign-off's modes.
modes=${HOLD_BREAKDOWN_MODES:-func shift capture bist}
cpus=${HOLD_BREAKDOWN_CPUS:-13-14}
jobs=${HOLD_BREAKDOWN_JOBS:-2}
[ "$jobs" -gt 2 ] && jobs=2
export HOLD_BREAKDOWN_OUT=$out

for input in "$HOLD_BREAKDOWN_ODB" "$HOLD_BREAKDOWN_SPEF" "$HOLD_BREAKDOWN_SDC"; do
  if [ ! -f "$input" ]; then
    echo "FAIL input missing: $input"
    exit 1
  fi
done
mkdir -p "$out"
rm -f "$out"/*.tsv "$out"/*.log "$out"/*.status

# sessions
# buffers.tsv comes from the func session, so func always runs.
case " $modes " in
  *" func "*) ;;
  *) modes="func $modes" ;;
esac
session() {
  local mode=$1
  HOLD_BREAKDOWN_MODE=$mode taskset -c "$cpus" openroad -threads 1 -no_init -no_splash -exit \
    scripts/hold_buffer_breakdown.tcl > "$out/$mode.log" 2>&1
  echo $? > "$out/$mode.status"
}
running=0
for mode in $modes; do
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  session "$mode" &
  running=$((running + 1))
done
wait

failed=0
for mode in $modes; do
  if [ "$(cat "$out/$mode.status")" != 0 ] || [ ! -s "$out/paths_$mode.tsv" ]; then
    echo "FAIL $mode session, see $out/$mode.log"
    failed=1
  fi
done
[ "$failed" = 0 ] || exit 1

tclsh scripts/hold_buffer_table.tcl "$out" "$HOLD_BREAKDOWN_CORNER" $modes | tee "$out/table.txt"
