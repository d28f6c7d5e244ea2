#!/usr/bin/env bash
# usage: scripts/flat_timing.sh [CASE.tcl]
#        scripts/flat_timing.sh cases
# Runs scripts/flat_timing.tcl in sta once a mode and corner, at most two
# sessions at once, and prints one table of the worst slacks. A CASE is a
# Tcl file sourced after the constraints. "cases" runs every case under
# tests/cases/flat_timing in the modes and corners that it names, and passes
# when each run fails with the message on its "# expect:" line. A .env case
# sets input variables instead of adding constraints.
set -u
cd "$(dirname "$0")/.."

level=${FLAT_TIMING_LEVEL:-mfp_top}
modes=${FLAT_TIMING_MODES:-func shift capture bist}
corners=${FLAT_TIMING_CORNERS:-SS FF}
out=${FLAT_TIMING_OUT:-build/flat_timing}
session_limit=${FLAT_TIMING_SESSION_SECONDS:-1800}
jobs=${FLAT_TIMING_JOBS:-2}
[ "$jobs" -gt 2 ] && jobs=2

# inputs
# The sign-off run's files by default. FLAT_TIMING_INPUTS=flow takes the
# layout flow's final netlist and single SPEF instead, for development.
# CORNER in a SPEF path stands for the corner's name.
if [ "${FLAT_TIMING_INPUTS:-signoff}" = flow ]; then
  results=build/flow/results/asap7
  plane_netlist_default=$results/mfp_plane/base/6_final.v
  plane_spef_default=$results/mfp_plane/base/6_final.spef
  top_netlist_default=$results/mfp_top/base/6_final.v
  top_spef_default=$results/mfp_top/base/6_final.spef
else
  plane_netlist_default=build/pd/signoff/mfp_plane/layout/final.v
  plane_spef_default=build/pd/signoff/mfp_plane/parasitics/CORNER.spef
  top_netlist_default=build/pd/signoff/mfp_top/layout/final.v
  top_spef_default=build/pd/signoff/mfp_top/parasitics/CORNER.spef
fi
plane_netlist=${FLAT_TIMING_PLANE_NETLIST:-$plane_netlist_default}
plane_spef=${FLAT_TIMING_PLANE_SPEF:-$plane_spef_default}
top_netlist=${FLAT_TIMING_TOP_NETLIST:-$top_netlist_default}
top_spef=${FLAT_TIMING_TOP_SPEF:-$top_spef_default}

# bad inputs
if [ "${1:-}" = cases ]; then
  passed=0
  failed=0
  mkdir -p "$out/cases"
  for case_path in tests/cases/flat_timing/*.tcl tests/cases/flat_timing/*.env; do
    name=$(basename "$case_path")
    name=${name%.*}
    log="$out/cases/$name.log"
    expect=$(sed -n 's/^# expect: //p' "$case_path")
    case_modes=$(sed -n 's/^# modes: //p' "$case_path")
    case_corners=$(sed -n 's/^# corners: //p' "$case_path")
    if [ -z "$expect" ] || [ -z "$case_modes" ] || [ -z "$case_corners" ]; then
      echo "FAIL case $name: expect, modes or corners line missing"
      failed=$((failed + 1))
      continue
    fi
    settings=(FLAT_TIMING_OUT="$out/cases/$name" FLAT_TIMING_MODES="$case_modes" FLAT_TIMING_CORNERS="$case_corners")
    case "$case_path" in
      *.tcl) run=("$0" "$case_path") ;;
      *.env)
        while IFS= read -r line; do
          settings+=("$line")
        done < <(grep -v '^#' "$case_path" | grep '=')
        run=("$0")
        ;;
    esac
    if env "${settings[@]}" "${run[@]}" > "$log" 2>&1; then
      echo "FAIL case $name: the check passed on a bad input, see $log"
      failed=$((failed + 1))
    elif grep -qE "$expect" "$log"; then
      echo "PASS case $name: failed with: $(grep -m1 -E "$expect" "$log")"
      passed=$((passed + 1))
    else
      echo "FAIL case $name: failed, but not with '$expect', see $log"
      failed=$((failed + 1))
    fi
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
fi

case_file=${1:-}
if [ -n "$case_file" ]; then
  case_file=$(realpath -m "$case_file")
fi

# sessions
run_session() {
  local mode=$1 corner=$2
  local folder="$out/$mode/$corner"
  rm -rf "$folder"
  mkdir -p "$folder"
  SIGNOFF_MODE=$mode SIGNOFF_CORNER=$corner \
  FLAT_TIMING_LEVEL=$level FLAT_TIMING_CORNER=$corner \
  FLAT_TIMING_PLANE_NETLIST=$plane_netlist \
  FLAT_TIMING_PLANE_SPEF=${plane_spef//CORNER/$corner} \
  FLAT_TIMING_TOP_NETLIST=$top_netlist \
  FLAT_TIMING_TOP_SPEF=${top_spef//CORNER/$corner} \
  FLAT_TIMING_CASE=$case_file \
  FLAT_TIMING_RESULT="$folder/rows.tsv" \
    timeout "$session_limit" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
    > "$folder/sta.log" 2>&1
  echo $? > "$folder/status"
}

running=0
for mode in $modes; do
  for corner in $corners; do
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    run_session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait

# table
passed=0
failed=0
format="%-8s %-5s %-16s %9s %9s %9s  %s\n"
printf "$format" mode corner scope "setup ps" "hold ps" limits result
for mode in $modes; do
  for corner in $corners; do
    folder="$out/$mode/$corner"
    status=$(cat "$folder/status" 2>/dev/null || echo none)
    reason=""
    if [ "$status" = 124 ]; then
      reason="time-out after $session_limit s"
    elif [ "$status" != 0 ]; then
      reason="sta ended with status $status: $(grep -m1 -E '^Error' "$folder/sta.log")"
    elif [ ! -s "$folder/rows.tsv" ]; then
      reason="no result rows"
    fi
    if [ -n "$reason" ]; then
      printf "$format" "$mode" "$corner" session - - - "FAIL $reason, see $folder/sta.log"
      failed=$((failed + 1))
      continue
    fi
    # Apart from the kit's Liberty warnings, tap cells and the clock gate
    # enables that the script releases, a warning means that a name, a
    # constraint or a parasitic was dropped.
    warnings=$(grep -E '^Warning' "$folder/sta.log" \
      | grep -vE '^Warning 1212: .*timing group from output port' \
      | grep -vE '^Warning 198: .*module TAPCELL_ASAP7_75t_[A-Z]+ not found' \
      | grep -vE '^Warning 1521: propagated logic value 1 differs from constraint value of X on pin .*/(ENA|SE)\.$')
    if [ -n "$warnings" ]; then
      printf "$format" "$mode" "$corner" warnings - - - \
        "FAIL $(echo "$warnings" | wc -l) warnings, first: $(echo "$warnings" | head -n 1)"
      failed=$((failed + 1))
    fi
    while IFS=$'\t' read -r row_mode row_corner scope setup hold setup_limit hold_limit verdict note; do
      if [ "$row_mode" != "$mode" ] || [ "$row_corner" != "$corner" ] || [ -z "$hold_limit" ] \
         || { [ "$verdict" != PASS ] && [ "$verdict" != FAIL ]; }; then
        printf "$format" "$mode" "$corner" unparsed - - - "FAIL line in $folder/rows.tsv"
        failed=$((failed + 1))
        continue
      fi
      printf "$format" "$mode" "$corner" "$scope" "$setup" "$hold" "$setup_limit/$hold_limit" "$verdict${note:+ ($note)}"
      if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
      fi
    done < "$folder/rows.tsv"
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
