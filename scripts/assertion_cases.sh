#!/usr/bin/env bash
# every bad input below must stop the testbench at the assertion that it breaks
set -u
cd "$(dirname "$0")/.."
work=${BUILD_DIR:-build/rel_top}/assertion_cases
threads=${THREADS:-4}
mkdir -p "$work"

command -v verilator > /dev/null || { echo "assertion-cases: FAIL, verilator not found"; exit 1; }
files=$(python3 -c 'import json; d = json.load(open("designs/rel_port.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  || { echo "assertion-cases: FAIL, designs/rel_port.json not read"; exit 1; }

failed=0

# a copy of the RTL with one patch from tests/cases, in $work/NAME
patched() {
  local name=$1
  local root=$work/$name
  rm -rf "$root"
  mkdir -p "$root/tests/unit"
  cp -r rtl tb "$root/"
  cp -r tests/unit/top "$root/tests/unit/"
  if ! patch -s -p1 -d "$root" < "tests/cases/$name.patch"; then
    echo "UNEXPECTED, $name: tests/cases/$name.patch does not apply"
    failed=$((failed + 1))
    return 1
  fi
}

# the testbench on the patched copy, in $work/NAME/obj/bench
build_bench() {
  local name=$1
  local root=$work/$name
  local sources=()
  for source in $files; do
    sources+=("$root/$source")
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique -j "$threads" --top-module rel_tb --Mdir "$root/obj" -o bench \
      "${sources[@]}" "$root/tests/unit/top/cells.v" > "$root/build.log" 2>&1; then
    echo "UNEXPECTED, $name: the testbench does not build (log $root/build.log)"
    failed=$((failed + 1))
    return 1
  fi
}

expect_stop() {
  local name=$1 file=$2 text=$3 test=$4
  local root=$work/$name
  local log=$work/$name.log
  patched "$name" || return

  # the line of the assertion that holds the text
  local line
  line=$(awk -v text="$text" 'index($0, "assert property") { last = NR } index($0, text) { print last; exit }' "$root/rtl/$file")
  if [ -z "$line" ]; then
    echo "UNEXPECTED, $name: no assertion with '$text' in rtl/$file"
    failed=$((failed + 1))
    return
  fi

  build_bench "$name" || return
  timeout 600 "$root/obj/bench" "+test=$test" > "$log" 2>&1
  local status=$?
  local finding="$file:$line: Assertion failed"
  if [ "$status" -ne 0 ] && grep -q "$finding" "$log"; then
    echo "as expected, $name stops: $(grep -m1 "$finding" "$log" | sed "s#$root/##")"
  else
    echo "UNEXPECTED, $name: exit $status, no line with '$finding' (log $log)"
    failed=$((failed + 1))
  fi
}

# partition: packet pops in the wrong frame phase
expect_stop latency_pop_phase rel_event_check.sv "req_valid && req_frame" basic

# top: the ports' frame phase equal to the banks', without the crossbar stage's cycle
expect_stop latency_frame_phase rel_frame.sv "port_frame == {PORTS{!bank_frame" basic

# top: the request crossbar's valid doubled
expect_stop latency_crossbar_stage rel_request_xbar.sv "|-> bank_port_valid[b][p] && bank_port_kind" basic

# bank: a packet event held while a packet event on its entry is in M1
expect_stop latency_packet_interlock rel_bank.sv "&& s1_packet && port_entry[p] == s1_entry" bypass

# bank: every other frame kept for wheel work even when none waits
expect_stop latency_wheel_turn rel_bank.sv "&& !(s1_packet && port_entry[p] == s1_entry)" basic

# bank: the M2 valid doubled
expect_stop latency_m2_stage rel_bank.sv "|-> s3_packet && s3_write_bitmap" basic

# bank: the return bus valid doubled
expect_stop latency_return_stage rel_bank.sv "|-> ret_valid && ret_port" basic

# bank: the bypass compare doubled
expect_stop latency_bypass_stage rel_bank.sv "|-> \$past(s1_bypass" bypass

# return crossbar: the partition's ret_valid doubled
expect_stop latency_return_crossbar_stage rel_return_xbar.sv "|-> ret_valid[p] && ret_conn[p]" basic

# a check that reports by \$error: the run must fail with its message
expect_error() {
  local name=$1 message=$2 test=$3
  local root=$work/$name
  local log=$work/$name.log
  patched "$name" || return
  if ! grep -q "\$error(\"$message" "$root/rtl/"*.sv; then
    echo "UNEXPECTED, $name: no \$error with '$message' in rtl/"
    failed=$((failed + 1))
    return
  fi
  build_bench "$name" || return
  timeout 600 "$root/obj/bench" "+test=$test" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q "$message" "$log" && ! grep -q "^BENCH PASS" "$log"; then
    echo "as expected, $name stops: $(grep -m1 "$message" "$log" | sed "s#$root/##")"
  else
    echo "UNEXPECTED, $name: exit $status, no line with '$message' (log $log)"
    failed=$((failed + 1))
  fi
}

# register file: the configuration registers reset from the synchronizer's output, which asserts between edges
expect_error config_reset_term "rel_regfile: configuration reset term changed between axi_clk edges" resets

echo "assertion-cases: $([ "$failed" -eq 0 ] && echo PASS || echo FAIL), $failed unexpected"
[ "$failed" -eq 0 ]
