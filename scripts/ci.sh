#!/usr/bin/env bash
# runs each CI step, prints its verdict and a closing count; exits 1 if any step failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -30 "$log"
  fi
}

verdict_ok() {
  # a signoff run whose last line is SIGNOFF PARTIAL or OPEN, and nothing outside the pending list
  "$@" | tee /dev/stderr | tail -1 | grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)'
}

step lock signoff lock
step model_tests python3 -m pytest -q tests/test_model.py

# The flow's steps need only the sources, as the function runs do, so they run in their own order beside
# them; their verdicts are printed afterwards, in the same order as before.
background_step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >build/ci/$name.log 2>&1
  echo $? >build/ci/$name.rc
  echo $((SECONDS - start)) >build/ci/$name.seconds
}

flow_steps() {
  background_step port_place make rel_port-place
  background_step port_early verdict_ok signoff run signoff/rel_port.toml --early build/rel_port/3_place.odb \
    --out build/signoff/ci_port_early
  background_step top_synth make rel_top-synth
  background_step top_early verdict_ok signoff run signoff/rel_top.toml --early build/rel_top/1_synth.v \
    --out build/signoff/ci_top_early
  background_step port_floorplan_check env LEVEL=rel_port DATABASE=build/rel_port/3_place.odb TOP_LAYER=M5 \
    UTIL_WINDOW=2 CHAINS=4 openroad -no_init -exit scripts/check_floorplan.tcl
  # the top's floorplan takes the partition's views from its placement, since the routed ones take an hour to build
  background_step top_floorplan make rel_top-floorplan ABSTRACT_SOURCE=3_place
  background_step top_floorplan_check env LEVEL=rel_top DATABASE=build/rel_top/2_floorplan.odb TOP_LAYER=M7 \
    UTIL_WINDOW=2 openroad -no_init -exit scripts/check_floorplan.tcl
}

flow_steps &

# A signoff run builds its testbenches one at a time, so each level's bench, coverage and mutants go to runs of
# their own, all six side by side. The mutants runs take more cores for the simulations that follow their build.
function_run() {
  local level=$1 part=$2 jobs=$3 checks=$4
  verdict_ok signoff run signoff/$level.toml -j $jobs --only $checks --out build/signoff/ci_${level}_$part \
    >build/ci/${level}_$part.out 2>&1
  echo $? >build/ci/${level}_$part.rc
}

for level in rel_top rel_port; do
  function_run $level bench 3 lock,design,bench &
  function_run $level coverage 3 coverage &
  function_run $level mutants 6 mutants &
done
wait

# a level's function step passes when all three of its runs do
function_result() {
  local status=0
  for part in bench coverage mutants; do
    cat build/ci/$1_$part.out
    [ "$(cat build/ci/$1_$part.rc 2>/dev/null)" = 0 ] || status=1
  done
  return $status
}

# a step that ran in the background, judged from its status and time
background_result() {
  local name=$1
  local log=build/ci/$name.log
  if [ "$(cat build/ci/$name.rc 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($(cat build/ci/$name.seconds) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(cat build/ci/$name.seconds 2>/dev/null || echo ?) s), last lines of $log:"
    tail -30 "$log"
  fi
}

step top_function function_result rel_top
step port_function function_result rel_port
for name in port_place port_early top_synth top_early port_floorplan_check top_floorplan top_floorplan_check; do
  background_result $name
done
echo "ci took $SECONDS s"

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
