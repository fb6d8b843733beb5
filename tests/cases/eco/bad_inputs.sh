#!/usr/bin/env bash
# Runs the ECO cone copy on this folder's small netlists and expects each bad one to fail with its message.
# Given a lane revision's folder that holds eco_2_place.odb, and its start folder, the flops
# stage is also run against a start chain report with two flops swapped.
set -uo pipefail
cd "$(dirname "$0")/../../.."

cases=tests/cases/eco
passed=0
failed=0
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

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
    tail -20 <<< "$output" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# The database stand-in, unplaced
kit=$FLOW_HOME/platforms/asap7/lef
mkdir -p "$scratch/base"
openroad -exit -no_init -no_splash > "$scratch/base.log" 2>&1 <<TCL || { cat "$scratch/base.log"; exit 1; }
read_lef $kit/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_verilog $cases/base.v
link_design tiny
write_db $scratch/base/6_final.odb
TCL

# The stand-in with spares, one of them used by an earlier revision
mkdir -p "$scratch/base_spare"
openroad -exit -no_init -no_splash > "$scratch/base_spare.log" 2>&1 <<TCL || { cat "$scratch/base_spare.log"; exit 1; }
read_lef $kit/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_verilog $cases/base_spare.v
link_design tiny
write_db $scratch/base_spare/6_final.odb
TCL

# The stand-in with two equal registers
mkdir -p "$scratch/base_merged"
openroad -exit -no_init -no_splash > "$scratch/base_merged.log" 2>&1 <<TCL || { cat "$scratch/base_merged.log"; exit 1; }
read_lef $kit/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_verilog $cases/base_merged.v
link_design tiny
write_db $scratch/base_merged/6_final.odb
TCL

# The stand-in with a long buffer chain, placed: the chain's last buffer stands beside r3's
# load, and r1 and the chain's first buffer about 60 um from it
mkdir -p "$scratch/base_chain"
openroad -exit -no_init -no_splash > "$scratch/base_chain.log" 2>&1 <<TCL || { cat "$scratch/base_chain.log"; exit 1; }
read_lef $kit/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $kit/asap7sc7p5t_28_\${vt}_1x_220121a.lef }
read_verilog $cases/base_chain.v
link_design tiny
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
foreach {name x y} {g1 50 20 r1\$_DFF_P_ 40 10 r3\$_DFF_P_ 100 20 c1 45 10 c2 200 10 c3 300 10 c4 300 60 c5 100 14 g3 300 100 g4 100 10} {
  set inst [\$block findInst \$name]
  \$inst setLocation [expr {\$x * \$dbu}] [expr {\$y * \$dbu}]
  \$inst setPlacementStatus PLACED
}
write_db $scratch/base_chain/6_final.odb
TCL

# cone_copy NAME NETLIST [LIMIT [START]]
cone_copy() {
  mkdir -p "$scratch/$1"
  cp "$2" "$scratch/$1/1_synth.v"
  LEVEL=tiny START="${4:-$scratch/base}" BUILD_DIR="$scratch/$1" REVISION=test ECO_CELL_LIMIT=${3:-150} \
    openroad -python -exit -no_splash flow/eco/cones.py
}

expect pass good "1 cells added, 1 removed" cone_copy good $cases/rev_good.v
expect pass good_proved "2 of 3 endpoints proved unchanged" cone_copy good_again $cases/rev_good.v

# The new gate reads the buffered copy of port c, never the port's own net.
# reads_of [CASE]
reads_of() {
  openroad -exit -no_init -no_splash <<TCL
read_db $scratch/${1:-good}/eco_1_cones.odb
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [\$inst getITerms] {
    set net [\$iterm getNet]
    if {\$net ne "NULL" && [\$iterm isInputSignal]} {
      puts "read [\$inst getName]/[[\$iterm getMTerm] getName] [\$net getName]"
    }
  }
}
TCL
}
expect pass buffered_port "read test_eco_cell_2/B c_buffered" reads_of
expect pass renamed "0 new, 0 removed, 1 renamed" cone_copy renamed $cases/rev_renamed.v
expect pass merged_copy "0 new, 0 removed, 1 renamed, 0 merged" cone_copy merged_copy $cases/rev_merged_copy.v
expect pass merged_kept "1 new, 1 removed, 0 renamed, 2 merged copies" cone_copy merged_kept $cases/rev_merged_kept.v 150 \
  "$scratch/base_merged"
expect pass merged_kept_proved "endpoints proved equal after the patch 5 of 5" cat "$scratch/merged_kept/reports/eco_cones.txt"
# The start buffer that the search moves onto r1 reads r1 itself, 60 um off, and not the
# chain's last buffer beside it, which is five stages and some 550 um of wire later.
expect pass chain "1 removed, 0 renamed, 1 merged copies" cone_copy chain $cases/rev_chain.v 150 "$scratch/base_chain"
expect pass chain_earliest "read g4/A q1" reads_of chain
expect pass renamed_changed "1 new, 1 removed, 0 renamed" cone_copy renamed_changed $cases/rev_renamed_changed.v
expect pass spare_released "spare spare_inv released onto spare_low" cone_copy spare_released $cases/rev_spare.v 150 \
  "$scratch/base_spare"
expect fail over_limit "the patch adds 1 cells, more than 0" cone_copy over_limit $cases/rev_good.v 0
expect fail no_twin "is a DFFHQx4_ASAP7_75t_L, which has no scan twin" cone_copy no_twin $cases/rev_no_twin.v
expect fail new_port "source port:d has no counterpart in the database" cone_copy new_port $cases/rev_new_port.v
expect fail loop "combinational loop" cone_copy loop $cases/rev_loop.v
expect fail garbled "statement not parsed" cone_copy garbled $cases/rev_garbled.v
expect fail missing "No such file" cone_copy missing $cases/absent.v

# flops_stage NAME START_FOLDER
flops_stage() {
  mkdir -p "$scratch/$1"
  ln -sf "$(realpath "$revision/eco_2_place.odb")" "$scratch/$1/eco_2_place.odb"
  LEVEL=dla_lane START="$2" BUILD_DIR="$scratch/$1" NUM_THREADS=${NUM_THREADS:-4} CHECKS=fatal \
    openroad -exit -no_init -no_splash flow/eco/flops.tcl
}

if [ $# -eq 2 ]; then
  revision=$1
  mkdir -p "$scratch/swapped_start/reports"
  # The first two flops of chain 4 change places.
  awk '$1 == 4 {t = $3; $3 = $4; $4 = t} {print}' "$2/reports/scan_chains.txt" > "$scratch/swapped_start/reports/scan_chains.txt"
  expect pass chains "new flops clocked and stitched" flops_stage chains "$2"
  expect fail chains_swapped "chain 4 changed order beyond the new flops" flops_stage chains_swapped "$scratch/swapped_start"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
