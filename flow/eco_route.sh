#!/usr/bin/env bash
# Routing session of an ECO on the routed block (flow/eco_route.tcl), tried
# at most twice.
#
# usage: flow/eco_route.sh FOLDER INPUT_DB FILLER_LIST
# environment: OPENROAD, NUM_CORES, STAGE_TIMES and the stages' FLOW_DIR
#
# After a stop on DRT-1231 (a pin without an access point) the pins that the
# log names go to FOLDER/access_pins.txt, and the second session routes every
# signal net again from its guides. With ECO_FULL_ROUTE=1 the first session
# does so. Any other failure ends the stage.
set -euo pipefail
folder=$1
input=$2
fillers=$3
pins_file=$folder/access_pins.txt
log=$folder/logs/eco_route.log
rm -f "$pins_file"
if [[ ${ECO_FULL_ROUTE:-0} == 1 ]]; then
  echo "ECO_FULL_ROUTE=1" > "$pins_file"
fi
mkdir -p "$folder/logs"
for attempt in 1 2; do
  if INPUT_DB=$input OUTPUT_DB=$folder/6_1_fill.odb FILLER_LIST=$fillers ECO_ACCESS_PINS=$pins_file \
      /usr/bin/time -f "eco_route $(basename "$folder") %e s %M KB" -a -o "$STAGE_TIMES" \
      "$OPENROAD" -exit -no_init -threads "$NUM_CORES" "$FLOW_DIR/eco_route.tcl" 2>&1 | tee "$log"; then
    exit 0
  fi
  cp "$log" "$folder/logs/eco_route_$attempt.log"
  pins=$(grep -oE 'DRT-1231\] Pin \S+ does not have access point' "$log" | cut -d' ' -f3 | sort -u || true)
  if [[ -z $pins || $attempt == 2 ]]; then
    echo "eco_route: attempt $attempt failed, see $folder/logs/eco_route_$attempt.log" >&2
    exit 1
  fi
  echo "$pins" > "$pins_file"
  echo "eco_route: attempt $attempt stopped on DRT-1231 at $(echo $pins)"
done
