#!/bin/sh
# ============================================================================
# eco_repair_route.sh
# Detailed route of one round of the routed repair
# ============================================================================
# Usage: eco_repair_route.sh LEVEL DIR ROUND THREADS
#
# The apply part writes DIR/5_3_eco_repair_pre.odb (edits, legalization and
# incremental global route), and the route part of flow/eco_repair.tcl
# routes it. When the router stops with DRT-1231 (a pin without access
# point) or DRT-0206 (a pin that the net's wires do not reach), the pins and
# nets that it names go on DIR/5_3_eco_repair.reroute, and the route runs
# again from the pre-route database with their wires destroyed too. When it
# ends with violations, the next attempt starts from its database and
# routes the nets that the violations name again; there the cells with a
# signal pin under an M5 strap pair next to a fault against a supply net
# move clear of the pair first (flow/route_cuts.tcl). The fourth attempt, or a
# stop on a net already listed, destroys every signal wire of the pre-route
# database and keeps the guides. Any other failure stops the stage.
set -u
level=$1 dir=$2 round=$3 threads=$4
stage=5_3_eco_repair
list=$dir/$stage.reroute
in_db=$dir/${stage}_pre.odb
rm -f "$list" "$dir/${stage}_left.odb"
attempt=1
while :; do
    log=$dir/${stage}_route_${round}.${attempt}.log
    if LEVEL=$level LEVEL_DIR=$dir IN_DB=$in_db OUT_DB=$dir/$stage.odb ECO_PART=route \
        openroad -no_splash -exit -threads "$threads" flow/eco_repair.tcl > "$log" 2>&1; then
        grep "^$stage: " "$log"
        echo "$stage: round $round routed at attempt $attempt"
        rm -f "$dir/${stage}_left.odb" "$dir/${stage}_left_in.odb"
        exit 0
    fi
    tail -20 "$log"
    if grep -qx '\*' "$list" 2>/dev/null; then
        echo "$stage: round $round: the route with every wire destroyed failed too" >&2
        exit 1
    fi
    stops=$(sed -n \
        -e 's/^.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/pin\t\1/p' \
        -e 's/^Error: \([^ ]*\) [0-9]* pin not visited.*$/net\t\1/p' \
        -e 's/^Error: checkConnectivity break, net \(.*\)$/net\t\1/p' "$log" | sort -u)
    if [ -n "$stops" ]; then
        echo "$stage: round $round attempt $attempt: the router stopped on" $(echo "$stops" | tr '\t\n' ' ')
        repeat=0
        if [ -f "$list" ]; then
            repeat=$(echo "$stops" | grep -cxF -f "$list" || true)
        fi
        in_db=$dir/${stage}_pre.odb
        if [ "$attempt" -ge 3 ] || [ "$repeat" -gt 0 ]; then
            echo '*' > "$list"
        else
            echo "$stops" >> "$list"
        fi
    elif grep -q "^.*$stage: detailed routing left [0-9]* violations" "$log" \
        && [ -f "$dir/${stage}_left.odb" ]; then
        nets=$(grep -o 'net:[^[:space:],]*' "$dir/$stage.drc.rpt" | sed 's/^net:/net\t/' | sort -u)
        if [ -z "$nets" ]; then
            echo "$stage: round $round attempt $attempt left violations that name no net" >&2
            exit 1
        fi
        echo "$stage: round $round attempt $attempt left violations on" $(echo "$nets" | cut -f2 | tr '\n' ' ')
        if [ "$attempt" -ge 3 ]; then
            in_db=$dir/${stage}_pre.odb
            echo '*' > "$list"
        else
            mv "$dir/${stage}_left.odb" "$dir/${stage}_left_in.odb"
            in_db=$dir/${stage}_left_in.odb
            echo "$nets" > "$list"
        fi
    else
        echo "$stage: round $round attempt $attempt failed and names no pin or net" >&2
        exit 1
    fi
    attempt=$((attempt + 1))
done
