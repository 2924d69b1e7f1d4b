#!/bin/bash
# Runs an ECO stage's session, then routes again while its route stops on DRT-1231 (status 3)
# usage: eco_route.sh STAGE SCRIPT THREADS, with TILE_VIEWS and TILE_LATENCY_PS set
set -uo pipefail
top=build/leveret_epc
stage=$1
script=$2
threads=$3

run() {
  THREADS=$threads openroad -exit -no_init -no_splash -threads "$threads" -log "$top/logs/$1.log" \
    "flow/leveret_epc/$2.tcl"
}

rm -f "$top/$stage.route_pins"
status=0
run "$script" "$script" || status=$?
log=$top/logs/$script.log

# At most five pins, each found by a route of its own
for attempt in 1 2 3 4 5; do
  [ "$status" -eq 3 ] || break
  pin=$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' "$log" | tail -1)
  if [ -z "$pin" ]; then
    echo "eco route: $log ends with status 3 but names no DRT-1231 pin"
    exit 1
  fi
  echo "$pin" >> "$top/$stage.route_pins"
  log=$top/logs/eco_route_${stage}_$attempt.log
  status=0
  ECO_STAGE=$stage run "eco_route_${stage}_$attempt" eco_route || status=$?
done
exit "$status"
