#!/usr/bin/env bash
# The rounding stage's tie and above flops must survive synthesis and the back end as separate registers.
set -u

if [ $# -eq 0 ]; then
  cd "$(dirname "$0")/.." || exit 1
  set -- build/dla_lane/1_synth.v build/dla_lane/6_final.v
fi

# Scan insertion turns the flops into SDFH cells, and the names may keep the hierarchy, escaped
flop_cell='(ASYNC_)?(DFF|SDF)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)'
status=0
for netlist in "$@"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL: no netlist at $netlist"
    status=1
    continue
  fi
  for flop in round_tie_q round_above_q; do
    name="\\\\?(u_booth[./]u_round[./])?$flop(\\\$[^ ]*)?"
    found=$(grep -cE "^\s*$flop_cell\s+$name\s*\(" "$netlist")
    if [ "$found" -ge 1 ]; then
      echo "PASS: u_booth.u_round.$flop is a register of $netlist"
    else
      echo "FAIL: u_booth.u_round.$flop is missing from $netlist"
      status=1
    fi
  done
done
exit $status
