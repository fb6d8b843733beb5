#!/usr/bin/env bash
# Sign-off of every level: the signoff command, then the project's own checks on the
# final netlists. Prints one line per check and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -8 "$out/$name.log" | sed 's/^/      /'
  fi
}

# SLVT share of the cells in a final netlist, against the specification's 25%
slvt_share() {
  local netlist=$1
  [ -s "$netlist" ] || { echo "missing $netlist"; return 1; }
  local total slvt
  total=$(grep -cE "^\s+[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) " "$netlist")
  slvt=$(grep -cE "^\s+[A-Za-z0-9_]+_ASAP7_75t_SL " "$netlist")
  [ "$total" -gt 0 ] || { echo "no cells found in $netlist"; return 1; }
  awk -v s="$slvt" -v t="$total" 'BEGIN { p = 100 * s / t; printf "slvt %d of %d cells, %.1f%%\n", s, t, p; exit (p > 25) }'
}

# The command, lane first, since the top's levels check reads the lane's run
step signoff_dla_lane signoff run signoff/dla_lane.toml --out "$out/dla_lane"
step signoff_leery_dla signoff run signoff/leery_dla.toml --out "$out/leery_dla"

# Our own checks
step scan_shift_lane tests/scan_shift/run.sh dla_lane build/dla_lane/6_final.v build/dla_lane/reports/scan_chains.txt
step scan_shift_top tests/scan_shift/run.sh leery_dla build/leery_dla/6_final.v build/dla_lane/6_final.v \
  build/leery_dla/reports/scan_chains.txt build/dla_lane/reports/scan_chains.txt
step four_state_lane tests/four_state/run.sh dla_lane build/dla_lane/6_final.v
step four_state_top tests/four_state/run.sh leery_dla build/leery_dla/6_final.v build/dla_lane/6_final.v
step flat_timing env OUT="$out/timing" tests/timing/run.sh all
step slvt_lane slvt_share build/dla_lane/6_final.v
step slvt_top slvt_share build/leery_dla/6_final.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
