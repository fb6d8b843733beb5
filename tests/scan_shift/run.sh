#!/usr/bin/env bash
# Scan shift simulation of a placed or final netlist in Icarus Verilog
set -uo pipefail

usage() {
  cat >&2 <<'EOF'
usage: tests/scan_shift/run.sh [--break CHAIN | --open CHAIN] dla_lane NETLIST CHAIN_REPORT
       tests/scan_shift/run.sh [--break CHAIN | --open CHAIN] leery_dla NETLIST LANE_NETLIST CHAIN_REPORT [LANE_CHAIN_REPORT]
The lane chain report defaults to build/dla_lane/reports/scan_chains.txt. --break CHAIN
simulates a copy of NETLIST in which one flop of that chain is bypassed, --open CHAIN one
in which an SI pin of that chain is left open. Both must FAIL. At the top, only chains
96 to 115 can be broken, since the others are inside the lane netlist.
EOF
  exit 2
}

fail() {
  echo "scan_shift: $*" >&2
  echo "scan_shift ${level:-?}: FAIL"
  exit 1
}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

broken_chain=
break_mode=
case ${1:-} in
  --break | --open)
    [ $# -ge 2 ] || usage
    break_mode=${1#--}
    broken_chain=$2
    shift 2
    ;;
esac
[ $# -ge 1 ] || usage
level=$1
case $level in
  dla_lane)
    [ $# -eq 3 ] || usage
    netlist=$2
    lane_netlist=
    report=$3
    lane_report=
    ;;
  leery_dla)
    [ $# -eq 4 ] || [ $# -eq 5 ] || usage
    netlist=$2
    lane_netlist=$3
    report=$4
    lane_report=${5:-$root/build/dla_lane/reports/scan_chains.txt}
    ;;
  *)
    usage
    ;;
esac

# Tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for file in "$netlist" $lane_netlist "$report" $lane_report; do
  [ -s "$file" ] || fail "missing or empty input $file"
done
kit=$root/build/kit
ls "$kit"/asap7sc7p5t_*_SS_nldm_*.lib > /dev/null 2>&1 || fail "no unpacked Liberty in $kit (make build/kit/stamp)"

scratch=${SCAN_SHIFT_SCRATCH:-$root/build/scan_shift}/$level${broken_chain:+_${break_mode}$broken_chain}
mkdir -p "$scratch" || fail "cannot create $scratch"
rm -f "$scratch"/response.txt "$scratch"/plan.json "$scratch"/sim.vvp

# Cell models
python3 "$here/cell_models.py" --kit "$kit" --out "$scratch/cells.v" "$netlist" $lane_netlist \
  || fail "cell models could not be generated"
models=("$scratch/cells.v" "$here/own_cells.v")

# Broken copy
if [ -n "$broken_chain" ]; then
  python3 "$here/scan_shift.py" break --level "$level" --netlist "$netlist" --models "${models[@]}" \
    --chain "$broken_chain" --mode "${break_mode/break/bypass}" --out "$scratch/broken.v" \
    || fail "could not break chain $broken_chain"
  netlist=$scratch/broken.v
fi

# Testbench and stimulus
python3 "$here/scan_shift.py" prepare --level "$level" --netlist "$netlist" ${lane_netlist:+--lane-netlist "$lane_netlist"} \
  --report "$report" ${lane_report:+--lane-report "$lane_report"} --models "${models[@]}" --out "$scratch" \
  || fail "could not prepare the simulation"

# Simulation
# The top took about five minutes here, and its compiled image is near 400 MB, so the
# image is removed after the run.
start=$SECONDS
iverilog -g2012 -o "$scratch/sim.vvp" -s scan_shift_tb "$scratch/scan_shift_tb.v" "$netlist" $lane_netlist "${models[@]}" \
  > "$scratch/compile.log" 2>&1 || { tail -20 "$scratch/compile.log" >&2; fail "iverilog failed, see $scratch/compile.log"; }
timeout 900 vvp -n "$scratch/sim.vvp" > "$scratch/sim.log" 2>&1
status=$?
rm -f "$scratch/sim.vvp"
[ $status -eq 0 ] || { tail -20 "$scratch/sim.log" >&2; fail "vvp ended with status $status, see $scratch/sim.log"; }
echo "simulated in $((SECONDS - start)) s"

# Verdict
python3 "$here/scan_shift.py" verdict --plan "$scratch/plan.json" --response "$scratch/response.txt" \
  | tee "$scratch/verdict.txt"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || [ $status -eq 1 ] || fail "verdict ended with status $status"
[ $status -eq 0 ] && grep -q "^scan_shift $level: .*, PASS$" "$scratch/verdict.txt"
