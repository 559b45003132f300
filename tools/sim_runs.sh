#!/bin/sh
# sim_runs.sh LOG_DIR RUN_LIST LAST_PLUSARG COMMAND...
set -u
logs=$1
runs=$2
last_plusarg=$3
shift 3
mkdir -p "$logs"
summary="$logs/summary.txt"
: > "$summary"
failed=0
total_ms=0

while IFS= read -r args || [ -n "$args" ]; do
  [ -z "$args" ] && continue
  name=$(printf '%s' "$args" | sed 's/^+//; s/ +/,/g')
  log="$logs/$name.log"
  messages="$logs/$name.err"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$@" $args $last_plusarg > "$log" 2> "$messages"
  status=$?
  end=$(date +%s%N)
  ms=$(( (end - start) / 1000000 ))
  total_ms=$((total_ms + ms))

  # The simulators' own messages go to stderr, except Verilator's closing notes,
  # which start with "- " and follow the bench's last line.
  last=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  verdict=pass
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
     grep -q -e 'BENCH FAIL' -e '%Error' -e '^ERROR' -e 'Assertion failed' "$log" "$messages"; then
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  detail=$(grep -m 1 'BENCH FAIL' "$log")
  printf '%-24s %-5s %8s s  %s%s\n' "$name" "$verdict" "$(awk "BEGIN { printf \"%.2f\", $ms / 1000 }")" \
    "$figures" "$detail" | tee -a "$summary"
done < "$runs"

printf 'total %s s, %d failed\n' "$(awk "BEGIN { printf \"%.2f\", $total_ms / 1000 }")" "$failed" | tee -a "$summary"
[ "$failed" -eq 0 ]
