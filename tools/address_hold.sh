#!/bin/sh
# address_hold.sh RUN_DIR PROOF_TOP [LANE_SOURCE]
set -u
run=$1
proof_top=$2
lane=${3:-rtl/agg_ingress.sv}

rm -rf "$run"
mkdir -p "$run/in" || exit 1

# REFERENCES
reference() {
  name=$1
  top=$2
  shift 2
  gatesyn ref --top "$top" --ignore-assertions -o "$run/in/$name.v" --findings "$run/$name.findings" \
    "$@" > "$run/$name.gatesyn.log" 2>&1 || { tail -n 20 "$run/$name.gatesyn.log"; exit 1; }
}

reference lane "$proof_top" rtl/agg_pkg.sv "$lane" tests/address_proof/address_hold_lane.sv
reference zero address_hold_zero rtl/agg_pkg.sv tests/address_proof/address_hold_zero.sv

# PROOF
# The checker refuses a path through a link and inputs in its working folder, so it runs in the real
# folder with the inputs one level below.
sed "s/@TOP@/$proof_top/" tools/address_hold.yaml > "$run/address_hold.yaml" || exit 1
trace=$(realpath tools/address_hold_trace.py)
cd "$(realpath "$run")" || exit 1
start=$(date +%s)
eqcheck --config address_hold.yaml > address_hold.out 2>&1
status=$?
echo "address hold of $proof_top: exit $status after $(( $(date +%s) - start )) s"
grep -E "Found difference for|diagnosis: points|Verdict:" address_hold.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /'

if [ "$status" -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" address_hold.out; then
  echo "address hold: PASS"
  exit 0
fi

case $status in
  0) echo "address hold: FAIL, exit 0 without the verdict EQUIVALENT" ;;
  1) echo "address hold: FAIL, the lane moves its table address without a read or an accept"
     python3 "$trace" address_hold_report.json address_hold_difference.vcd ;;
  2) echo "address hold: FAIL, the checker gave no answer (exit 2)" ;;
  *) echo "address hold: FAIL, the checker refused the job or could not run (exit $status)" ;;
esac
exit 1
