#!/usr/bin/env bash
# Sign-off of every level: the signoff command, then the project's own checks on the
# final netlists. With a part (dla_lane, leery_dla or own) it runs that part alone and
# keeps its verdicts, so that make can run the lane's part beside the top's build;
# with no part, or with summary, it prints every kept verdict and a closing count.
# RECORD=1 has the signoff command write its figures into runs/signoff.csv.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff
export NUM_THREADS=${NUM_THREADS:-8}
verdicts=$out/verdicts
mkdir -p "$verdicts"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" | tee "$verdicts/$name"
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
      tail -8 "$out/$name.log" | sed 's/^/      /'
    } | tee "$verdicts/$name"
  fi
}

# The signoff command exits 0 on SIGNOFF OPEN as on SIGNOFF PASS, so its verdict is read
# from the last line of its log: only PASS passes, OPEN is counted apart, anything else fails.
signoff_verdict() {
  local name=$1
  local last
  last=$(grep -E '^SIGNOFF ' "$out/$name.log" 2>/dev/null | tail -1)
  case "$last" in
    "SIGNOFF PASS"*) echo "PASS  $name: $last" ;;
    "SIGNOFF OPEN"*) echo "OPEN  $name: $last" ;;
    "") echo "FAIL  $name: no verdict line in $out/$name.log" ;;
    *) echo "FAIL  $name: $last" ;;
  esac
}

signoff_step() {
  local name=$1
  shift
  local start=$SECONDS
  signoff run "$@" > "$out/$name.log" 2>&1
  echo "$(signoff_verdict "$name") ($((SECONDS - start)) s)" | tee "$verdicts/$name"
}

lane_part() {
  rm -f "$verdicts"/*_lane "$verdicts"/signoff_dla_lane
  signoff_step signoff_dla_lane signoff/dla_lane.toml --out "$out/dla_lane" ${RECORD:+--record}
  step scan_shift_lane tests/scan_shift/run.sh dla_lane build/dla_lane/6_final.v build/dla_lane/reports/scan_chains.txt
  step four_state_lane tests/four_state/run.sh dla_lane build/dla_lane/6_final.v
  step slvt_lane tests/cells/count_cells.py build/dla_lane/6_final.v
  step kept_flops_lane tests/check_kept_flops.sh build/dla_lane/1_synth.v build/dla_lane/6_final.v
  step floorplan_lane env LEVEL=dla_lane ODB=build/dla_lane/4_place.odb openroad -exit -no_init -no_splash flow/check_floorplan.tcl
}

# The top's levels check reads the lane's run, so the lane's part comes first.
top_part() {
  rm -f "$verdicts"/*_top "$verdicts"/signoff_leery_dla
  signoff_step signoff_leery_dla signoff/leery_dla.toml --out "$out/leery_dla" ${RECORD:+--record}
  step scan_shift_top tests/scan_shift/run.sh leery_dla build/leery_dla/6_final.v build/dla_lane/6_final.v \
    build/leery_dla/reports/scan_chains.txt build/dla_lane/reports/scan_chains.txt
  step four_state_top tests/four_state/run.sh leery_dla build/leery_dla/6_final.v build/dla_lane/6_final.v
  step slvt_top tests/cells/count_cells.py build/leery_dla/6_final.v
  step floorplan_top env LEVEL=leery_dla openroad -exit -no_init -no_splash flow/check_floorplan.tcl
}

own_part() {
  rm -f "$verdicts"/flat_timing
  step flat_timing env OUT="$out/timing" tests/timing/run.sh all
}

summary() {
  local expected="signoff_dla_lane scan_shift_lane four_state_lane slvt_lane kept_flops_lane floorplan_lane
    signoff_leery_dla scan_shift_top four_state_top slvt_top floorplan_top flat_timing"
  local passed=0
  local open=0
  local failed=0
  local line
  echo "Sign-off verdicts"
  for name in $expected; do
    if [ ! -s "$verdicts/$name" ]; then
      line="FAIL  $name did not run"
    elif [[ $name == signoff_* ]]; then
      # Read again from the log, whatever the verdict file of an earlier script says
      line=$(signoff_verdict "$name")
    else
      line=$(cat "$verdicts/$name")
    fi
    echo "$line"
    case "$line" in
      PASS*) passed=$((passed + 1)) ;;
      OPEN*) open=$((open + 1)) ;;
      *) failed=$((failed + 1)) ;;
    esac
  done
  echo "$passed passed, $open open (signoff command, misses on the pending list), $failed failed"
  [ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
}

case "${1:-all}" in
  dla_lane) lane_part ;;
  leery_dla) top_part ;;
  own) own_part ;;
  summary) summary ;;
  all)
    rm -rf "$verdicts"
    mkdir -p "$verdicts"
    lane_part
    top_part
    own_part
    summary
    ;;
  *) echo "usage: $0 [dla_lane|leery_dla|own|summary]"; exit 2 ;;
esac
