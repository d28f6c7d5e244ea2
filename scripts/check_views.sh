#!/usr/bin/env bash
# usage: scripts/check_views.sh [FOLDER]
#        scripts/check_views.sh cases
# Reads the hand-off views in FOLDER (MFP_HANDOFF, else build/handoff)
# back: every file present, each LEF against its final database, each
# Liberty model against its netlist's ports, and each SDC on its netlist
# in a fresh sta session. "cases" applies each awk program under
# tests/cases/views to one view ("# file:" line) of a copy of the views and
# passes when the check then fails with the message on its "# expect:" line.
set -u
cd "$(dirname "$0")/.."

cpus=${CHECK_VIEWS_CPUS:-4-7}
jobs=${CHECK_VIEWS_JOBS:-2}
[ "$jobs" -gt 2 ] && jobs=2
session_limit=${CHECK_VIEWS_SESSION_SECONDS:-1800}
levels=${CHECK_VIEWS_LEVELS:-mfp_plane mfp_top}
results=build/flow/results/asap7
plane_final=${VIEWS_PLANE_FINAL:-$results/mfp_plane/eco}
top_final=${VIEWS_TOP_FINAL:-$results/mfp_top/eco}
models="func_SS func_TT func_FF shift_SS shift_FF"
modes="func shift capture bist"

export MFP_ROOT=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export MFP_SEQ_LIBS=$PWD/build/flow/seq_libs

passed=0
failed=0

miss() {
  echo "FAIL $*"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# bad views
if [ "${1:-}" = cases ]; then
  good=$(realpath -m "${MFP_HANDOFF:-build/handoff}")
  out=$(realpath -m "${CHECK_VIEWS_CASES:-build/views_cases}")
  mkdir -p "$out"
  for case_path in tests/cases/views/*.awk; do
    name=$(basename "$case_path" .awk)
    expect=$(sed -n 's/^# expect: //p' "$case_path")
    target=$(sed -n 's/^# file: //p' "$case_path")
    level=$(sed -n 's/^# level: //p' "$case_path")
    log="$out/$name.log"
    if [ -z "$expect" ] || [ -z "$target" ] || [ -z "$level" ]; then
      miss "case $name: expect, file or level line missing"
      continue
    fi
    if [ ! -s "$good/$target" ]; then
      miss "case $name: $good/$target missing"
      continue
    fi
    rm -rf "${out:?}/$name"
    mkdir -p "$out/$name"
    for view in "$good"/*; do
      [ -f "$view" ] && ln -s "$view" "$out/$name/$(basename "$view")"
    done
    rm "$out/$name/$target"
    awk -f "$case_path" "$good/$target" > "$out/$name/$target"
    if cmp -s "$good/$target" "$out/$name/$target"; then
      miss "case $name: the awk program left $target unchanged"
      continue
    fi
    if CHECK_VIEWS_LEVELS=$level "$0" "$out/$name" > "$log" 2>&1; then
      miss "case $name: the check passed on a bad view, see $log"
    elif grep -qE "$expect" "$log"; then
      echo "PASS case $name: failed with: $(grep -m1 -E "$expect" "$log")"
      passed=$((passed + 1))
    else
      miss "case $name: failed, but not with '$expect', see $log"
    fi
  done
  [ $((passed + failed)) -gt 0 ] || miss "no case under tests/cases/views"
  finish
fi

views=$(realpath -m "${1:-${MFP_HANDOFF:-build/handoff}}")
export MFP_HANDOFF=$views
logs=$views/check
rm -rf "$logs"
mkdir -p "$logs"

# files
for level in $levels; do
  names="$level.gds $level.lef $level.v $level.physical.v $level.scan_chains.txt"
  for corner in SS TT FF; do
    names="$names ${level}_$corner.spef"
  done
  for mode in $modes; do
    names="$names ${level}_$mode.sdc"
  done
  for model in $models; do
    names="$names ${level}_$model.lib"
  done
  [ "$level" = mfp_top ] && names="$names mfp_top.bumps.txt"
  missing=""
  for name in $names; do
    [ -s "$views/$name" ] || missing="$missing $name"
  done
  if [ -n "$missing" ]; then
    miss "files $level: missing or empty:$missing"
  else
    echo "PASS files $level: $(echo $names | wc -w) views present"
    passed=$((passed + 1))
  fi
done

# sessions
# session NAME TOOL VARIABLE=VALUE...
session() {
  local name=$1 tool=$2
  shift 2
  local status=0
  if [ "$tool" = openroad ]; then
    env "$@" timeout "$session_limit" taskset -c "$cpus" \
      openroad -threads 1 -no_init -no_splash -exit scripts/check_views.tcl > "$logs/$name.log" 2>&1 || status=$?
  else
    env "$@" timeout "$session_limit" taskset -c "$cpus" \
      sta -no_init -no_splash -threads 1 -exit scripts/check_views.tcl > "$logs/$name.log" 2>&1 || status=$?
  fi
  echo "$status" > "$logs/$name.status"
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

partition_libs="SS $views/mfp_plane_func_SS.lib"
for level in $levels; do
  final=$plane_final
  layers=6
  if [ "$level" = mfp_top ]; then
    final=$top_final
    layers=7
  fi
  queue "lef_$level" openroad CHECK_VIEWS_STEP=lef MFP_LEVEL=$level MFP_ODB="$final/6_final.odb" \
    MFP_MAX_LAYER_LEVEL=$layers
  for model in $models; do
    queue "ports_${level}_$model" sta CHECK_VIEWS_STEP=ports MFP_LEVEL=$level CHECK_VIEWS_MODEL=$model \
      MFP_PARTITION_LIBS="$partition_libs"
  done
  for mode in $modes; do
    queue "sdc_${level}_$mode" sta CHECK_VIEWS_STEP=sdc MFP_LEVEL=$level MFP_MODE=$mode
  done
done
wait

# results
# The kit's Liberty warns of timing groups on output pins; any other
# warning means that a name, a view or a constraint was dropped.
for log in "$logs"/*.log; do
  name=$(basename "$log" .log)
  step=${name%%_*}
  status=$(cat "$logs/$name.status" 2>/dev/null || echo none)
  grep -E '^(PASS|FAIL) ' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if [ "$status" = 124 ]; then
    miss "$name: time-out after $session_limit s, see $log"
  elif [ "$status" != 0 ]; then
    miss "$name: status $status, $(grep -m1 -E '^(\[ERROR|Error)' "$log"), see $log"
  elif ! grep -q "^check_views: $step done" "$log"; then
    miss "$name: no end line, see $log"
  fi
  warnings=$(grep -iE '^(\[)?warning' "$log" | grep -vE 'timing group from output port')
  if [ -n "$warnings" ]; then
    miss "$name: $(echo "$warnings" | wc -l) warnings, first: $(echo "$warnings" | head -n 1)"
  fi
done
finish
