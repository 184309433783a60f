#!/bin/bash
# Cell models of the LVT and SLVT flavours
set -eu
kit=$1
out=$2
mkdir -p "$out"

# rename the kit's RVT models to each flavour
# Each flop output gets 50 ps of delay, so that a zero-delay clock tree cannot race the scan path.
for flavour in L SL; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e '/^module \(DFF\|SDF\)/,/^endmodule/ s/^\(\s*\)buf (\(QN\?\), /\1buf #0.05 (\2, /' \
      "$kit"/asap7sc7p5t_${group}_RVT_*.v
  done > "$out/asap7_$flavour.v"
  modules=$(grep -c "^module .*_ASAP7_75t_$flavour " "$out/asap7_$flavour.v" || true)
  delayed=$(grep -c "buf #0.05" "$out/asap7_$flavour.v" || true)
  echo "cell models: $modules $flavour cells in $out/asap7_$flavour.v, $delayed flop outputs delayed"
  if [ "$modules" -lt 150 ] || [ "$delayed" -lt 10 ]; then
    echo "cell models: the kit's RVT models in $kit did not give the expected cells"
    exit 1
  fi
done
