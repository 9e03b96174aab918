#!/usr/bin/env bash
# every bad input below must make the scan simulation fail, with the finding named
set -u
cd "$(dirname "$0")/.."
level=${LEVEL:-rel_port}
root=${SCAN_ROOT:-build}
work=${BUILD_DIR:-build/$level}/scan_sim_cases
database=$root/$level/3_place.odb
chains=$root/$level/3_place.chains
setting=$(sed -n 's/^SCAN_CHAINS *= *//p' flow/$level/config.mk)
stages=$(sed -n 's/^SCAN_PORT_STAGES *= *//p' flow/$level/config.mk)
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
python=$(python3 -c 'import sys; print(sys.executable)')
blocks=()
for block in ${BLOCK_LEVELS:-}; do
  blocks+=(--block "$block:${BLOCK_ROOT:-build}/$block/3_place.odb:${BLOCK_ROOT:-build}/$block/3_place.chains")
done
for model in ${SCAN_MODELS:-rtl/macros/*.sv}; do
  blocks+=(--model "$model")
done
mkdir -p "$work"
for path in "$database" "$chains"; do
  [ -f "$path" ] || { echo "scan-sim-cases: FAIL, $path not found"; exit 1; }
done

failed=0
expect_failure() {
  local name=$1 finding=$2
  shift 2
  local log=$work/$name.log
  env PATH="${CASE_PATH:-$PATH}" "$python" scripts/scan_sim.py --level "$level" --scan-chains "$setting" \
    --port-stages "${stages:-0}" --platform "$platform" --work "$work/$name" "${blocks[@]}" "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "$finding" "$log"; then
    echo "as expected, $name fails: $(grep -m1 "$finding" "$log" | sed 's/^ *//')"
  else
    echo "UNEXPECTED, $name: exit $status, no line with '$finding' (log $log)"
    failed=$((failed + 1))
  fi
}

# a plain flop on a link of one of the level's own chains
plain_flop() {
  local chain=$1 position=$2
  DATABASE=$database CHAINS=$chains CHAIN=$chain POSITION=$position OUTPUT=$work/plain_flop.odb \
    openroad -no_init -exit tests/cases/scan_plain_flop.tcl > "$work/plain_flop_edit.log" 2>&1 \
    || { echo "scan-sim-cases: FAIL, the database edit failed (log $work/plain_flop_edit.log)"; exit 1; }
  expect_failure plain_flop "(case_plain_flop), expected 0" --database "$work/plain_flop.odb" --chains "$chains"
}

# at the top, two partitions' first chains swapped at their inputs; both keep their length and polarity
if [ "$level" = rel_top ]; then
  DATABASE=$database OUTPUT=$work/swapped_inputs.odb FIRST='g_port\[0\].u_port' SECOND='g_port\[1\].u_port' PIN='scan_in[0]' \
    openroad -no_init -exit tests/cases/scan_swap_block_inputs.tcl > "$work/swapped_inputs_edit.log" 2>&1 \
    || { echo "scan-sim-cases: FAIL, the database edit failed (log $work/swapped_inputs_edit.log)"; exit 1; }
  expect_failure swapped_inputs "flops hold the wrong bits" --database "$work/swapped_inputs.odb" --chains "$chains"

  # partition 3's last chain fed from scan_in[15] ahead of its pipeline flop
  DATABASE=$database OUTPUT=$work/bypassed_stage.odb STAGE='scan_pipe_in\[15\]$_DFF_P_' PARTITION='g_port\[3\].u_port' \
    PIN='scan_in[3]' openroad -no_init -exit tests/cases/scan_bypass_stage.tcl > "$work/bypassed_stage_edit.log" 2>&1 \
    || { echo "scan-sim-cases: FAIL, the database edit failed (log $work/bypassed_stage_edit.log)"; exit 1; }
  expect_failure bypassed_stage "plain flops from port scan_in\[15\] to g_port\[3\].u_port/scan_in\[3\]: 0" \
    --database "$work/bypassed_stage.odb" --chains "$chains"

  plain_flop 16 1000
  echo "scan-sim-cases: $([ "$failed" -eq 0 ] && echo PASS || echo FAIL), $failed unexpected"
  [ "$failed" -eq 0 ]
  exit
fi

# two neighbours of chain 0 swapped in the chain list
awk '/^0 / { count++ } /^0 / && count == 300 { held = $0; next } { print } held && /^0 / { print held; held = "" }' \
  "$chains" > "$work/swapped.chains"
expect_failure swapped_flops "flops hold the wrong bits" --database "$database" --chains "$work/swapped.chains"

# chain 1 skips a flop in the database
DATABASE=$database CHAINS=$chains CHAIN=1 POSITION=700 OUTPUT=$work/broken_link.odb \
  openroad -no_init -exit tests/cases/scan_break_link.tcl > "$work/broken_link_edit.log" 2>&1 \
  || { echo "scan-sim-cases: FAIL, the database edit failed (log $work/broken_link_edit.log)"; exit 1; }
expect_failure broken_link "scan_out wrong" --database "$work/broken_link.odb" --chains "$chains"

plain_flop 1 500

# chain 2 missing from the chain list
grep -v '^2 ' "$chains" > "$work/missing.chains"
expect_failure missing_chain "the chain list has" --database "$database" --chains "$work/missing.chains"

# no simulator on the path
mkdir -p "$work/tools"
for tool in openroad yosys vvp; do
  ln -sf "$(command -v $tool)" "$work/tools/$tool"
done
CASE_PATH=$work/tools expect_failure missing_simulator "iverilog not found" --database "$database" --chains "$chains"

echo "scan-sim-cases: $([ "$failed" -eq 0 ] && echo PASS || echo FAIL), $failed unexpected"
[ "$failed" -eq 0 ]
