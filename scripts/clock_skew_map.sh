#!/usr/bin/env bash
# usage: scripts/clock_skew_map.sh [ODB [SPEF|placement|global_route]]
# The clk arrival at every register of the top, by tree stage, at FF and at
# SS (one openroad session a corner, side by side), then the summary and the
# picture of scripts/clock_skew_map.py. Default: the routed top with its SPEF.
set -u
cd "$(dirname "$0")/.."
results=build/flow/results/asap7/mfp_top/eco
export SKEW_MAP_ODB=${1:-$results/6_final.odb}
source=${2:-$results/6_final.spef}
case $source in
  placement|global_route) export SKEW_MAP_PARASITICS=$source SKEW_MAP_SPEF= ;;
  *) export SKEW_MAP_PARASITICS=spef SKEW_MAP_SPEF=$source ;;
esac
export SKEW_MAP_SDC=${SKEW_MAP_SDC:-constraints/mfp_top.sdc}
export SKEW_MAP_VIEWS=${SKEW_MAP_VIEWS:-build/flow/views}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export SKEW_MAP_OUT=${SKEW_MAP_OUT:-build/skew_map}
cpus=${SKEW_MAP_CPUS:-13-14}
for input in "$SKEW_MAP_ODB" "$SKEW_MAP_SDC" ${SKEW_MAP_SPEF:+"$SKEW_MAP_SPEF"}; do
  if [ ! -f "$input" ]; then
    echo "FAIL input missing: $input"
    exit 1
  fi
done
mkdir -p "$SKEW_MAP_OUT"
rm -f "$SKEW_MAP_OUT"/arrivals_*.tsv "$SKEW_MAP_OUT"/*.log
for corner in FF SS; do
  SKEW_MAP_CORNER=$corner taskset -c "$cpus" openroad -threads 1 -no_init -no_splash -exit \
    scripts/clock_skew_map.tcl > "$SKEW_MAP_OUT/$corner.log" 2>&1 &
done
wait
for corner in FF SS; do
  if ! grep -q "clock_skew_map: [0-9]* clock pins at $corner" "$SKEW_MAP_OUT/$corner.log"; then
    echo "FAIL $corner session, see $SKEW_MAP_OUT/$corner.log"
    exit 1
  fi
done
python3 scripts/clock_skew_map.py "$SKEW_MAP_OUT"
