#!/usr/bin/env bash
# usage: scripts/handoff_views.sh
# Writes the hand-off views of both levels from their final databases into
# MFP_HANDOFF (build/handoff by default), one OpenROAD session per view,
# at most two at once on VIEWS_CPUS.
set -u
cd "$(dirname "$0")/.."

out=$(realpath -m "${MFP_HANDOFF:-build/handoff}")
cpus=${VIEWS_CPUS:-4-7}
jobs=${VIEWS_JOBS:-2}
[ "$jobs" -gt 2 ] && jobs=2
session_limit=${VIEWS_SESSION_SECONDS:-3600}
results=build/flow/results/asap7
plane_final=${VIEWS_PLANE_FINAL:-$results/mfp_plane/eco}
top_final=${VIEWS_TOP_FINAL:-$results/mfp_top/eco}
flow_views=${VIEWS_PARTITION_VIEWS:-build/flow/views}

export MFP_ROOT=$PWD
export MFP_HANDOFF=$out
export MFP_WORK=$out/work
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export MFP_SEQ_LIBS=$PWD/build/flow/seq_libs
# The top's models and constraints read the partition's views that the top
# was built and signed off with.
flow_views=$(realpath -m "$flow_views")
export MFP_PARTITION_LIBS="SS $flow_views/mfp_plane_slow.lib TT $flow_views/mfp_plane_typical.lib FF $flow_views/mfp_plane_fast.lib"

rm -rf "${out:?}"
mkdir -p "$out/work" "$out/logs"
failed=0
start=$(date +%s)

# session NAME SCRIPT VARIABLE=VALUE...
session() {
  local name=$1 script=$2
  shift 2
  local status=0
  env "$@" timeout "$session_limit" taskset -c "$cpus" \
    openroad -threads 1 -no_init -no_splash -exit "$script" > "$out/logs/$name.log" 2>&1 || status=$?
  echo "$status" > "$out/logs/$name.status"
}

running=0
queue() {
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  session "$@" &
  running=$((running + 1))
}

drain() {
  wait
  running=0
}

odb() {
  if [ "$1" = mfp_plane ]; then echo "$plane_final/6_final.odb"; else echo "$top_final/6_final.odb"; fi
}

# layout, netlists, abstracts and parasitics
for level in mfp_plane mfp_top; do
  final=$plane_final
  [ "$level" = mfp_top ] && final=$top_final
  if ! cp "$final/6_final.gds" "$out/$level.gds"; then
    echo "FAIL gds_$level: $final/6_final.gds not copied"
    failed=1
  fi
  queue "physical_$level" flow/handoff/physical.tcl MFP_LEVEL=$level MFP_ODB="$(odb $level)"
  queue "extract_$level" flow/handoff/extract.tcl MFP_LEVEL=$level MFP_ODB="$(odb $level)"
  queue "order_$level" scripts/write_chains.tcl MFP_LEVEL=$level MFP_ODB="$(odb $level)" \
    MFP_CHAINS_FILE="$out/work/$level.scan_chains.txt"
done
drain

# constraints
for level in mfp_plane mfp_top; do
  for mode in func shift capture bist; do
    queue "sdc_${level}_$mode" flow/handoff/constraints.tcl MFP_LEVEL=$level MFP_MODE=$mode \
      MFP_ODB="$(odb $level)" MFP_SPEF="$out/${level}_SS.spef"
  done
done
drain

# timing models, chains and bumps
for level in mfp_plane mfp_top; do
  for view in func:SS func:TT func:FF shift:SS shift:FF; do
    mode=${view%:*}
    corner=${view#*:}
    queue "lib_${level}_${mode}_$corner" flow/handoff/model.tcl MFP_LEVEL=$level MFP_MODE=$mode \
      MFP_CORNER=$corner MFP_ODB="$(odb $level)" MFP_SPEF="$out/${level}_$corner.spef"
  done
  queue "chains_$level" flow/handoff/chains.tcl MFP_LEVEL=$level MFP_ODB="$(odb $level)" \
    MFP_CHAINS_RAW="$out/work/$level.scan_chains.txt" MFP_PARTITION_CHAINS_RAW="$out/work/mfp_plane.scan_chains.txt"
done
queue bumps_mfp_top flow/handoff/bumps.tcl MFP_ODB="$(odb mfp_top)" \
  MFP_SOURCES_FILE="$out/work/mfp_top.bump_sources.toml"
drain

# summary
for status_file in "$out"/logs/*.status; do
  name=$(basename "$status_file" .status)
  status=$(cat "$status_file")
  if [ "$status" = 124 ]; then
    echo "FAIL $name: time-out after $session_limit s"
    failed=1
  elif [ "$status" != 0 ]; then
    echo "FAIL $name: status $status, $(grep -m1 -E '^(\[ERROR|Error)' "$out/logs/$name.log")"
    failed=1
  fi
done
echo "views written to $out in $(( $(date +%s) - start )) s"
ls -l "$out" | grep -v '^total'
exit "$failed"
