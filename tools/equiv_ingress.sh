#!/bin/sh
# equiv_ingress.sh RUN_DIR LANE_SOURCE
set -u
run=$1
lane=$2
threads=${THREADS:-4}
lib_dir=$PLATFORM_DIR/lib/NLDM

rm -rf "$run"
mkdir -p "$run/in/lib" || exit 1

# LIBRARIES
# The checker reads plain Liberty, so the compressed views are unpacked.
for family in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$lib_dir/asap7sc7p5t_$family.lib.gz" > "$run/in/lib/asap7sc7p5t_$family.lib" || exit 1
done
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$run/in/lib/" || exit 1

# REFERENCES AND NETLIST
reference() {
  name=$1
  top=$2
  shift 2
  gatesyn ref --top "$top" --ignore-assertions -o "$run/in/$name.v" --findings "$run/$name.findings" \
    "$@" > "$run/$name.gatesyn.log" 2>&1 || { tail -n 20 "$run/$name.gatesyn.log"; exit 1; }
}

reference release_1_2 ingress_proof_release_1_2 rtl/agg_pkg.sv tests/ingress/agg_ingress_release_1_2.sv \
  tests/ingress_proof/ingress_proof_release_1_2.sv
reference lane ingress_proof_new rtl/agg_pkg.sv "$lane" tests/ingress_proof/ingress_proof_new.sv

gatesyn tools/equiv_ingress_synth.tcl ingress_proof_new "$run/in/lane_netlist.v" "$threads" \
  rtl/agg_pkg.sv "$lane" tests/ingress_proof/ingress_proof_new.sv > "$run/lane_netlist.gatesyn.log" 2>&1 \
  || { tail -n 20 "$run/lane_netlist.gatesyn.log"; exit 1; }

# PROOFS
# The checker refuses a path through a link and inputs in its working folder, so it runs in the real
# folder with the inputs one level below. Only exit code 0 is a proof.
cp tools/equiv_ingress_netlist.yaml tools/equiv_ingress_release.yaml "$run/" || exit 1
cd "$(realpath "$run")" || exit 1
failed=0
for job in netlist release; do
  start=$(date +%s)
  eqcheck --config "equiv_ingress_$job.yaml" > "$job.out" 2>&1
  status=$?
  echo "$job: exit $status after $(( $(date +%s) - start )) s"
  grep -E "Found difference for|diagnosis:|Verdict:" "$job.out" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /  /'
  [ "$status" -eq 0 ] && grep -q "Verdict: EQUIVALENT (exit 0)" "$job.out" || failed=1
done
exit "$failed"
