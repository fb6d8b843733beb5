#!/usr/bin/env bash
# Quick checks of every landing; prints one line per step and a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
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
    tail -15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# Flow steps run in the background while the benches run, since they share no files.
flow_steps() {
  step flow_lane make ci-flow
  step kept_round_flops tests/check_kept_flops.sh build/dla_lane/1_synth.v
  step floorplan_lane make check-floorplan-ci
  step early_lane signoff run signoff/dla_lane.toml --early build/dla_lane/4_1_global_place.odb --out "$out/early-dla_lane"
  step lane_views make LANE_ABSTRACT_FROM=4_1_global_place dla_lane-abstract
  step synth_top make leery_dla-synth
  step early_top signoff run signoff/leery_dla.toml --early build/leery_dla/1_synth.v --out "$out/early-leery_dla"
  echo "$passed $failed" > "$out/flow.count"
}
flow_steps > "$out/flow.summary" &
flow_job=$!

step model python3 model/check_model.py
step vectors make check-vectors
step function_lane signoff run signoff/dla_lane.toml --only lock,design,bench,coverage,mutants --out "$out/function-dla_lane"
step function_top signoff run signoff/leery_dla.toml --only lock,design,bench,coverage,mutants --out "$out/function-leery_dla"
step eco_bad_inputs tests/cases/eco/bad_inputs.sh

wait $flow_job
cat "$out/flow.summary"
read flow_passed flow_failed < "$out/flow.count" || { flow_passed=0; flow_failed=1; echo "FAIL  flow steps left no count"; }
passed=$((passed + flow_passed))
failed=$((failed + flow_failed))

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
