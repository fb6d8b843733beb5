#!/usr/bin/env bash
# The scan shift check must fail on a lane netlist with a bypassed flop and with an open SI pin
set -uo pipefail
[ $# -eq 2 ] || { echo "usage: tests/scan_shift/negative.sh LANE_NETLIST LANE_CHAIN_REPORT" >&2; exit 2; }
here=$(cd "$(dirname "$0")" && pwd)
chain=4
status=0
for mode in break open; do
  output=$("$here/run.sh" --$mode $chain dla_lane "$1" "$2" 2>&1)
  result=$?
  echo "$output" | grep -E "^(broken copy|chain +$chain:|scan_shift)"
  if [ $result -eq 1 ] && echo "$output" | grep -qE "^chain +$chain: .* FAIL" \
    && echo "$output" | grep -qE "^scan_shift dla_lane: .*, FAIL$"; then
    echo "PASS: --$mode $chain gives FAIL"
  else
    echo "FAIL: --$mode $chain did not give a clean FAIL (exit $result)"
    status=1
  fi
done
exit $status
