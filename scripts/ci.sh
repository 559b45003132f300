#!/usr/bin/env bash
# Runs every landing check and ends with the count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

# STEP RUNNER
# Each step logs to build/ci/NAME.log and leaves its exit status in build/ci/NAME.status.
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  local status=$?
  echo "$status $((SECONDS - start))" > "build/ci/$name.status"
  return "$status"
}

# The sign-off command exits 0 on OPEN and PARTIAL too, so its verdict line decides.
verdict() {
  local name=$1
  shift
  signoff run "$@" --out "build/ci/signoff/$name" || return 1
  tail -n 1 "build/ci/$name.log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# A check on its bad input: the command must end with an error and print the expected reason.
fails_with() {
  local pattern=$1
  shift
  local output status
  output=$("$@" 2>&1)
  status=$?
  echo "$output"
  [ "$status" -ne 0 ] && grep -q "$pattern" <<< "$output"
}

# Later steps of the layout chain run only if the steps before them passed.
layout_chain() {
  step slice-place make ci-flow || return 1
  step top-synth make synth-top abstract-slice || return 1
  step slice-equiv make equiv
  step slice-early verdict slice-early signoff/agg_slice.toml --early build/agg_slice/3_place.def
  step top-early verdict top-early signoff/aqaba_agg.toml -D slice_views=agg_slice --early build/aqaba_agg/synth/aqaba_agg.v
  step floorplan make check-floorplan
  step spares-bad make check-spares-bad
}

# STEPS
# The bench builds take most of the time, so the two levels' function checks and the layout chain
# run side by side, four threads each. Coverage runs since the RTL freeze.
step lock signoff lock
step grade make check-grade
step upf make check-upf
step upf-bad make check-upf-bad
step clocks make sim-clocks
step axi-reset make sim-axi-reset
step bist-skew make sim-bist-skew
step ingress make sim-ingress
step ingress-equiv make equiv-ingress
step address-hold make address-hold
step address-hold-bad fails_with 'both bad lanes fail the proof' make address-hold-bad
step ingress-equiv-held make equiv-ingress-held
step slice-function verdict slice-function signoff/agg_slice.toml --only lock,design,bench,mutants,coverage -j 4 &
step top-function verdict top-function signoff/aqaba_agg.toml -D slice_views=agg_slice \
  --only lock,design,bench,mutants,coverage -j 4 &
layout_chain &
wait

# SUMMARY
passed=0
failed=0
for name in lock grade upf upf-bad clocks axi-reset bist-skew ingress ingress-equiv address-hold address-hold-bad ingress-equiv-held slice-function top-function slice-place top-synth slice-equiv slice-early top-early floorplan spares-bad; do
  if [ ! -f "build/ci/$name.status" ]; then
    failed=$((failed + 1))
    echo "FAIL $name (not run: an earlier step of its chain failed)"
    continue
  fi
  read -r status seconds < "build/ci/$name.status"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s), last lines of build/ci/$name.log:"
    tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
  fi
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
