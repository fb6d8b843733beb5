#!/usr/bin/env bash
# Each case feeds the timing checks a broken input or a tightened limit and expects them to fail.
# Takes the same TOP_NETLIST, LANE_NETLIST, TOP_SPEF and LANE_SPEF as tests/timing/run.sh.
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${OUT:-build/timing}/bad_inputs
mkdir -p "$out" || { echo "FAIL: cannot write $out"; exit 1; }
lane_spef=${LANE_SPEF:-build/dla_lane/6_final.spef}
[ -s "$lane_spef" ] || { echo "FAIL: no lane SPEF at $lane_spef to break"; exit 1; }
passed=0
failed=0

# expect NAME MESSAGE COMMAND...: the command must exit non-zero and print MESSAGE.
expect() {
  local name=$1 message=$2
  shift 2
  if OUT=$out/$name "$@" > "$out/$name.txt" 2>&1; then
    echo "FAIL  $name passed"
    failed=$((failed + 1))
  elif grep -rqF -- "$message" "$out/$name.txt" "$out/$name"; then
    echo "PASS  $name failed as expected: $message"
    passed=$((passed + 1))
  else
    echo "FAIL  $name failed without '$message', see $out/$name.txt"
    failed=$((failed + 1))
  fi
}

# Lane SPEF without the booth multiplier's nets
awk '/^\*D_NET u_booth/ { skip = 1 } /^\*D_NET / && !/^\*D_NET u_booth/ { skip = 0 } !skip' \
  "$lane_spef" > "$out/lane_without_booth.spef"

expect flat_missing_spef "missing input" env LANE_SPEF=$out/absent.spef tests/timing/run.sh flat func SS
expect flat_cut_spef "loaded nets without full parasitics" env LANE_SPEF=$out/lane_without_booth.spef tests/timing/run.sh flat func SS
expect flat_bad_corner "CORNER must be SS or FF" tests/timing/run.sh flat func TT
expect clock_missing_netlist "missing input" env TOP_NETLIST=$out/absent.v tests/timing/run.sh clock
expect clock_tight_limits "over its limit of 0.001 ps" env SKEW_LIMIT=0.001 INSERTION_LIMIT=0.001 tests/timing/run.sh clock

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
