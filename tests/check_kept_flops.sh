#!/usr/bin/env bash
# The rounding stage's tie and above flops must survive synthesis as separate registers.
set -u
netlist=${1:-build/dla_lane/1_synth.v}
[ -s "$netlist" ] || { echo "FAIL: no netlist at $netlist"; exit 1; }
status=0
for flop in round_tie_q round_above_q; do
  count=$(grep -c "u_booth\.u_round\.${flop}\\$" "$netlist")
  if [ "$count" -ge 1 ]; then
    echo "PASS: u_booth.u_round.$flop is a register of $netlist"
  else
    echo "FAIL: u_booth.u_round.$flop is missing from $netlist"
    status=1
  fi
done
exit $status
