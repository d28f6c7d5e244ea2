#!/usr/bin/env bash
# usage: scripts/compare_model_arcs.sh [CORNER]
# Compares the port arcs that flow/handoff/generated_clock_arcs.tcl computes
# with those of the timer's own model writer, on the partition's shift-mode
# model at CORNER (SS by default), where both can be written: the hand-off
# views in MFP_HANDOFF (build/handoff by default) must have been built
# (make views). Prints the largest differences by kind of arc; it reports,
# it does not judge.
set -eu
cd "$(dirname "$0")/.."
corner=${1:-SS}
views=$(realpath -m "${MFP_HANDOFF:-build/handoff}")
results=build/flow/results/asap7
work=$views/compare
mkdir -p "$work"
for file in "$views/work/mfp_plane_shift_$corner.sdc" "$views/mfp_plane_shift_$corner.lib" \
            "$views/mfp_plane_$corner.spef" "${VIEWS_PLANE_FINAL:-$results/mfp_plane/eco}/6_final.odb"; do
  [ -f "$file" ] || { echo "missing: $file"; exit 1; }
done
env MFP_ROOT="$PWD" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" MFP_SEQ_LIBS="$PWD/build/flow/seq_libs" \
  MFP_CORNER="$corner" MFP_ODB="${VIEWS_PLANE_FINAL:-$results/mfp_plane/eco}/6_final.odb" \
  MFP_SPEF="$views/mfp_plane_$corner.spef" MFP_MODEL_SDC="$views/work/mfp_plane_shift_$corner.sdc" \
  MFP_MODEL_LIB="$views/mfp_plane_shift_$corner.lib" MFP_ARCS="$work/mfp_plane_shift_$corner.arcs" \
  taskset -c "${COMPARE_CPUS:-0}" openroad -threads 1 -no_init -no_splash -exit scripts/compare_model_arcs.tcl \
  > "$work/mfp_plane_shift_$corner.log" 2>&1 || { tail -5 "$work/mfp_plane_shift_$corner.log"; exit 1; }
python3 scripts/compare_model_arcs.py "$views/mfp_plane_shift_$corner.lib" "$work/mfp_plane_shift_$corner.arcs"
