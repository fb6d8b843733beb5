#!/usr/bin/env bash
# Command FIFO crossing check of dla_cdc (see README.md)
set -uo pipefail

usage() {
  echo "usage: $0 [--seed N] [DLA_CDC_SOURCE]" >&2
  exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# Options
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --seed)
      [ $# -ge 2 ] || usage
      seed=$2
      shift
      ;;
    -*) usage ;;
    *) break ;;
  esac
  shift
done
[ $# -le 1 ] || usage
[[ $seed =~ ^[0-9]+$ ]] || usage

source=${1:-$repo/rtl/dla_cdc.sv}
sources=("$source" "$repo/rtl/sync_2ff.sv" "$repo/rtl/clock_gate.sv")
bench=("$here/dla_cdc_tb.sv" "$here/cells.v")
scratch=$repo/build/cdc_fifo
ratios="2.5 2.0 3.3"
resets=0
words=0

verdict() {
  echo "cdc_fifo: $resets resets, $words words, $1"
  [ "$1" = PASS ]
  exit $?
}

# Tools and inputs
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || { echo "ERROR: $tool is not on PATH"; verdict FAIL; }
done
for file in "${bench[@]}" "${sources[@]}"; do
  [ -s "$file" ] || { echo "ERROR: no source at $file"; verdict FAIL; }
done
mkdir -p "$scratch" || { echo "ERROR: cannot create $scratch"; verdict FAIL; }
rm -f "$scratch"/*.log "$scratch/sim.vvp"

# Compile
# Icarus prints nothing on a clean compile, so any line is taken as a fault.
timeout 120 iverilog -g2012 -o "$scratch/sim.vvp" -s dla_cdc_tb "${bench[@]}" "${sources[@]}" \
  > "$scratch/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$scratch/sim.vvp" ] || [ -s "$scratch/compile.log" ]; then
  echo "ERROR: compile failed (exit $status), last lines of $scratch/compile.log:"
  tail -20 "$scratch/compile.log" | sed 's/^/  /'
  verdict FAIL
fi

# Runs, one for each clock ratio
pids=()
for ratio in $ratios; do
  timeout 120 vvp -n "$scratch/sim.vvp" "+ratio=$ratio" "+seed=$seed" > "$scratch/ratio-$ratio.log" 2>&1 &
  pids+=($!)
done

result=PASS
index=0
for ratio in $ratios; do
  wait "${pids[$index]}"
  status=$?
  index=$((index + 1))
  log=$scratch/ratio-$ratio.log
  pattern="^RESULT ratio=$ratio resets=[0-9]+ fabric_resets=[0-9]+ core_resets=[0-9]+ covered_resets=[0-9]+ push_resets=[0-9]+ data_phase_resets=[0-9]+ words=[0-9]+ loads=[0-9]+ (PASS|FAIL)$"
  line=$(grep -E "$pattern" "$log")
  verdicts=$(grep -c -E "$pattern" "$log")
  unparsed=$(grep -v -E "$pattern|^FAIL at [0-9.]+ ns: |^.+dla_cdc_tb\.sv:[0-9]+: \\\$finish called at [0-9]+ \(1fs\)$" "$log")

  if [ $status -eq 124 ]; then
    echo "ratio $ratio: FAIL, simulation timed out"
    result=FAIL
    continue
  fi
  if [ $status -ne 0 ] || [ "$verdicts" -ne 1 ] || [ -n "$unparsed" ]; then
    echo "ratio $ratio: FAIL, simulation exit $status, $verdicts verdict lines"
    [ -z "$unparsed" ] || echo "$unparsed" | head -10 | sed 's/^/  unparsed: /'
    result=FAIL
    continue
  fi

  field() {
    echo "$line" | sed -E "s/.* $1=([0-9]+).*/\1/"
  }
  resets=$((resets + $(field resets)))
  words=$((words + $(field words)))
  echo "ratio $ratio: $(field resets) resets, $(field covered_resets) fabric resets over unread entries," \
    "$(field push_resets) right after a push, $(field words) words, $(field loads) heads, ${line##* }"
  grep "^FAIL at " "$log" | sed 's/^/  /'
  [ "${line##* }" = PASS ] || result=FAIL
done

verdict $result
