#!/usr/bin/env bash
# Four-state simulation after reset on a gate-level netlist (see README.md)
set -uo pipefail

usage() {
  echo "usage: $0 [--withhold-reset] LEVEL NETLIST [LANE_NETLIST]" >&2
  echo "       $0 [--withhold-reset] --rtl LEVEL" >&2
  echo "LEVEL is dla_lane or leery_dla, and leery_dla needs the lane netlist." >&2
  exit 2
}

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)

# Options
withhold=0
rtl=0
while [ $# -gt 0 ]; do
  case $1 in
    --withhold-reset) withhold=1 ;;
    --rtl) rtl=1 ;;
    -*) usage ;;
    *) break ;;
  esac
  shift
done
level=${1:-}

# Level and sources. The RTL run is a reference only, because RTL simulation
# is optimistic about X (an unknown if condition takes the else branch).
case $level in
  dla_lane)
    outputs=5
    cases="reset_minimum reset_long idle core_alone"
    arguments=2
    ;;
  leery_dla)
    outputs=6
    cases="both_minimum both_long idle core_alone fabric_alone"
    arguments=3
    ;;
  *)
    usage
    ;;
esac
[ $rtl -eq 0 ] || arguments=1
[ $# -eq $arguments ] || usage
[ $withhold -eq 0 ] || cases=withheld

if [ $rtl -eq 1 ]; then
  label="$level RTL"
  sources=("$repo"/rtl/*.sv)
  tag=rtl
else
  label=$level
  sources=("${@:2}")
  tag=$(basename "$2" .v)
fi
[ $withhold -eq 0 ] || tag=$tag-withheld
scratch=$repo/build/four_state/$level-$tag

verdict() {
  echo "four_state $label: $outputs control outputs, $1"
  [ "$1" = PASS ]
  exit $?
}

# Tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "ERROR: $tool is not on PATH"; verdict FAIL; }
done
for file in "${sources[@]}"; do
  [ -s "$file" ] || { echo "ERROR: no netlist at $file"; verdict FAIL; }
done
mkdir -p "$scratch" || { echo "ERROR: cannot create $scratch"; verdict FAIL; }
rm -f "$scratch"/*.log "$scratch/cells.v" "$scratch/sim.vvp"

# Cell models
cells=()
if [ $rtl -eq 0 ]; then
  kit_verilog=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  [ -n "${FLOW_HOME:-}" ] && [ -d "$kit_verilog" ] || { echo "ERROR: no kit cell models at $kit_verilog"; verdict FAIL; }
  liberty=("$repo"/build/kit/asap7sc7p5t_*_*VT_TT_*.lib)
  [ -f "${liberty[0]}" ] || { echo "ERROR: no TT Liberty files in $repo/build/kit"; verdict FAIL; }
  python3 "$here/make_cell_models.py" --kit-verilog "$kit_verilog" --liberty "${liberty[@]}" \
    --own-models "$here/models.v" --out "$scratch/cells.v" "${sources[@]}" \
    > "$scratch/cells.log" 2>&1
  status=$?
  cat "$scratch/cells.log"
  [ $status -eq 0 ] || verdict FAIL
  cells=("$scratch/cells.v")
fi

# Compile
timeout 900 iverilog -g2012 -o "$scratch/sim.vvp" -s "${level}_tb" \
  "$here/${level}_tb.sv" "$here/models.v" "${sources[@]}" "${cells[@]}" \
  > "$scratch/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$scratch/sim.vvp" ]; then
  echo "ERROR: compile failed (exit $status), last lines of $scratch/compile.log:"
  tail -20 "$scratch/compile.log" | sed 's/^/  /'
  verdict FAIL
fi

# Cases
result=PASS
for name in $cases; do
  log=$scratch/$name.log
  timeout 900 vvp -n "$scratch/sim.vvp" "+case=$name" > "$log" 2>&1
  status=$?
  verdicts=$(grep -c "^CASE $name \(PASS\|FAIL\) " "$log")
  unparsed=$(grep -v -E "^(X|DATA|UNKNOWN) $name |^CASE $name (PASS|FAIL) |^[^ ]+_tb\.sv:[0-9]+: \\\$finish called at [0-9]+ \(1ps\)$" "$log")
  if [ $status -ne 0 ] || [ "$verdicts" -ne 1 ] || [ -n "$unparsed" ]; then
    echo "case $name: FAIL, simulation exit $status, $verdicts verdict lines"
    [ -z "$unparsed" ] || echo "$unparsed" | head -10 | sed 's/^/  unparsed: /'
    result=FAIL
    continue
  fi
  grep "^CASE $name " "$log" | sed "s/^CASE $name /case $name: /"
  grep -E "^(X|UNKNOWN|DATA) " "$log" | sed 's/^/  /'
  grep -q "^CASE $name PASS " "$log" || result=FAIL
done

verdict $result
