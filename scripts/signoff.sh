#!/bin/bash
# Steps of the whole sign-off
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/signoff-logs
progress_seconds=${SIGNOFF_PROGRESS_S:-900}
mkdir -p "$logs"

stamp() {
  date '+%H:%M'
}

minutes() {
  echo $(( ($1 + 30) / 60 ))
}

# Clear the verdicts of an earlier run
start() {
  rm -f "$logs"/*.status
  date +%s > "$logs/start"
  echo "signoff: $(stamp) started at commit $(git rev-parse --short=7 HEAD); logs in $logs"
}

# Run one step with its log, and keep its verdict
# A sign-off run that ends with a verdict has done its work, even a FAIL, so that later steps still run. Any other
# failure stops the steps that need this one.
step() {
  local name=$1 adjust=$2
  shift 2
  local log="$logs/$name.log"
  local began=$SECONDS
  echo "signoff: $(stamp) $name started: $*"
  (echo "$adjust" > /proc/self/oom_score_adj; exec "$@") > "$log" 2>&1 &
  local pid=$!

  # Report a long step's latest line now and then
  while ! wait_for "$pid" "$progress_seconds"; do
    echo "signoff: $(stamp) $name running for $(minutes $((SECONDS - began))) min: $(grep -v '^\s*$' "$log" | tail -n 1 | cut -c 1-120)"
  done
  wait "$pid"
  local status=$?
  local took
  took=$(minutes $((SECONDS - began)))

  local verdict result
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log" | tail -n 1)
  if [ "$1" = signoff ]; then
    case "$verdict" in
      "SIGNOFF PASS" | "SIGNOFF PARTIAL") result=passed ;;
      "SIGNOFF OPEN") result=open ;;
      "SIGNOFF FAIL") result=failed; status=0 ;;
      *) result=failed; verdict="${verdict:-no verdict}, exit $status"; [ "$status" -ne 0 ] || status=1 ;;
    esac
  elif [ "$status" -eq 0 ]; then
    result=passed
    verdict="exit 0"
  else
    result=failed
    verdict="exit $status"
  fi
  echo "$result $took $verdict" > "$logs/$name.status"
  echo "signoff: $(stamp) $name $result in $took min ($verdict)"
  if [ "$result" = failed ]; then
    echo "signoff: last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
  return "$status"
}

# Wait for a process up to a time, and give 0 once it has ended
wait_for() {
  local pid=$1 limit=$2 waited=0
  while [ "$waited" -lt "$limit" ]; do
    kill -0 "$pid" 2> /dev/null || return 0
    sleep 5
    waited=$((waited + 5))
  done
  ! kill -0 "$pid" 2> /dev/null
}

# List every step's result and fail on any step that failed or did not run
summary() {
  local failed=() open=() verdicts=() name result took verdict
  echo "signoff: summary"
  for name in "$@"; do
    if [ -f "$logs/$name.status" ]; then
      read -r result took verdict < "$logs/$name.status"
    else
      result="not run"
      took=-
      verdict="a step before it failed"
    fi
    printf 'signoff:   %-20s %-8s %6s min  %s\n' "$name" "$result" "$took" "$verdict"
    case "$result" in
      passed) ;;
      open) open+=("$name") ;;
      *) failed+=("$name") ;;
    esac
    case "$verdict" in SIGNOFF*) verdicts+=("$name ${verdict#SIGNOFF }") ;; esac
  done
  if [ -f "$logs/start" ]; then
    echo "signoff: $(minutes $(( $(date +%s) - $(cat "$logs/start") ))) min in all"
  fi
  echo "signoff: verdicts: $(IFS=,; echo "${verdicts[*]}" | sed 's/,/, /g')"
  # An open sign-off has its misses on the pending list, but it is not signed off
  if [ "${#open[@]}" -gt 0 ]; then
    echo "signoff: not signed off, open with pending misses: ${open[*]}"
  fi
  if [ "${#failed[@]}" -gt 0 ]; then
    echo "signoff: FAILED: ${failed[*]}"
  fi
  if [ "${#failed[@]}" -gt 0 ] || [ "${#open[@]}" -gt 0 ]; then
    exit 1
  fi
  echo "signoff: every step passed"
}

case "${1:-}" in
  start) start ;;
  step) shift; step "$@" ;;
  summary) shift; summary "$@" ;;
  *) echo "usage: scripts/signoff.sh start | step NAME OOM_SCORE_ADJ COMMAND... | summary NAME..."; exit 2 ;;
esac
