#!/bin/sh
# Build the top-level testbench once and run each run
set -u
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"
bench="model/rmp_model.sv tests/cases/rmp_cases.sv tb/rmp_ing_bfm.sv tb/rmp_sch_bfm.sv tb/rmp_apb_bfm.sv
  tb/rmp_scoreboard.sv tb/rmp_tb.sv"
rtl="rtl/rmp_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rmp_pkg.sv$')"

# file list for other simulators
printf '%s\n' $rtl tb/models/*.v $bench > "$build/files.f"

# build once
echo "building the testbench in $build/obj"
if ! verilator --binary --timing -Wno-fatal -j 4 -Irtl -Itb --top-module rmp_tb -Mdir "$build/obj" \
    $rtl tb/models/*.v $bench > "$build/build.log" 2>&1; then
  grep -E "%Error|error:" "$build/build.log" | head -20
  echo "build failed, see $build/build.log"
  exit 1
fi

# the runs of the sign-off bench, or those given as arguments
if [ $# -gt 0 ]; then
  printf '%s\n' "$@" > "$build/runs.txt"
else
  cat > "$build/runs.txt" <<'RUNS'
+test=workload
+test=latency
+test=migration
+test=reset_clk
+test=reset_apb
+test=starved
+test=decode
+test=tables
+test=errors
+test=random +seed=1
+test=random +seed=2
+test=open_writes
RUNS
fi

# the 1.2 GHz grade's period unless PERIOD_NS asks for another (0.88889 for 1.125 GHz)
period_ns=${PERIOD_NS:-0.83333}
echo "clk period $period_ns ns"

passed=0
failed=0
start=$(date +%s)
while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  echo "running $args"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vrmp_tb" $args +period_ns="$period_ns" > "$log" 2>&1
  t1=$(date +%s.%N)
  seconds=$(awk "BEGIN { printf \"%.1f\", $t1 - $t0 }")
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "  PASS $name in $seconds s"
    passed=$((passed + 1))
  else
    echo "  FAIL $name in $seconds s, see $log"
    grep -m 5 "ERROR" "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
  grep "^FIGURE" "$log" | sed 's/^/    /'
done < "$build/runs.txt"

echo "all runs took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
