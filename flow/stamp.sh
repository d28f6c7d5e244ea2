#!/bin/sh
# usage: stamp.sh check|write RESULTS_DIR LOG_DIR STAGE "INPUTS" [STAGE "INPUTS" ...]
#
# Each stage's stamp is the sha256 of the previous stage's stamp and of its
# own inputs' content. check keeps every leading stage whose stamp matches and
# touches its results in build order, so that the dates ORFS compares see
# them current; from the first stage that differs it removes the results.
# write records the stamp of every stage whose results exist.
set -ef
action=$1
results=$2
logs=$3
shift 3

outputs() {
  case $1 in
    synth) echo clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.sdc 1_2_yosys.v 1_synth.odb 1_synth.sdc ;;
    floorplan) echo 2_1_floorplan.odb 2_1_floorplan.sdc 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb \
      2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc ;;
    place) echo 3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb \
      3_5_place_dp.odb 3_place.odb 3_place.sdc ;;
    cts) echo 4_1_cts.odb 4_cts.odb 4_cts.sdc ;;
    route) echo 5_1_grt.odb 5_1_grt.sdc 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc ;;
    final) echo 6_1_fill.odb 6_1_fill.sdc 6_final.sdc log:6_report.log 6_final.def 6_final.odb 6_final.v \
      6_1_merged.gds 6_final.gds ;;
    *) echo "stamp.sh: unknown stage $1" >&2; exit 2 ;;
  esac
}

path_of() {
  case $1 in
    log:*) echo "$logs/${1#log:}" ;;
    *) echo "$results/$1" ;;
  esac
}

# the stage's last output stands for the whole stage
complete() {
  last=$(outputs "$1" | tr ' ' '\n' | tail -1)
  [ -f "$(path_of "$last")" ]
}

digest() {
  previous=$1
  shift
  {
    echo "$previous"
    for input in "$@"; do
      if [ -f "$input" ]; then
        echo "$(basename "$input") $(sha256sum < "$input" | cut -d' ' -f1)"
      else
        echo "$input"
      fi
    done
  } | sha256sum | cut -d' ' -f1
}

chain=start
stale=0
while [ $# -ge 2 ]; do
  stage=$1
  inputs=$2
  shift 2
  # shellcheck disable=SC2086
  chain=$(digest "$chain" $inputs)
  stamp=$results/stamp.$stage
  case $action in
    write)
      if complete "$stage"; then
        echo "$chain" > "$stamp"
      fi
      ;;
    check)
      if [ $stale -eq 0 ] && complete "$stage" && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$chain" ]; then
        for output in $(outputs "$stage"); do
          file=$(path_of "$output")
          if [ -f "$file" ]; then
            touch "$file"
          fi
        done
        continue
      fi
      if [ $stale -eq 0 ] && [ -f "$stamp" -o -n "$(ls "$results" 2>/dev/null)" ]; then
        echo "stamp.sh: $stage and later stages are stale in $results"
      fi
      stale=1
      rm -f "$stamp"
      for output in $(outputs "$stage"); do
        rm -f "$(path_of "$output")"
      done
      ;;
    *) echo "stamp.sh: unknown action $action" >&2; exit 2 ;;
  esac
done
