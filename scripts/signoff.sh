#!/usr/bin/env bash
# Signs off both levels from the built layouts: the sign-off command on each, one whole run at a time,
# then the project's own checks. Ends with a line for each and fails unless every one passed.
set -uo pipefail
cd "$(dirname "$0")/.."
build=${BUILD:-build}
threads=${THREADS:-4}
mkdir -p "$build/signoff"
results=()

# SIGN-OFF COMMAND
for level in agg_slice aqaba_agg; do
  log="$build/signoff/$level.log"
  signoff run "signoff/$level.toml" -j "$threads" --out "$build/signoff/$level" ${SIGNOFF_OPTIONS:-} > "$log" 2>&1
  line=$(tail -n 1 "$log")
  if [[ $line == "SIGNOFF PASS"* ]]; then
    results+=("pass  $level: $line")
  else
    results+=("FAIL  $level: ${line:-no verdict, see $log}")
  fi
done

# OWN CHECKS
# check-routed runs the flat timing too, and flat-compare sets it beside the level runs above.
for target in check-routed flat-compare scan-sim-final netlist-reset netlist-isolation netlist-bist; do
  log="$build/signoff/$target.log"
  if make --no-print-directory BUILD="$build" THREADS="$threads" "$target" > "$log" 2>&1; then
    results+=("pass  $target")
  else
    results+=("FAIL  $target: see $log")
  fi
done

printf '%s\n' "${results[@]}"
! printf '%s\n' "${results[@]}" | grep -q '^FAIL'
