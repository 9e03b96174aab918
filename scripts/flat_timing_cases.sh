#!/usr/bin/env bash
# every bad input below must make flat timing fail, with the finding named; the cases run side by side
set -u
cd "$(dirname "$0")/.."
root=${FLAT_ROOT:-build}
work=$root/rel_top/flat_cases
rm -rf "$work"
mkdir -p "$work"

# the same run on the good inputs gives the setup misses that a faster clock must multiply
good=$root/rel_top/flat/func_ss.txt
good_ends=$(sed -n 's/^setup_tns_ps .* (\([0-9]*\) endpoints)$/\1/p' "$good" 2>/dev/null)
if [ -z "$good_ends" ]; then
  echo "flat-timing-cases: FAIL, no setup_tns_ps in $good (run make flat-timing first)"
  exit 1
fi

run_case() {
  local name=$1
  shift
  make -s flat-run FLAT_MODE=func FLAT_CORNER=ss FLAT_ROOT="$root" FLAT_OUT="$work/$name" "$@" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

# a clock 300 ps faster than the design's
sed -e 's/-period 909 \[get_ports core_clk\]/-period 609 [get_ports core_clk]/' constraints/rel_top_func.sdc > "$work/fast_clock.sdc"
grep -q 'period 609' "$work/fast_clock.sdc" || { echo "flat-timing-cases: FAIL, the clock line was not found"; exit 1; }
run_case fast_clock FLAT_SDC_func="$work/fast_clock.sdc" &

# the partition's parasitics missing
mkdir -p "$work/missing_root/rel_top" "$work/missing_root/rel_port"
for file in rel_top/6_final.v rel_top/6_final_ss.spef rel_port/6_final.v; do ln -sfn "$(realpath "$root/$file")" "$work/missing_root/$file"; done
run_case missing_spef FLAT_ROOT="$work/missing_root" &

# a partition's parasitics that belong to another design leave its nets unannotated
mkdir -p "$work/wrong_root/rel_top" "$work/wrong_root/rel_port"
for file in rel_top/6_final.v rel_top/6_final_ss.spef rel_port/6_final.v; do ln -sfn "$(realpath "$root/$file")" "$work/wrong_root/$file"; done
ln -sfn "$(realpath "$root/rel_top/6_final_ss.spef")" "$work/wrong_root/rel_port/6_final_ss.spef"
run_case wrong_spef FLAT_ROOT="$work/wrong_root" &

# shift constraints without the register file's generated test clock leave the clock gate's latency nowhere to go
grep -v 'scan_axi_clk' constraints/rel_top_shift.sdc > "$work/no_gate_clock.sdc"
grep -q 'scan_axi_clk' "$work/no_gate_clock.sdc" && { echo "flat-timing-cases: FAIL, the gate's clock lines stayed"; exit 1; }
( make -s flat-run FLAT_MODE=shift FLAT_CORNER=ss FLAT_ROOT="$root" FLAT_OUT="$work/no_gate_clock" \
    FLAT_SDC_shift="$work/no_gate_clock.sdc" > "$work/no_gate_clock.log" 2>&1; echo $? > "$work/no_gate_clock.status" ) &
wait

failed=0
verdict() {
  local name=$1 ok=$2 what=$3
  if [ "$(cat "$work/$name.status")" -ne 0 ] && [ "$ok" = yes ]; then
    echo "as expected, $name fails: $what"
  else
    echo "UNEXPECTED, $name: exit $(cat "$work/$name.status"), $what (log $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# a third off the period must at least double the endpoints that miss setup (3,162 became 14,700 on the routed,
# unrepaired top), and the run must say so
fast_ends=$(sed -n 's/^setup_tns_ps .* (\([0-9]*\) endpoints)$/\1/p' "$work/fast_clock/func_ss.txt" 2>/dev/null)
ok=no
[ -n "$fast_ends" ] && [ "$fast_ends" -ge $((2 * good_ends + 1)) ] && grep -q "^MISS ss func:.*setup" "$work/fast_clock.log" && ok=yes
verdict fast_clock $ok "${fast_ends:-no} setup misses against ${good_ends} on the design's clock"

ok=no
grep -q "is missing" "$work/missing_spef.log" && ok=yes
verdict missing_spef $ok "$(grep -m1 -o 'flat timing: .*' "$work/missing_spef.log" || echo 'no finding')"

ok=no
grep -q "^MISS .*parasitics" "$work/wrong_spef.log" && grep -q "^unannotated_drivers [1-9]" "$work/wrong_spef/func_ss.txt" && ok=yes
verdict wrong_spef $ok "$(grep -m1 '^unannotated_drivers' "$work/wrong_spef/func_ss.txt" 2>/dev/null || echo 'no count')"

ok=no
grep -q "no clock scan_axi_clk in shift" "$work/no_gate_clock.log" && ok=yes
verdict no_gate_clock $ok "$(grep -m1 -o 'flat timing: .*' "$work/no_gate_clock.log" || echo 'no finding')"

if [ "$failed" -gt 0 ]; then
  echo "flat-timing-cases: FAIL, $failed bad inputs passed"
  exit 1
fi
echo "flat-timing-cases: PASS, every bad input failed"
