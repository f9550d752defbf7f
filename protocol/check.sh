#!/usr/bin/env bash
# Protocol model runs

set -u

build=${PROTOCOL_BUILD:-build/protocol}
rumur=${RUMUR:-rumur}
cc=${MODEL_CC:-cc}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-4}
only=${MODEL_ONLY:-}
source_dir=$(cd "$(dirname "$0")" && pwd)

if ! command -v "$rumur" >/dev/null 2>&1; then
  echo "model: FAIL: $rumur not found; install the Debian package rumur (apt-get install rumur)" >&2
  exit 1
fi
if ! command -v "$cc" >/dev/null 2>&1; then
  echo "model: FAIL: C compiler $cc not found" >&2
  exit 1
fi
mkdir -p "$build"

passed=0
failed=0

# Run one configuration: name, model, expected result (pass or the text of the expected error), sed edits.
run() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source="$build/$name.m" log="$build/$name.log" trace="$build/$name.trace"
  local use_threads=$threads
  [ -z "$only" ] || [ "$only" = "$name" ] || return 0
  [ "$expect" = pass ] || use_threads=1

  if [ $# -eq 0 ]; then
    cp "$source_dir/$model.m" "$source"
  else
    sed "$@" "$source_dir/$model.m" > "$source"
  fi
  if [ ! -s "$source" ]; then
    echo "model: FAIL $name: no model source"
    failed=$((failed + 1))
    return
  fi
  if [ $# -gt 0 ] && cmp -s "$source" "$source_dir/$model.m"; then
    echo "model: FAIL $name: the configuration edit matched nothing"
    failed=$((failed + 1))
    return
  fi

  echo "model: $name: generating and compiling"
  if ! "$rumur" --threads "$use_threads" --deadlock-detection stuck --colour off \
         "$source" --output "$build/$name.c" > "$build/$name.rumur.log" 2>&1 ||
     ! "$cc" -std=c11 -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread \
         > "$build/$name.cc.log" 2>&1; then
    echo "model: FAIL $name: could not build the verifier (see $build/$name.rumur.log, $build/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  echo "model: $name: checking, limit ${limit}s"
  local start=$SECONDS status
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states count
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)
  count=${states%% *}
  grep -E '^(Startstate|Rule) ' "$log" | sed 's/ fired\.$//' > "$trace"

  if [ $status -eq 124 ]; then
    echo "model: FAIL $name: no verdict within ${limit}s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q 'No error found' "$log" && [ "${count:-0}" -gt 1 ]; then
      echo "model: pass $name: $states in ${seconds}s"
      passed=$((passed + 1))
    else
      echo "model: FAIL $name: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^\s*//')"
      failed=$((failed + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -A2 'error trace for\|violated' "$log" | grep -qF "$expect"; then
      echo "model: pass $name: fails as expected ($expect), trace of $(grep -c . "$trace") steps in $trace"
      passed=$((passed + 1))
    else
      echo "model: FAIL $name: expected the error \"$expect\", got: $(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^\s*//')$(grep -m1 'No error found' "$log")"
      failed=$((failed + 1))
    fi
  fi
}

bug() {
  echo "s/^  BUG : 0;/  BUG : $1;/"
}

# message model: the design, then each broken variant
run messages messages pass
run messages-second-check messages "ownership: one tracker entry per line" -e "$(bug 1)"
run messages-read-early messages "ahead of an older write to its line" -e "$(bug 2)"
run messages-no-epoch messages "read request for a slot that is not waiting" -e "$(bug 3)"
run messages-crossbar-any-age messages pass -e "$(bug 4)"
run messages-no-ingress-hold messages pass -e "$(bug 5)"
run messages-release-at-grant messages pass -e "$(bug 6)"
run messages-no-order-rule messages "data: memory with resident lines equals the in-order merge" -e "$(bug 7)"
run messages-merged-write-words messages "data: memory with resident lines equals the in-order merge" -e "$(bug 8)"
run messages-hold-any-age messages "no deadlock" -e "$(bug 9)"
run messages-bypass-no-compare messages "ahead of an older write to its line" -e "$(bug 10)"
run messages-bypass-past-recent messages "ahead of an older write to its line" -e "$(bug 11)"

# bank pipeline model: the design, then each rule taken out
run bank_pipeline bank_pipeline pass
run bank-no-interlock bank_pipeline "stale tag or valid bit read" \
  -e 's/^  SET_INTERLOCK      : true;/  SET_INTERLOCK      : false;/'
run bank-credit-at-issue bank_pipeline "carries another eviction's data" \
  -e 's/^  CREDIT_AT_MERGE    : true;/  CREDIT_AT_MERGE    : false;/'
run bank-no-operation-stall bank_pipeline "operation buffer overflow" \
  -e 's/^  OPERATION_STALL    : true;/  OPERATION_STALL    : false;/'
run bank-allocate-covered-words bank_pipeline "check row matches data row" \
  -e 's/^  ALLOCATE_ALL_WORDS : true;/  ALLOCATE_ALL_WORDS : false;/'
run bank-check-row-from-datapath bank_pipeline "check row matches data row" -e "$(bug 1)"

# The same allocation rule against the check on words with resident bytes only, to show the spurious poison.
run bank-allocate-covered-words-poison bank_pipeline "check row matches data row for every word with resident bytes" \
  -e 's/^  ALLOCATE_ALL_WORDS : true;/  ALLOCATE_ALL_WORDS : false;/' \
  -e 's/^invariant "check row matches data row for every word of a valid way"/invariant "check row matches data row for every word with resident bytes"/' \
  -e 's/^        forall g : group_t do check_table\[x\]\[w\]\[g\] = line_table\[x\]\[w\]\[g\] end$/        (exists g : group_t do mask_table[x][w][g] end) -> forall g : group_t do check_table[x][w][g] = line_table[x][w][g] end/'

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
