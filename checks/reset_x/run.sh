#!/bin/bash
# Reset X check
set -u
cd "$(dirname "$0")/../.."

if [ -z "${SIM_CMD:-}" ]; then
  echo "reset x: SIM_CMD is not set"
  echo "reset x: FAIL"
  exit 1
fi

mode=check
if [ "${1:-}" = "--selftest" ]; then
  mode=selftest
fi
work=build/checks/reset_x/$mode
rm -rf "$work"
mkdir -p "$work"

# list the sources, package first, from rtl/ or from RTL_DIR
rtl_dir=${RTL_DIR:-rtl}
rtl="$rtl_dir/rmp_pkg.sv $(ls $rtl_dir/*.sv | grep -v "^$rtl_dir/rmp_pkg.sv\$")"

# drop the reset of the partition's command valid register in a copy
if [ $mode = selftest ]; then
  mutant=$work/chan_cmd_out.sv
  sed '/t12_valid_q <= 1.b0;/d' $rtl_dir/chan_cmd_out.sv > "$mutant"
  if cmp -s $rtl_dir/chan_cmd_out.sv "$mutant"; then
    echo "reset x: the selftest's edit matched nothing in rtl/chan_cmd_out.sv"
    echo "reset x: FAIL"
    exit 1
  fi
  echo "reset x: selftest, reset of t12_valid_q removed in $mutant"
  rtl=$(echo "$rtl" | sed "s|$rtl_dir/chan_cmd_out.sv|$mutant|")
fi

printf '%s\n' $rtl tb/models/*.v checks/reset_x/reset_x_tb.sv > "$work/files.f"

# run the bench, four-state
echo "reset x: simulating rmp_top of $rtl_dir from $work/files.f"
start=$(date +%s)
FILES=$work/files.f TOP=reset_x_tb timeout 120 bash -c "$SIM_CMD" > "$work/sim.log" 2>&1
status=$?
grep "^reset x:" "$work/sim.log" | grep -v "PASS\|FAIL"
echo "reset x: simulation exited with $status after $(( $(date +%s) - start )) s, log $work/sim.log"

passed=0
if [ $status -eq 0 ] && grep -q "^reset x: PASS" "$work/sim.log" && ! grep -q "reset x: .* is unknown" "$work/sim.log"; then
  passed=1
fi

if [ $mode = check ]; then
  if [ $passed -eq 1 ]; then
    echo "reset x: PASS"
    exit 0
  fi
  grep -m 10 "reset x: .* is unknown\|rror" "$work/sim.log" | sed 's/^/  /'
  echo "reset x: FAIL"
  exit 1
fi

# the mutant must show an unknown command valid while the partition is in reset
if [ $passed -eq 0 ] && [ $status -ne 124 ] && grep -q "sch[0-3]_cmd_valid is unknown at .* (in reset)" "$work/sim.log"; then
  grep -m 2 "is unknown" "$work/sim.log" | sed 's/^/  /'
  echo "reset x selftest: the bench failed on the mutant as expected"
  echo "reset x selftest: PASS"
  exit 0
fi
echo "reset x selftest: the bench did not report the unknown sch*_cmd_valid"
echo "reset x selftest: FAIL"
exit 1
