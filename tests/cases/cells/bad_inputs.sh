#!/usr/bin/env bash
# Runs the cell count and kept flop checks on this folder's netlists and expects each bad one to fail with its message.
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/cells
passed=0
failed=0

# expect VERDICT NAME MESSAGE COMMAND... passes when the command ends as VERDICT (pass or fail) and prints MESSAGE
expect() {
  local verdict=$1 name=$2 message=$3
  shift 3
  local output result=fail
  output=$("$@" 2>&1) && result=pass
  if [ "$result" = "$verdict" ] && grep -qF -- "$message" <<< "$output"; then
    echo "PASS  $name: $result as expected, '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: expected $verdict with '$message', got $result:"
    sed 's/^/      /' <<< "$output"
    failed=$((failed + 1))
  fi
}

count=tests/cells/count_cells.py

expect fail slvt_over "SLVT 1 (33.33%, at most 25%), spares 0, fillers 6, taps 2, decaps 2" $count $cases/slvt_over.v
expect fail slvt_over_reason "SLVT share over 25%" $count $cases/slvt_over.v
expect fail empty "no module in the netlist" $count $cases/empty.v
expect fail missing "cannot read" $count $cases/absent.v
expect fail no_cells "no logic cells" $count $cases/no_cells.v
expect fail garbled "1 statement(s) not parsed" $count $cases/garbled.v
expect fail truncated "cut off by the end of the file" $count $cases/truncated.v
expect fail unknown_cell "unknown cells (fakeram_512x64 x 1)" $count $cases/unknown_cell.v
expect fail both_levels "FAIL  slvt_over" $count $cases/spares.v $cases/slvt_over.v

# Escaped names with ';', spare cells in SLVT and a share of exactly 25%
expect pass spares "logic 4, SLVT 1 (25.00%, at most 25%), spares 3, fillers 2, taps 1, decaps 1, SRAMs 1" \
  $count $cases/spares.v

# A buffer where the tie flop should be
expect fail kept_flops "FAIL: u_booth.u_round.round_tie_q is missing" tests/check_kept_flops.sh $cases/kept_flops_missing.v
expect fail kept_flops_absent "FAIL: no netlist at" tests/check_kept_flops.sh $cases/absent.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
