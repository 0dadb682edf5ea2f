#!/usr/bin/env bash
# Routing session of an ECO on the routed block (flow/eco_route.tcl), tried
# up to four times.
#
# usage: flow/eco_route.sh FOLDER INPUT_DB FILLER_LIST
# environment: OPENROAD, NUM_CORES, STAGE_TIMES and the stages' FLOW_DIR
#
# The router can stop in its first pass with DRT-1231, a pin without an
# access point, on a net that the ECO did not touch. The pins that the log
# names are then appended to FOLDER/access_pins.txt, whose neighbourhood the
# next session unroutes. A pin named a second time, or a third stop, puts a
# line '*' there, which unroutes every signal net. Any other failure, or a
# fourth stop, ends the stage with an error.
set -euo pipefail
folder=$1
input=$2
fillers=$3
pins_file=$folder/access_pins.txt
log=$folder/logs/eco_route.log
rm -f "$pins_file"
mkdir -p "$folder/logs"
for attempt in 1 2 3 4; do
  if INPUT_DB=$input OUTPUT_DB=$folder/6_1_fill.odb FILLER_LIST=$fillers ECO_ACCESS_PINS=$pins_file \
      /usr/bin/time -f "eco_route $(basename "$folder") %e s %M KB" -a -o "$STAGE_TIMES" \
      "$OPENROAD" -exit -no_init -threads "$NUM_CORES" "$FLOW_DIR/eco_route.tcl" 2>&1 | tee "$log"; then
    exit 0
  fi
  cp "$log" "$folder/logs/eco_route_$attempt.log"
  pins=$(grep -oE 'DRT-1231\] Pin \S+ does not have access point' "$log" | cut -d' ' -f3 | sort -u || true)
  if [[ -z $pins || $attempt == 4 ]]; then
    echo "eco_route: attempt $attempt failed, see $folder/logs/eco_route_$attempt.log" >&2
    exit 1
  fi
  if [[ $attempt == 3 ]] || { [[ -f $pins_file ]] && grep -qxF -f <(echo "$pins") "$pins_file"; }; then
    echo '*' >> "$pins_file"
  else
    echo "$pins" >> "$pins_file"
  fi
  echo "eco_route: attempt $attempt stopped on DRT-1231 at $(echo $pins)"
done
