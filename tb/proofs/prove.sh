#!/bin/sh
# ==============================================================================
# prove.sh : proves one mutant equal to the RTL at every port
# ==============================================================================

# prove.sh EDIT OUT_DIR, from the root of the project
set -u
edit=$1
out=$2
proofs=tb/proofs

[ -f "$edit" ] || { echo "proof: no edit $edit"; exit 1; }
for tool in yosys yosys-abc python3; do
  command -v $tool > /dev/null || { echo "proof: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# two copies, the original and the mutant
export PROOF_OUT=$out
export PROOF_CELLS=$proofs/cells.v
export PROOF_RTL="$PROOF_RTL"
: "${PROOF_JOBS:?}" "${PROOF_TIMEOUT:?}"
PROOF_COPY=o PROOF_EDIT= yosys -q -l "$out/copy_o.log" -c $proofs/copy.tcl > /dev/null 2>&1 ||
  { echo "proof: original copy failed, see $out/copy_o.log"; exit 1; }
PROOF_COPY=m PROOF_EDIT=$edit yosys -q -l "$out/copy_m.log" -c $proofs/copy.tcl > /dev/null 2>&1 ||
  { echo "proof: mutant copy failed, see $out/copy_m.log"; exit 1; }

# harness and model
python3 $proofs/harness.py "$out/copy_o.json" "$out/flops_o.json" "$out/ports_o.txt" $proofs/conditions.v "$out/proof_top.v" ||
  { echo "proof: harness failed"; exit 1; }
yosys -q -l "$out/model.log" -c $proofs/model.tcl > /dev/null 2>&1 ||
  { echo "proof: model failed, see $out/model.log"; exit 1; }

# base case and induction step
python3 $proofs/induction.py "$out/model.aig" "$out/model.ywa" "$out/queries" "$PROOF_JOBS" "$PROOF_TIMEOUT" \
  > "$out/induction.log" 2>&1
status=$?
grep -E '^induction: (base|step|FAIL|PASS)' "$out/induction.log"
if [ $status -eq 0 ] && tail -n 1 "$out/induction.log" | grep -q '^induction: PASS$'; then
  echo "proof: $edit PASS, the mutant changes no port"
  exit 0
fi
echo "proof: $edit FAIL, see $out/induction.log"
exit 1
