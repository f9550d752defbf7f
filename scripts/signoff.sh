#!/bin/bash
# Whole sign-off of both levels and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
mkdir -p build/signoff-logs

failed=()

# Run one step and keep its verdict
step() {
  local name=$1
  shift
  echo "signoff: $name ..."
  if "$@" > "build/signoff-logs/$name.log" 2>&1; then
    echo "signoff: $name: $(grep -h '^SIGNOFF\|passed\|PASS' "build/signoff-logs/$name.log" | tail -n 1)"
  else
    failed+=("$name")
    echo "signoff: $name FAILED; last lines of build/signoff-logs/$name.log:"
    tail -n 15 "build/signoff-logs/$name.log"
  fi
}

# Run the bank first, since the top's levels check reads its verdict
step merge_bank signoff run signoff/merge_bank.toml -j "$threads"
step merge_bank_shift signoff run signoff/merge_bank.toml -D power=shift -j "$threads" --out build/signoff/merge_bank_shift
step garmisch_wbm signoff run signoff/garmisch_wbm.toml -j "$threads"
step garmisch_wbm_shift signoff run signoff/garmisch_wbm.toml -D power=shift -j "$threads" --out build/signoff/garmisch_wbm_shift

# Flush every chain of the final netlists, then the flat and layout checks
step scan_shift make scan-shift SCAN_BANK_NETLIST=build/signoff/merge_bank/layout/final.v \
  SCAN_TOP_NETLIST=build/signoff/garmisch_wbm/layout/final.v
step own_checks make own-checks

if [ "${#failed[@]}" -gt 0 ]; then
  echo "signoff: failed steps: ${failed[*]}"
  exit 1
fi
echo "signoff: every step passed"
