#!/usr/bin/env bash
# every bad input below must make flat timing fail, with the finding named
set -u
cd "$(dirname "$0")/.."
root=${FLAT_ROOT:-build}
work=$root/rel_top/flat_cases
mkdir -p "$work"

failed=0
expect_failure() {
  local name=$1 finding=$2
  shift 2
  local log=$work/$name.log
  make -s flat-run FLAT_MODE=func FLAT_CORNER=ss FLAT_ROOT="$root" "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "$finding" "$log"; then
    echo "as expected, $name fails: $(grep -m1 "$finding" "$log")"
  else
    echo "UNEXPECTED, $name: exit $status, no line with '$finding' (log $log)"
    failed=$((failed + 1))
  fi
}

# a clock 300 ps faster than the design closes at
sed -e 's/-period 909 \[get_ports core_clk\]/-period 609 [get_ports core_clk]/' constraints/rel_top_func.sdc > "$work/fast_clock.sdc"
grep -q 'period 609' "$work/fast_clock.sdc" || { echo "flat-timing-cases: FAIL, the clock line was not found"; exit 1; }
expect_failure fast_clock "MISS ss func:.*setup" FLAT_SDC_func="$work/fast_clock.sdc"

# the partition's parasitics missing
expect_failure missing_spef "is missing" FLAT_ROOT="$work/missing_root"

# a partition's parasitics that belong to another design leave its nets unannotated
mkdir -p "$work/wrong_root/rel_top" "$work/wrong_root/rel_port"
for file in rel_top/6_final.v rel_top/6_final_ss.spef rel_port/6_final.v; do ln -sfn "$(realpath "$root/$file")" "$work/wrong_root/$file"; done
ln -sfn "$(realpath "$root/rel_top/6_final_ss.spef")" "$work/wrong_root/rel_port/6_final_ss.spef"
expect_failure wrong_spef "unannotated_drivers\|MISS" FLAT_ROOT="$work/wrong_root"

if [ "$failed" -gt 0 ]; then
  echo "flat-timing-cases: FAIL, $failed bad inputs passed"
  exit 1
fi
echo "flat-timing-cases: PASS, every bad input failed"
