#!/usr/bin/env bash
# usage: scripts/repeat_top.sh FOLDER
#        scripts/repeat_top.sh cases FOLDER
# Builds the top a second time in FOLDER from this build's placement, at the
# same thread count, then compares the tree and the routed databases of the
# two builds by checksums of the DEF and the netlist that each writes. Exits
# non-zero when a stage is missing or any checksum differs. "cases" takes
# the second build already in FOLDER, changes one component's placement in
# a copy of its routed DEF, and passes when the comparison fails on it.
set -eu
cd "$(dirname "$0")/.."
root=$(pwd)
compare() {
  local label=$1 first=$2 second=$3
  local a b
  a=$(sha256sum < "$first" | cut -d' ' -f1)
  b=$(sha256sum < "$second" | cut -d' ' -f1)
  if [ "$a" = "$b" ]; then
    echo "PASS $label identical, sha256 $a"
  else
    echo "FAIL $label differs: $a and $b"
    return 1
  fi
}

if [ "${1:-}" = cases ]; then
  folder=$(realpath -m "${2:?usage: scripts/repeat_top.sh cases FOLDER}")
  routed=$folder/build/flow/results/asap7/mfp_top/base/6_final.def
  changed=$folder/moved_component.def
  awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { sub(/\( [0-9]+ /, "( 0 "); done = 1 } { print }' \
    "$routed" > "$changed"
  if compare "routed DEF with one component moved" "$routed" "$changed"; then
    echo "FAIL case moved_component: the comparison passed"
    exit 1
  fi
  echo "PASS case moved_component: the comparison failed"
  exit 0
fi

folder=$(realpath -m "${1:?usage: scripts/repeat_top.sh FOLDER}")
cpus=${REPEAT_CPUS:-7-14}
cores=${NUM_CORES:-8}
results=asap7/mfp_top/base

for stage in 3_place.odb 4_cts.odb 6_final.def 6_final.v; do
  if [ ! -f "build/flow/results/$results/$stage" ]; then
    echo "FAIL repeat: build/flow/results/$results/$stage missing"
    exit 1
  fi
done

# copy of the sources and of the build up to placement
rm -rf "$folder"
mkdir -p "$folder/main" "$folder/build"
rsync -a --exclude /build --exclude /.git ./ "$folder/main/"
ln -s "$folder/build" "$folder/main/build"
rsync -a --exclude "/results/$results/eco" build/flow/ "$folder/build/flow/"
(cd "$folder/build/flow/results/$results" && rm -f 4_* 5_* 6_* route.guide stamp.cts stamp.route stamp.final)

# second build
make -C "$folder/main" -f flow/flow.mk top-final NUM_CORES="$cores" TOP_CPUS="$cpus" \
  > "$folder/top.log" 2>&1 || { echo "FAIL repeat: second build failed, see $folder/top.log"; exit 1; }

# tree stage, written the same way in both builds
write_views() {
  local source=$1 target=$2
  cat > "$target.tcl" <<EOF
read_db $source
write_def $target.def
write_verilog $target.v
EOF
  taskset -c "$cpus" openroad -threads 1 -no_init -no_splash -exit "$target.tcl" > "$target.log" 2>&1
}
write_views "$root/build/flow/results/$results/4_cts.odb" "$folder/first_4_cts"
write_views "$folder/build/flow/results/$results/4_cts.odb" "$folder/second_4_cts"

status=0
compare "tree DEF" "$folder/first_4_cts.def" "$folder/second_4_cts.def" || status=1
compare "tree netlist" "$folder/first_4_cts.v" "$folder/second_4_cts.v" || status=1
compare "routed DEF" "build/flow/results/$results/6_final.def" "$folder/build/flow/results/$results/6_final.def" || status=1
compare "routed netlist" "build/flow/results/$results/6_final.v" "$folder/build/flow/results/$results/6_final.v" || status=1
exit $status
