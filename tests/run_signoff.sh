#!/usr/bin/env bash
# Sign-off of every level of the base and of both ECO revisions: the signoff command, then
# the project's own checks on the final netlists. With a part (dla_lane, leery_dla, own,
# rev1_lane, rev1_top or rev2_top) it runs that part alone and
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

# An ECO revision's lane: revision 1 alone changes the lane.
rev_lane_part() {
  local rev=$1 dir=build/$1/dla_lane
  rm -f "$verdicts"/*_lane_$rev "$verdicts"/signoff_dla_lane_$rev
  signoff_step signoff_dla_lane_$rev signoff/dla_lane_$rev.toml --out "$out/dla_lane_$rev" ${RECORD:+--record}
  step scan_shift_lane_$rev tests/scan_shift/run.sh dla_lane $dir/6_final.v $dir/reports/scan_chains.txt
  step four_state_lane_$rev tests/four_state/run.sh dla_lane $dir/6_final.v
  step slvt_lane_$rev tests/cells/count_cells.py $dir/6_final.v
  step kept_flops_lane_$rev tests/check_kept_flops.sh $dir/1_synth.v $dir/6_final.v
}

# An ECO revision's top, on its revision's lane (revision 2 keeps revision 1's), with the
# flat timing of the pair. The floorplan is frozen, which its sign-off's frozen check holds.
rev_top_part() {
  local rev=$1 dir=build/$1/leery_dla lane=build/rev1/dla_lane
  rm -f "$verdicts"/*_top_$rev "$verdicts"/signoff_leery_dla_$rev "$verdicts"/flat_timing_$rev
  signoff_step signoff_leery_dla_$rev signoff/leery_dla_$rev.toml --out "$out/leery_dla_$rev" ${RECORD:+--record}
  step scan_shift_top_$rev tests/scan_shift/run.sh leery_dla $dir/6_final.v $lane/6_final.v \
    $dir/reports/scan_chains.txt $lane/reports/scan_chains.txt
  step four_state_top_$rev tests/four_state/run.sh leery_dla $dir/6_final.v $lane/6_final.v
  step slvt_top_$rev tests/cells/count_cells.py $dir/6_final.v
  step flat_timing_$rev env OUT="$out/timing_$rev" TOP_NETLIST=$dir/6_final.v LANE_NETLIST=$lane/6_final.v \
    TOP_SPEF=$dir/6_final.spef LANE_SPEF=$lane/6_final.spef tests/timing/run.sh all
}

own_part() {
  rm -f "$verdicts"/flat_timing
  step flat_timing env OUT="$out/timing" tests/timing/run.sh all
}

summary() {
  local expected="signoff_dla_lane scan_shift_lane four_state_lane slvt_lane kept_flops_lane floorplan_lane
    signoff_leery_dla scan_shift_top four_state_top slvt_top floorplan_top flat_timing
    signoff_dla_lane_rev1 scan_shift_lane_rev1 four_state_lane_rev1 slvt_lane_rev1 kept_flops_lane_rev1
    signoff_leery_dla_rev1 scan_shift_top_rev1 four_state_top_rev1 slvt_top_rev1 flat_timing_rev1
    signoff_leery_dla_rev2 scan_shift_top_rev2 four_state_top_rev2 slvt_top_rev2 flat_timing_rev2"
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
  rev1_lane) rev_lane_part rev1 ;;
  rev1_top) rev_top_part rev1 ;;
  rev2_top) rev_top_part rev2 ;;
  summary) summary ;;
  all)
    rm -rf "$verdicts"
    mkdir -p "$verdicts"
    lane_part
    top_part
    own_part
    rev_lane_part rev1
    rev_top_part rev1
    rev_top_part rev2
    summary
    ;;
  *) echo "usage: $0 [dla_lane|leery_dla|own|rev1_lane|rev1_top|rev2_top|summary]"; exit 2 ;;
esac
