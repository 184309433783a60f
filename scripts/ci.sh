#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# locked limits of the 1.125 GHz part, whose configurations time the same layouts
for config in rmp_chan rmp_top; do
  step "$config lock" signoff run signoff/$config.toml --only lock --out $out/$config.lock
done

# function checks of both levels, with the bench at the 1.2 GHz grade's period, side by side (their mutants take most
# of the time); each step waits for its run and prints its log
wait_for() {
  local pid=$1 log=$2 rc=0
  wait "$pid" || rc=$?
  cat "$log"
  return $rc
}
declare -A function_pid
for config in rmp_chan_1200 rmp_top_1200; do
  signoff run signoff/$config.toml --only lock,design,bench,coverage,mutants -j 7 --out $out/$config.function \
    > $out/$config.function.log 2>&1 &
  function_pid[$config]=$!
done
for config in rmp_chan_1200 rmp_top_1200; do
  step "$config function (run side by side, waited for)" wait_for "${function_pid[$config]}" $out/$config.function.log
done

# the bench on the RTL, as make sim runs it
step "bench runs (make sim)" make sim

# partition through placement, with equivalence of its netlist
step "rmp_chan flow through global placement and equivalence" make ci-flow
step "rmp_chan floorplan and scan" make ci-floorplan-check

# constraints of every level at the 1.2 GHz grade
step "rmp_chan_1200 early sign-off" signoff run signoff/rmp_chan_1200.toml --early build/rmp_chan/detail_place.def --out $out/rmp_chan_1200.early
step "rmp_top synthesis" make synth-top
step "rmp_top_1200 early sign-off" signoff run signoff/rmp_top_1200.toml --early build/rmp_top/synth.v --out $out/rmp_top_1200.early

# four-state reset
step "reset four-state simulation" make check-reset-x

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
