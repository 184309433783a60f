#!/usr/bin/env bash
# Tools the build needs
set -euo pipefail

missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator klayout; do
  if command -v "$tool" >/dev/null; then
    echo "found $tool"
  else
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
