#!/bin/sh
# ============================================================================
# eco_repair_route.sh LEVEL DIR ROUND THREADS
# Detailed route of one round of the routed repair, run again when the
# router stops on nets that the repair did not touch
# ============================================================================
# The apply part writes DIR/5_3_eco_repair_pre.odb (edits, legalization and
# incremental global route). The route part of flow/eco_repair.tcl routes it.
# When the router stops with DRT-1231 (a pin without access point) or
# DRT-0206 (a pin that the net's wires do not reach), the pins and nets that
# it names go on DIR/5_3_eco_repair.reroute and the route runs again from the
# same pre-route database with their wires destroyed too. The third stop, or
# a stop on a net already listed, destroys every signal wire and keeps the
# guides. Any other failure, or a stop whose log names no pin or net, stops
# the stage.
set -u
level=$1 dir=$2 round=$3 threads=$4
list=$dir/5_3_eco_repair.reroute
rm -f "$list"
attempt=1
while :; do
    log=$dir/5_3_eco_repair_route_${round}.${attempt}.log
    if LEVEL=$level LEVEL_DIR=$dir IN_DB=$dir/5_3_eco_repair_pre.odb \
        OUT_DB=$dir/5_3_eco_repair.odb ECO_PART=route \
        openroad -no_splash -exit -threads "$threads" flow/eco_repair.tcl > "$log" 2>&1; then
        grep "^5_3_eco_repair: " "$log"
        echo "5_3_eco_repair: round $round routed at attempt $attempt"
        exit 0
    fi
    tail -20 "$log"
    if grep -qx '\*' "$list" 2>/dev/null; then
        echo "5_3_eco_repair: round $round: the route with every wire destroyed failed too" >&2
        exit 1
    fi
    found=$(sed -n \
        -e 's/^.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/pin\t\1/p' \
        -e 's/^Error: \([^ ]*\) [0-9]* pin not visited.*$/net\t\1/p' \
        -e 's/^Error: checkConnectivity break, net \(.*\)$/net\t\1/p' "$log" | sort -u)
    if [ -z "$found" ]; then
        echo "5_3_eco_repair: round $round attempt $attempt failed and names no pin or net" >&2
        exit 1
    fi
    echo "5_3_eco_repair: round $round attempt $attempt: the router stopped on" $(echo "$found" | tr '\t\n' ' ')
    repeat=0
    if [ -f "$list" ]; then
        repeat=$(echo "$found" | grep -cxF -f "$list" || true)
    fi
    if [ "$attempt" -ge 3 ] || [ "$repeat" -gt 0 ]; then
        echo '*' >> "$list"
    else
        echo "$found" >> "$list"
    fi
    attempt=$((attempt + 1))
done
