#!/bin/bash
# ============================================================================
# scan_shift.sh
# Shift simulation of every scan chain in a netlist
# ============================================================================

set -u
cd "$(dirname "$0")/.." || exit 1

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

usage() {
    echo "usage: scripts/scan_shift.sh lane|top [--netlist FILE] [--report FILE]"
    echo "       [--lane-netlist FILE] [--lane-report FILE] [--break-chain N]"
    echo "       [--adc-fault N] [--sim verilator|icarus] [--out DIR]"
    exit 1
}

# ============================================================================
# Arguments
# ============================================================================
level=${1:-}
[ "$level" = lane ] || [ "$level" = top ] || usage
shift

netlist=build/rxfe_$level/6_final.v
report=build/rxfe_$level/4_scan_chains.rpt
lane_netlist=build/rxfe_lane/6_final.v
lane_report=build/rxfe_lane/4_scan_chains.rpt
break_chain=
adc_fault=
sim=verilator
out=build/scan/$level
threads=${THREADS:-4}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-}/platforms/asap7}

while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || usage
    case $1 in
        --netlist)      netlist=$2 ;;
        --report)       report=$2 ;;
        --lane-netlist) lane_netlist=$2 ;;
        --lane-report)  lane_report=$2 ;;
        --break-chain)  break_chain=$2 ;;
        --adc-fault)    adc_fault=$2 ;;
        --sim)          sim=$2 ;;
        --out)          out=$2 ;;
        *)              usage ;;
    esac
    shift 2
done

# ============================================================================
# Tools and inputs
# ============================================================================
case $sim in
    verilator) tools="verilator timeout" ;;
    icarus)    tools="iverilog vvp timeout" ;;
    *)         fail "unknown simulator $sim" ;;
esac
for tool in $tools awk sed; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

cell_dir=$platform_dir/verilog/stdcell
inputs="tb/scan_shift_tb.v $netlist $report $cell_dir/empty.v"
if [ "$level" = top ]; then
    inputs="$inputs $lane_netlist $lane_report rtl/models/fakeregfile_32x46.v"
fi
for file in $inputs; do
    [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/scan_shift.log"

netlist_source=$netlist
lane_source=$lane_netlist

# A placed database stands in for a netlist until the final one exists.
written=
netlist_from_db() {
    written=$out/$(basename "$(dirname "$1")")_$(basename "${1%.odb}").v
    command -v openroad > /dev/null || fail "openroad not found"
    rm -f "$written"
    printf 'read_db %s\nwrite_verilog %s\n' "$1" "$written" > "$out/write_netlist.tcl"
    openroad -no_splash -exit -threads "$threads" "$out/write_netlist.tcl" \
        > "$out/write_netlist.log" 2>&1 || { cat "$out/write_netlist.log"; fail "write_verilog failed on $1"; }
    [ -s "$written" ] || fail "no netlist written from $1"
}
if [[ $netlist == *.odb ]]; then
    netlist_from_db "$netlist"
    netlist=$written
fi
if [ "$level" = top ] && [[ $lane_netlist == *.odb ]]; then
    netlist_from_db "$lane_netlist"
    lane_netlist=$written
fi

# ============================================================================
# Cell models
# ============================================================================
# The kit ships RVT models only, so the L and SL sets are the same text
# under their own names. The sequential cells are written here with
# nonblocking assignments, in the manner of the kit's dff.v, to replace its
# table models. Those race the clock-tree gates in a zero-delay Verilator
# run, and with a clock-to-output delay added they take about half an hour
# to build at the top.
sequential_models() {
    local vt=$1 drive
    for drive in x1 x2 x3; do
        cat <<EOF
module DFFHQN${drive}_ASAP7_75t_$vt (QN, D, CLK);
    output reg QN;
    input D, CLK;
    always @(posedge CLK) QN <= ~D;
endmodule
module DLL${drive}_ASAP7_75t_$vt (Q, D, CLK);
    output reg Q;
    input D, CLK;
    always @* if (!CLK) Q <= D;
endmodule
module DHL${drive}_ASAP7_75t_$vt (Q, D, CLK);
    output reg Q;
    input D, CLK;
    always @* if (CLK) Q <= D;
endmodule
EOF
    done
    for drive in x1 x2 x3 x4; do
        cat <<EOF
module SDFH${drive}_ASAP7_75t_$vt (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;
    always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
EOF
    done
    for drive in x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC; do
        cat <<EOF
module ICG${drive}_ASAP7_75t_$vt (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;
    always @* if (!CLK) enable <= ENA | SE;
    assign GCLK = CLK & enable;
endmodule
EOF
    done
    cat <<EOF
module DFFASRHQNx1_ASAP7_75t_$vt (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;
    always @(posedge CLK or negedge RESETN or negedge SETN)
        if (!SETN)
            QN <= 1'b0;
        else if (!RESETN)
            QN <= 1'b1;
        else
            QN <= ~D;
endmodule
EOF
}

model_dir=$out/cells
mkdir -p "$model_dir"
cat "$cell_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_*.v "$cell_dir/empty.v" \
    > "$model_dir/kit_R.v" || fail "cannot read the cell models in $cell_dir"
models=
for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model_dir/kit_R.v" > "$model_dir/asap7_$vt.v"
    sequential_models $vt >> "$model_dir/asap7_$vt.v"
    models="$models $model_dir/asap7_$vt.v"
done
if [ "$level" = top ]; then
    models="$models rtl/models/fakeregfile_32x46.v"
fi

# ============================================================================
# Chain lengths
# ============================================================================
# Report rows: chain, flops, latches, first, last. A top chain runs
# through chain k mod 2 of lane k/2 first, so its length adds that chain.
read_lengths() {
    awk 'NR > 1 && NF >= 5 { print $1, $2 }' "$1"
}
chains=$([ "$level" = top ] && echo 16 || echo 2)
declare -a lengths
while read -r chain flops; do
    lengths[$chain]=$flops
done < <(read_lengths "$report")
if [ "$level" = top ]; then
    declare -a lane_lengths
    while read -r chain flops; do
        lane_lengths[$chain]=$flops
    done < <(read_lengths "$lane_report")
    for chain in 0 1; do
        [ -n "${lane_lengths[$chain]:-}" ] || fail "chain $chain missing from $lane_report"
    done
fi

plusargs=
for ((chain = 0; chain < chains; chain++)); do
    [ -n "${lengths[$chain]:-}" ] || fail "chain $chain missing from $report"
    length=${lengths[$chain]}
    if [ "$level" = top ]; then
        length=$((length + lane_lengths[chain % 2]))
    fi
    plusargs="$plusargs +length$chain=$length"
done
[ ${#lengths[@]} -eq "$chains" ] || fail "$report lists ${#lengths[@]} chains, not $chains"

# A report written after the netlist's source comes from a later run of
# the stitching, whose chain order the netlist does not have.
[ "$report" -nt "$netlist_source" ] && fail "$report is newer than $netlist_source"
if [ "$level" = top ]; then
    [ "$lane_report" -nt "$lane_source" ] && fail "$lane_report is newer than $lane_source"
fi

# A report from another design names flops the netlist lacks.
in_netlist() {
    local plain
    plain=$(echo "$1" | sed 's/\\//g')
    grep -qF -e " \\$plain " -e " $plain (" "$2"
}
# A top chain starts in its lane, so the top report is checked by the last
# flop of each chain.
column=$([ "$level" = top ] && echo 5 || echo 4)
while read -r chain flop; do
    in_netlist "$flop" "$netlist" || fail "flop $flop of chain $chain is not in $netlist"
done < <(awk -v column="$column" 'NR > 1 && NF >= 5 { print $1, $column }' "$report")
if [ "$level" = top ]; then
    while read -r chain first; do
        in_netlist "$first" "$lane_netlist" || fail "first flop of lane chain $chain is not in $lane_netlist"
    done < <(awk 'NR > 1 && NF >= 5 { print $1, $4 }' "$lane_report")
fi

# ============================================================================
# Planted faults
# ============================================================================
# The report's last flop of a chain is used where the netlist holds it,
# else its first.
chain_flop() {
    local row name
    row=$(awk -v chain="$1" 'NR > 1 && $1 == chain' "$report")
    [ -n "$row" ] || fail "chain $1 missing from $report"
    for name in $(echo "$row" | awk '{ print $5, $4 }'); do
        if in_netlist "$name" "$netlist"; then
            echo "$name" | sed 's/\\//g'
            return
        fi
    done
    fail "no flop of chain $1 found in $netlist"
}

# The SI pin of one flop of the chain is tied low in a copy of the netlist.
if [ -n "$break_chain" ]; then
    broken=$(chain_flop "$break_chain") || { echo "$broken"; exit 1; }

    escaped=" \\$broken  (" plain=" $broken (" awk '
        index($0, ENVIRON["escaped"]) || index($0, ENVIRON["plain"]) { inside = 1 }
        inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; edits++ }
        { print }
        END { exit edits != 1 }' "$netlist" > "$out/broken.v" \
        || fail "cannot tie SI of $broken"
    echo "chain $break_chain broken: SI of $broken tied low"
    netlist=$out/broken.v
fi

# The SI pin of one flop of the chain takes its net XOR the first ADC data
# input, in a copy of the netlist. The chain shifts while the ADC inputs are
# held low, so only the toggling pass can fail.
if [ -n "$adc_fault" ]; then
    fed=$(chain_flop "$adc_fault") || { echo "$fed"; exit 1; }
    adc_port=$([ "$level" = top ] && echo "adc0_data[0]" || echo "adc_data[0]")
    escaped=" \\$fed  (" plain=" $fed (" port=$adc_port awk '
        index($0, ENVIRON["escaped"]) || index($0, ENVIRON["plain"]) { inside = 1 }
        inside && /\.SI\(/ {
            match($0, /\.SI\([^)]*\)/)
            net = substr($0, RSTART + 4, RLENGTH - 5)
            sub(/\.SI\([^)]*\)/, ".SI(scan_adc_fault)")
            inside = 0
            edits++
        }
        /^endmodule/ && edits == 1 && !placed {
            print " wire scan_adc_fault;"
            print " XOR2xp5_ASAP7_75t_R scan_adc_fault_xor (.A(" net "), .B(" ENVIRON["port"] "), .Y(scan_adc_fault));"
            placed = 1
        }
        { print }
        END { exit !(edits == 1 && placed) }' "$netlist" > "$out/adc_fault.v" \
        || fail "cannot feed SI of $fed from $adc_port"
    echo "chain $adc_fault fed from $adc_port: SI of $fed"
    netlist=$out/adc_fault.v
fi

sources="tb/scan_shift_tb.v $netlist"
define=
if [ "$level" = top ]; then
    sources="$sources $lane_netlist"
    define=SCAN_TOP
fi

# ============================================================================
# Build and run
# ============================================================================
start=$(date +%s)
case $sim in
    verilator)
        timeout 3600 verilator --binary --timing -j "$threads" --timescale 1ns/1ps \
            --x-assign unique --x-initial unique \
            -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            ${define:+-D$define} --top-module scan_shift_tb \
            --Mdir "$out/obj" -o scan_shift -CFLAGS -O1 \
            $sources $models > "$out/build.log" 2>&1 \
            || { tail -20 "$out/build.log"; fail "verilator build failed or timed out"; }
        # Verilator has no X, so every register starts at a random value and
        # any state the shift did not set shows up as a mismatch instead.
        command="$out/obj/scan_shift +verilator+seed+1 +verilator+rand+reset+2"
        ;;
    icarus)
        timeout 3600 iverilog -g2012 ${define:+-D$define} -s scan_shift_tb -o "$out/scan_shift.vvp" \
            $sources $models > "$out/build.log" 2>&1 \
            || { tail -20 "$out/build.log"; fail "iverilog failed or timed out"; }
        command="vvp -n $out/scan_shift.vvp"
        ;;
esac
built=$(date +%s)

timeout 3600 $command $plusargs > "$out/scan_shift.log" 2>&1
status=$?
finished=$(date +%s)
grep -E '^(chain|SCAN|scan_shift_tb|[0-9]+ cycles)' "$out/scan_shift.log"
echo "$sim: build $((built - start)) s, run $((finished - built)) s"
[ $status -eq 0 ] || fail "simulation exited with status $status"

# The verdict is the last line the bench printed, after one line per chain.
[ "$(grep -c '^chain ' "$out/scan_shift.log")" -eq "$chains" ] || fail "bench did not report every chain"
last=$(grep -E '^SCAN (PASS|FAIL)$' "$out/scan_shift.log" | tail -n 1)
[ "$last" = "SCAN PASS" ] || exit 1
exit 0
