#!/usr/bin/env bash
# Release run of one commit
#
# Usage: scripts/release.sh NAME COMMIT
#
# Builds a clean clone of COMMIT in /work/NAME with an empty build folder under /var/cache/megapode-rmp/NAME, then
# runs make signoff, signoff run --release on every configuration, the hand-off views and their checks, the own
# checks' self-tests, three more drc draws of the top side by side with the rest, the bench in both simulators, the
# count of the drc windows judged and the top's drop with half the bumps. Logs and the status of every step go to /var/cache/megapode-rmp/NAME-logs.
set -uo pipefail

name=${1:?release name}
commit=${2:?commit}
cache=/var/cache/megapode-rmp
build=$cache/$name
logs=$cache/$name-logs
work=/work/$name
origin=$(cd "$(dirname "$0")/.." && pwd)

# start clean
rm -rf "$work" "$build" "$logs"
mkdir -p "$build" "$logs"
git clone -q "$origin" "$work"
cd "$work"
git checkout -q "$commit"
ln -s "$build" build
git log --oneline -1 > "$logs/commit.txt"

status() {
  echo "$1 rc $2" | tee -a "$logs/status"
}

stamp() {
  echo "$1 $(date -u '+%F %T')" | tee -a "$logs/times"
}

# build both levels
stamp flow
make -j3 finish-top views-chan > "$logs/flow.log" 2>&1
status flow $?

# three more drc draws of the top, side by side with the sign-off runs
stamp drc-draws
for seed in 2 3 4; do
  signoff run signoff/rmp_top_1200.toml --only drc --seed $seed -j 2 --out build/drc_seed$seed \
    > "$logs/drc_seed$seed.log" 2>&1 &
done

# sign-off of all four configurations and the own checks
stamp signoff
make signoff > "$logs/signoff.log" 2>&1
status signoff $?
cp runs/signoff.csv "$logs/signoff.csv"

# release bars, one configuration at a time
for config in rmp_chan_1200 rmp_top_1200 rmp_chan rmp_top; do
  stamp "release $config"
  signoff run signoff/$config.toml -j 8 --release --out build/release/$config > "$logs/release_$config.log" 2>&1
  status "release $config" "$? $(tail -1 "$logs/release_$config.log")"
done

# hand-off views and their checks
stamp handoff
for target in handoff check-handoff-sdc check-views; do
  make $target > "$logs/$target.log" 2>&1
  status $target $?
done

# self-tests of the own checks
stamp selftests
for check in check-flat-timing check-clock-pin-slew check-edge-cuts floorplan-check check-scan check-skew check-slvt \
    check-reset-x check-handoff-sdc check-views report-drc-windows; do
  make $check-selftest > "$logs/$check-selftest.log" 2>&1
  status $check-selftest $?
done

# bench in the project's simulator and in Verilator
stamp sim
make sim > "$logs/sim.log" 2>&1
status sim $?
make sim-four-state > "$logs/sim-four-state.log" 2>&1
status sim-four-state $?

# drc windows judged by the four draws
wait
for seed in 2 3 4; do
  status "drc seed $seed" "$(tail -1 "$logs/drc_seed$seed.log")"
done
stamp drc-windows
make report-drc-windows > "$logs/drc-windows.log" 2>&1
status drc-windows $?

# the top's drop with half the bumps, at the power of this build
stamp ir-half-bumps
make ir-half-bumps > "$logs/ir-half-bumps.log" 2>&1
status ir-half-bumps $?

stamp done
