#!/usr/bin/env bash
# ECO routing, tried again while the router stops on pins that it cannot reach (DRT-1231)
# Run from the project's root with LEVEL and BUILD_DIR in the environment.
set -u -o pipefail

pins=$BUILD_DIR/eco_route_pins.txt
: > "$pins"
for attempt in 1 2 3; do
  log=$BUILD_DIR/logs/eco_4_route_try$attempt.log
  if openroad -exit -no_init -no_splash flow/eco/route.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  cat "$log"
  found=$(grep -oE 'DRT-1231\] Pin \S+ does not have access point' "$log" | awk '{print $3}' | sort -u)
  if [ -z "$found" ]; then
    echo "ERROR: ECO routing failed on try $attempt without DRT-1231, see $log"
    exit 1
  fi
  if [ -z "$(comm -13 <(sort -u "$pins") <(echo "$found"))" ]; then
    echo "ERROR: DRT-1231 again on pins whose nets were routed again already: $found"
    exit 1
  fi
  echo "DRT-1231 on try $attempt: $(echo "$found" | wc -l) pins, their nets lose their wires for the next try"
  echo "$found" >> "$pins"
done
echo "ERROR: ECO routing failed after $attempt tries"
exit 1
