#!/bin/bash
# lint and simulate the top's own units
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${TMPDIR:-/tmp}/rel_top_unit
mkdir -p "$work"

command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }

rtl=("$root/rtl/rel_pkg.sv" "$root"/rtl/macros/*.sv)
for file in "$root"/rtl/*.sv; do
  [ "$file" != "$root/rtl/rel_pkg.sv" ] && rtl+=("$file")
done

passed=0
failed=0

# lint
if verilator --lint-only -Wall --top-module rel_top "$here/lint.vlt" "${rtl[@]}" "$here/cells.v" > "$work/lint.log" 2>&1; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  cat "$work/lint.log"
fi

# simulations
for bench in tb_top tb_send_path; do
  if [ ! -f "$here/$bench.sv" ]; then
    echo "$bench.sv missing"
    failed=$((failed + 1))
    continue
  fi
  if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 2 \
      --top-module "$bench" -Mdir "$work/$bench" "${rtl[@]}" "$here/cells.v" "$here/$bench.sv" \
      > "$work/$bench.build.log" 2>&1 && timeout 300 "$work/$bench/V$bench" > "$work/$bench.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E "FAIL|passed|Error|error|%Warning" "$work/$bench.build.log" "$work/$bench.log" | head -40 || true
done

echo "top units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
