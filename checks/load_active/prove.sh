#!/bin/bash
# Proves by induction that soft_input_packer's load_active register equals the decode of its beat position.
# Usage: checks/load_active/prove.sh [RTL_FILE] [WORK_DIR]; RTL_FILE defaults to rtl/soft_input_packer.sv.
# Exits non-zero unless Yosys proves the base case and the induction step.
set -euo pipefail
rtl=${1:-rtl/soft_input_packer.sv}
work=${2:-build/checks/load_active}
mkdir -p "$work"
here=$(dirname "$0")
[ -f "$rtl" ] || { echo "load_active proof: no $rtl" >&2; exit 1; }
cat > "$work/prove.ys" <<YS
read_slang $rtl $here/load_active_proof.sv --top load_active_proof
proc
flatten
opt_clean
async2sync
dffunmap
sat -tempinduct -prove-asserts -set-init-zero -seq 1 -set-at 1 rst_n 0 -maxsteps 4 -verify
YS
if ! yosys -q -l "$work/prove.log" "$work/prove.ys" > /dev/null 2>&1; then
  echo "load_active proof: FAIL (see $work/prove.log)" >&2
  exit 1
fi
grep -q "Induction step proven: SUCCESS!" "$work/prove.log" || { echo "load_active proof: no induction result in $work/prove.log" >&2; exit 1; }
echo "load_active proof: PASS (base case and induction step proven)"
