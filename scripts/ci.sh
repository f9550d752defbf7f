#!/bin/bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Run one step, keep its log, count its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name ..."
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

step docs scripts/check_docs.sh
step function-merge_bank make function-merge_bank
step function-garmisch_wbm make function-garmisch_wbm
step xcheck make xcheck
step bench-four-state make bench-four-state
step check-null-guards make check-null-guards
step merge_bank-place make merge_bank-place
step merge_bank-check make merge_bank-check
step merge_bank-equiv make merge_bank-equiv
step merge_bank-early make merge_bank-early
step garmisch_wbm-early make garmisch_wbm-early

if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
