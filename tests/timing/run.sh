#!/usr/bin/env bash
# Flat timing and clock tree checks of leery_dla with its lanes
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/timing}
limit=${TIMEOUT:-1200}
mkdir -p "$out" || { echo "FAIL: cannot write $out"; exit 1; }
command -v sta > /dev/null || { echo "FAIL: sta is not on PATH"; exit 1; }

# One session per check, because OpenSTA mixes latencies when several corners are loaded.
run() {
  local name=$1 script=$2 pattern=$3
  local log=$out/$name.log
  local start=$SECONDS
  timeout "$limit" sta -no_init -no_splash -exit "tests/timing/$script.tcl" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E "$pattern" "$log" | tail -1)
  if [ "$status" -eq 0 ] && [[ "$summary" == *", PASS" ]]; then
    echo "PASS  $summary ($((SECONDS - start)) s)"
    return 0
  fi
  if [ "$status" -eq 124 ]; then
    echo "FAIL  $name timed out after $limit s, see $log"
  elif [ -n "$summary" ]; then
    echo "FAIL  $summary ($((SECONDS - start)) s), see $log"
    grep -E "^(FAIL|ERROR):" "$log" | sed 's/^/      /'
  else
    echo "FAIL  $name exited with $status and no summary, last lines of $log:"
    tail -5 "$log" | sed 's/^/      /'
  fi
  return 1
}

flat() {
  MODE=$1 CORNER=$2 run "flat_$1_$2" flat_timing "^flat_timing $1 $2: "
}

clock() {
  run clock_tree clock_tree "^clock_tree: "
}

case ${1:-} in
  flat)
    flat "${2:-func}" "${3:-SS}"
    ;;
  clock)
    clock
    ;;
  all)
    failed=0
    for mode in func shift; do
      for corner in SS FF; do
        flat $mode $corner || failed=1
      done
    done
    clock || failed=1
    exit $failed
    ;;
  *)
    echo "usage: $0 flat [func|shift] [SS|FF] | clock | all"
    exit 2
    ;;
esac
