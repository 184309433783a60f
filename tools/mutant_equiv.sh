#!/usr/bin/env bash
# Mutant equivalence from reset
# Usage: EQUIV_LIBS="LIB.." tools/mutant_equiv.sh PATCH OUT_DIR
set -euo pipefail

patch_file=$(realpath "$1")
name=$(basename "$patch_file" .patch)
field() { sed -n "s/^$1: //p" "$patch_file" | head -n 1; }
top=$(field top)
files=$(field files)
clocks=$(field clocks)
reset=$(field reset)
reset_cycles=$(field reset_cycles)
constants=$(field constants)
control_rule=$(field control_rule)
golden_x=$(field golden_x)
unset_registers=$(field unset_registers)
if [ -z "$top" ] || [ -z "$files" ] || [ -z "$clocks" ] || [ -z "$reset" ] || [ -z "$reset_cycles" ]; then
  echo "mutant_equiv: $name: the patch header lacks top, files, clocks, reset or reset_cycles"
  exit 4
fi
if [ -z "${EQUIV_LIBS:-}" ]; then
  echo "mutant_equiv: EQUIV_LIBS is empty"
  exit 4
fi

# The checker refuses paths through the build folder's link and inputs in its working folder.
mkdir -p "$2"
work=$(realpath "$2")/$name
rm -rf "$work"
mkdir -p "$work/check/in"
root=$(pwd)
for side in golden mutant; do
  for file in $files; do
    mkdir -p "$work/$side/$(dirname "$file")"
    cp "$root/$file" "$work/$side/$file"
  done
done

# apply the mutant
echo "mutant_equiv: $name: applying the change to a copy of $files"
patch -s -p1 -d "$work/mutant" < "$patch_file"
if diff -rq "$work/golden" "$work/mutant" > /dev/null; then
  echo "mutant_equiv: $name: the patch changes nothing"
  exit 4
fi
diff -r -U0 "$work/golden" "$work/mutant" | grep '^[-+] ' || true

lib_args=""
lib_list=""
for lib in $EQUIV_LIBS; do
  lib_args="$lib_args --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
golden_files=$(for file in $files; do printf '%s ' "$work/golden/$file"; done)
mutant_files=$(for file in $files; do printf '%s ' "$work/mutant/$file"; done)

# reference of the original, and the mutant as a netlist and as a reference
echo "mutant_equiv: $name: reference of the original $top"
# shellcheck disable=SC2086
gatesyn ref --top "$top" $lib_args -o "$work/check/in/golden.v" $golden_files > "$work/golden_ref.log" 2>&1
echo "mutant_equiv: $name: netlist of the mutant"
# shellcheck disable=SC2086
gatesyn --top "$top" $lib_args --same-polarity --registers keep --threads 4 -o "$work/check/in/mutant.v" $mutant_files \
  > "$work/mutant_synth.log" 2>&1
grep -E "PROOF-001|FLOW-040" "$work/mutant_synth.log" | sed 's/^/  /' || true
# shellcheck disable=SC2086
gatesyn ref --top "$top" $lib_args -o "$work/check/in/mutant_ref.v" $mutant_files > "$work/mutant_ref.log" 2>&1

# one job for each golden, both against the mutant's netlist, from reset with registers free
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
write_job() {
  cat > "$work/check/$1.yaml" <<EOF
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/mutant.v', 'in/$2.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: reset
coarse_cells: true
golden_x: ${golden_x:-free}
clock: [$clock_list]
reset: {$reset}
reset_cycles: $reset_cycles
constants: {$constants}
control_rule: ${control_rule:-on}
unset_registers: ${unset_registers:-fixed}
budget_wall_s: ${EQUIV_WALL_S:-900}
threads: 4
report_json: $1.json
log_file: $1.log
EOF
}

status=0
cd "$work/check"
for pair in "original:golden" "mutated:mutant_ref"; do
  label=${pair%%:*}
  golden=${pair#*:}
  write_job "$label" "$golden"
  echo "mutant_equiv: $name: $label RTL against the mutant's netlist"
  set +e
  eqcheck --config "$label.yaml" > "$label.out" 2>&1
  rc=$?
  set -e
  grep "Verdict" "$label.log" | tail -n 1 | sed 's/^.*Verdict/  Verdict/'
  if [ "$rc" -ne 0 ]; then
    status=$rc
  fi
done

if [ "$status" -eq 0 ]; then
  echo "mutant_equiv: $name: EQUIVALENT from reset"
else
  echo "mutant_equiv: $name: NOT PROVED (exit $status)"
fi
exit "$status"
