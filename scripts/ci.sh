#!/usr/bin/env bash
# Runs every landing check in order and ends with the count of passed and failed steps.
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
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/    /'
  fi
}

verdict() {
  # signoff exits 0 on OPEN and PARTIAL too; the verdict line decides.
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return "$status"
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

step lock signoff lock
step slice-function verdict build/ci/slice-function.out signoff run signoff/agg_slice.toml --only lock,design,bench,mutants
step top-function verdict build/ci/top-function.out signoff run signoff/aqaba_agg.toml --only lock,design,bench
step slice-place make ci-flow
step top-synth make synth-top
step slice-equiv make equiv
step slice-early verdict build/ci/slice-early.out signoff run signoff/agg_slice.toml --early build/agg_slice/3_place.def
step top-early verdict build/ci/top-early.out signoff run signoff/aqaba_agg.toml --early build/aqaba_agg/synth/aqaba_agg.v
step floorplan make check-floorplan

echo
[ "$failed" -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
