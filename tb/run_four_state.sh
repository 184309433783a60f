#!/bin/sh
# Bench runs in the four-state simulator
set -u
cd "$(dirname "$0")/.."

if [ -z "${SIM_CMD:-}" ]; then
  echo "four-state bench: SIM_CMD is not set"
  exit 1
fi
build=build/tb/four_state
mkdir -p "$build"
period_ns=${PERIOD_NS:-0.83333}

# list the sources as tb/run.sh does, with the bench's include folder
rtl="rtl/rmp_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rmp_pkg.sv$')"
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/rmp_top_1200.json'))['bench']['files']))")
printf '%s\n' +incdir+rtl +incdir+tb $rtl tb/models/*.v $bench > "$build/files.f"

# take the runs from the design description, or those given as arguments
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$build/runs.txt"
else
  python3 -c "import json; print('\n'.join(json.load(open('designs/rmp_top_1200.json'))['bench']['plusargs']))" \
    > "$build/runs.txt"
fi

passed=0
failed=0
start=$(date +%s)
echo "four-state bench: clk period $period_ns ns, sources in $build/files.f"
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  t0=$(date +%s)
  FILES=$build/files.f TOP=rmp_tb timeout 600 sh -c "$SIM_CMD $args +period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - t0 ))
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "  PASS $name in $seconds s"
    passed=$((passed + 1))
  else
    echo "  FAIL $name in $seconds s (exit $status), see $log"
    grep -m 5 "ERROR\|rror" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

echo "four-state bench: all runs took $(( $(date +%s) - start )) s"
echo "four-state bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
