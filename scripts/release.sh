#!/usr/bin/env bash
# usage: scripts/release.sh [ROOT]
# Runs the sign-off command with its release bars (--release) on both levels
# and both variants, from the layouts of this build. make signoff comes
# first: the top's runs read the partition's sign-off runs under
# build/pd/signoff. Each run has a folder of its own under build/pd/release;
# the partition's two runs go side by side on RELEASE_CPUS_A and
# RELEASE_CPUS_B, then the top's two. Prints each run's verdict and exits
# with 1 if any run exits non-zero. ROOT is the checkout whose build is
# judged (by default the one that holds this script); RELEASE_LEVELS
# narrows the levels.
set -u
cd "${1:-$(dirname "$0")/..}"

out=build/pd/release
cpus_a=${RELEASE_CPUS_A:-0-6}
cpus_b=${RELEASE_CPUS_B:-7-13}
mkdir -p "$out"

# run NAME CPUS ARGS...: one sign-off run into out/NAME, logged to out/NAME.log
run() {
  local name=$1 cpus=$2
  shift 2
  taskset -c "$cpus" signoff run "$@" --release --out "$out/$name" > "$out/$name.log" 2>&1
}

levels=${RELEASE_LEVELS:-mfp_plane mfp_top}
failed=0
for level in $levels; do
  run "$level" "$cpus_a" "signoff/$level.toml" &
  first=$!
  run "$level-shift" "$cpus_b" "signoff/$level.toml" -D variant=-shift &
  second=$!
  wait "$first" || failed=1
  wait "$second" || failed=1
done
grep -h "^SIGNOFF" $(for level in $levels; do echo "$out/$level.log $out/$level-shift.log"; done)
exit "$failed"
