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
  signoff_step build/ci/part-function signoff/desync_part_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci-desync_part_eco
}

top_function() {
  signoff_step build/ci/top-function signoff/desync_top_eco.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff-ci-desync_top_eco
}

# Release 2.1 is the latest recorded release: its commit's tree and patched
# sources, the function checks of both levels on the locked bench beside
# its layouts, which must equal the recorded ones, and its routed checks.
rm -f build/ci/*.status
step model python3 -m pytest -q tests/model
step sources21 make release21-sources
background part-function part_function
background top-function top_function
step release21 make release21
step layouts21 make check-release21
routed=constrained,sdc,macros,grid,routing,slack,electrical
step part-routed signoff_step build/ci/part-routed signoff/desync_part_eco.toml --only $routed,frozen,equiv \
  --out build/signoff-ci-routed-desync_part_eco
step top-routed signoff_step build/ci/top-routed signoff/desync_top_eco.toml --only $routed \
  --out build/signoff-ci-routed-desync_top_eco

# release 3.0, under way: the flow of both levels to GDS from the RTL, the
# floorplan check, the early sign-off of both placed databases, the routed
# checks and the equivalence proofs of both routed netlists
step flow30 make flow
step check-floorplan30 make check-floorplan
step part-early30 signoff_step build/ci/part-early30 signoff/desync_part.toml --early build/desync_part/place.def \
  --out build/signoff-early-desync_part
step top-early30 signoff_step build/ci/top-early30 signoff/desync_top.toml --early build/desync_top/place.def \
  --out build/signoff-early-desync_top
step part-routed30 signoff_step build/ci/part-routed30 signoff/desync_part.toml --only $routed \
  --out build/signoff-ci-routed-desync_part
step top-routed30 signoff_step build/ci/top-routed30 signoff/desync_top.toml --only $routed \
  --out build/signoff-ci-routed-desync_top
step equivalence30 make equiv
collect part-function
collect top-function

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
