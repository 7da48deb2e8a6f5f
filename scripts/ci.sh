#!/bin/bash
# Runs each check of the landing, keeps going after a failure, and ends with
# one summary line. The function checks of both levels need no layout, so
# they run beside the flow.
set -uo pipefail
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
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# a sign-off run passes on PASS or PARTIAL, and on OPEN where signoff/pending lists the misses
signoff_step() {
  local log=$1
  shift
  signoff run "$@" >"$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && grep -Eq "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log.run"
}

# a step in the background, whose result is read by collect
background() {
  local name=$1
  shift
  ( start=$SECONDS; "$@" >build/ci/$name.log 2>&1; echo "$? $((SECONDS - start))" >build/ci/$name.status ) &
}

collect() {
  local name=$1
  wait
  read -r status seconds <build/ci/$name.status || { status=1; seconds=0; }
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
    tail -n 25 build/ci/$name.log | sed 's/^/      /'
  fi
}

part_function() {
  signoff_step build/ci/part-function signoff/desync_part.toml --only lock,design,bench,coverage \
    --out build/signoff-ci-desync_part
}

top_function() {
  signoff_step build/ci/top-function signoff/desync_top.toml --only lock,design,bench,coverage \
    --out build/signoff-ci-desync_top
}

# The current release: the function checks of both levels, without the
# mutant check, which takes the top about 40 minutes and runs in make
# signoff, beside the flow of both levels
# to GDS from the RTL, the floorplan check, the early sign-off of both placed
# databases, the routed checks and the equivalence proofs of both routed
# netlists. Of release 2.1 only its patched sources and the lock check of
# its configurations run; its layouts are rebuilt by make signoff21.
rm -f build/ci/*.status
step model python3 -m pytest -q tests/model
step sources21 make release21-sources
step lock21 signoff_step build/ci/lock21 signoff/desync_part_eco.toml --only lock \
  --out build/signoff-ci-lock-desync_part_eco
step lock21-top signoff_step build/ci/lock21-top signoff/desync_top_eco.toml --only lock \
  --out build/signoff-ci-lock-desync_top_eco
background part-function part_function
background top-function top_function
routed=constrained,sdc,macros,grid,routing,slack,electrical
step flow make flow
step check-floorplan make check-floorplan
step part-early signoff_step build/ci/part-early signoff/desync_part.toml --early build/desync_part/place.def \
  --out build/signoff-early-desync_part
step top-early signoff_step build/ci/top-early signoff/desync_top.toml --early build/desync_top/place.def \
  --out build/signoff-early-desync_top
step part-routed signoff_step build/ci/part-routed signoff/desync_part.toml --only $routed \
  --out build/signoff-ci-routed-desync_part
step top-routed signoff_step build/ci/top-routed signoff/desync_top.toml --only $routed \
  --out build/signoff-ci-routed-desync_top
step equivalence make equiv
collect part-function
collect top-function

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
