#!/usr/bin/env bash
# ECO routing, tried again while the router stops on pins that it cannot reach (DRT-1231) or
# leaves violations on nets that it can route afresh
# Run from the project's root with LEVEL and BUILD_DIR in the environment.
set -u -o pipefail

pins=$BUILD_DIR/eco_route_pins.txt
nets=$BUILD_DIR/eco_route_nets.txt
: > "$pins"
: > "$nets"
for attempt in 1 2 3; do
  log=$BUILD_DIR/logs/eco_4_route_try$attempt.log
  if openroad -exit -no_init -no_splash flow/eco/route.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  cat "$log"

  # Pins without access
  found=$(grep -oE 'DRT-1231\] Pin \S+ does not have access point' "$log" | awk '{print $3}' | sort -u)
  if [ -n "$found" ]; then
    if [ -z "$(comm -13 <(sort -u "$pins") <(echo "$found"))" ]; then
      echo "ERROR: DRT-1231 again on pins whose nets were routed again already: $found"
      exit 1
    fi
    echo "DRT-1231 on try $attempt: $(echo "$found" | wc -l) pins, their nets lose their wires for the next try"
    echo "$found" >> "$pins"
    continue
  fi

  # Violations left by the router
  # Each marker's sources name the nets and the obstructions or instances involved. The nets
  # lose their wires and get new global routes, which the router may lay out differently.
  report=$BUILD_DIR/reports/eco_route_drc.rpt
  if ! grep -qE 'ERROR: [0-9]+ router violations' "$log"; then
    echo "ERROR: ECO routing failed on try $attempt without DRT-1231 or router violations, see $log"
    exit 1
  fi
  [ -s "$report" ] || { echo "ERROR: router violations but no report $report"; exit 1; }
  cp "$report" "$BUILD_DIR/reports/eco_route_drc_try$attempt.rpt"
  found=$(grep -E '^\s*srcs:' "$report" | sed 's/^\s*srcs://' | tr -s ' \t' '\n' \
    | grep -v -E '^$|^(inst|obs|pin|bterm|iterm|blockage|instblockage):' | sed 's/^net://' | sort -u)
  if [ -z "$found" ]; then
    echo "ERROR: the router's violations on try $attempt name no net, see $report"
    exit 1
  fi
  if [ -z "$(comm -13 <(sort -u "$nets") <(echo "$found"))" ]; then
    echo "ERROR: router violations again on nets that were routed afresh already: $found"
    exit 1
  fi
  echo "router violations on try $attempt: $(echo "$found" | wc -l) nets lose their wires for the next try"
  echo "$found" >> "$nets"
done
echo "ERROR: ECO routing failed after $attempt tries"
exit 1
