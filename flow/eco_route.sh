#!/usr/bin/env bash
# Routing session of an ECO on the routed block (flow/eco_route.tcl), tried
# at most twice.
#
# usage: flow/eco_route.sh FOLDER INPUT_DB FILLER_LIST
# environment: OPENROAD, NUM_CORES, STAGE_TIMES and the stages' FLOW_DIR
#
# The session routes every signal net again from its guides
# (ECO_ROUTE_MODE=full). With ECO_HELD_ROUTE=1 a first session holds the
# wires of every net that kept them and routes the rest
# (ECO_ROUTE_MODE=held), and the full route follows if it fails. The held
# session gives the router the held wires as special boxes, and fails if
# a net that it routed overlaps another net's wire (flow/wire_shorts.tcl).
# On run 21, when the held wires were given as ordinary wires, the router
# reported no violation but left 1,136 shorts (runs/21_held_route.rst).
set -euo pipefail
folder=$1
input=$2
fillers=$3
log=$folder/logs/eco_route.log
mkdir -p "$folder/logs"
modes=(full)
if [[ ${ECO_HELD_ROUTE:-0} == 1 ]]; then
  modes=(held full)
fi
for mode in "${modes[@]}"; do
  echo "eco_route: routing with ECO_ROUTE_MODE=$mode"
  if INPUT_DB=$input OUTPUT_DB=$folder/6_1_fill.odb FILLER_LIST=$fillers ECO_ROUTE_MODE=$mode \
      /usr/bin/time -f "eco_route_$mode $(basename "$folder") %e s %M KB" -a -o "$STAGE_TIMES" \
      "$OPENROAD" -exit -no_init -threads "$NUM_CORES" "$FLOW_DIR/eco_route.tcl" 2>&1 | tee "$log"; then
    cp "$log" "$folder/logs/eco_route_$mode.log"
    exit 0
  fi
  cp "$log" "$folder/logs/eco_route_$mode.log"
  echo "eco_route: the $mode session failed, see $folder/logs/eco_route_$mode.log" >&2
done
exit 1
