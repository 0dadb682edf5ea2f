#!/usr/bin/env bash
# Routing sessions of an ECO on the routed block (flow/eco_route.tcl).
#
# usage: flow/eco_route.sh FOLDER INPUT_DB FILLER_LIST
# environment: OPENROAD, NUM_CORES, STAGE_TIMES and the stages' FLOW_DIR
#
# The session routes every signal net again from its guides
# (ECO_ROUTE_MODE=full). With ECO_HELD_ROUTE=1 a first session holds the
# wires of every net that kept them and routes the rest
# (ECO_ROUTE_MODE=held), up to three times (below), and the full route
# follows if they fail. The held session gives the router the held wires as special boxes, and fails if
# a net that it routed overlaps another net's wire (flow/wire_shorts.tcl).
# On run 21, when the held wires were given as ordinary wires, the router
# reported no violation but left 1,136 shorts (runs/21_held_route.rst).
set -euo pipefail
folder=$1
input=$2
fillers=$3
log=$folder/logs/eco_route.log
mkdir -p "$folder/logs"
# One routing session: mode, input database, session tag, further
# environment. Returns the session's exit status.
route() {
  local mode=$1 db=$2 tag=$3
  shift 3
  echo "eco_route: routing with ECO_ROUTE_MODE=$mode ($tag)"
  set +e
  env "$@" INPUT_DB="$db" OUTPUT_DB="$folder/6_1_fill.odb" FILLER_LIST="$fillers" ECO_ROUTE_MODE="$mode" \
    /usr/bin/time -f "eco_route_$tag $(basename "$folder") %e s %M KB" -a -o "$STAGE_TIMES" \
    "$OPENROAD" -exit -no_init -threads "$NUM_CORES" "$FLOW_DIR/eco_route.tcl" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  set -e
  cp "$log" "$folder/logs/eco_route_$tag.log"
  return "$status"
}

# A held session that leaves violations writes the block so far and the
# nets in them, and exits with 3; the next held session routes those nets
# again. Three held sessions at most.
if [[ ${ECO_HELD_ROUTE:-0} == 1 ]]; then
  rm -f "$folder/eco_route.nets" "$folder/eco_route.violators" "$folder/eco_route.windows"
  db=$input
  release=()
  for session in 1 2 3; do
    status=0
    route held "$db" "held_$session" PARTIAL_DB="$folder/eco_route_held_$session.odb" "${release[@]}" || status=$?
    if [[ $status == 0 ]]; then
      exit 0
    fi
    if [[ $status != 3 ]]; then
      break
    fi
    db=$folder/eco_route_held_$session.odb
    release=(ECO_RELEASE_NETS="$folder/eco_route.violators" ECO_RELEASE_WINDOWS="$folder/eco_route.windows")
  done
  echo "eco_route: the held sessions did not end clean, see $folder/logs/eco_route_held_*.log" >&2
fi
if route full "$input" full; then
  exit 0
fi
echo "eco_route: the full session failed, see $folder/logs/eco_route_full.log" >&2
exit 1
