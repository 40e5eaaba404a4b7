#!/bin/bash
# ============================================================================
# mutant_equiv.sh
# Equivalence runs of the surviving mutants
# ============================================================================

set -u
cd "$(dirname "$0")/.." || exit 1

usage() {
    echo "usage: scripts/mutant_equiv.sh [--planted] [--frames N] [--steps N]"
    echo "       [--seconds N] [--jobs N] [MUTANT...]"
    echo "mutants: top06 top10 top27 top94 top108 top113 lane06 lane110 ci14"
    echo "         ci14_registers ctl96"
    echo "planted: lane23 seq_op4 host_early lane_any lane_early cordic_early"
    echo "         remainder_hold cordic_addend"
    exit 1
}

fail() {
    echo "MUTANT_EQUIV FAIL: $1"
    exit 1
}

# ============================================================================
# Arguments
# ============================================================================
survivors="top06 top10 top27 top94 top108 top113 lane06 lane110 ci14 ci14_registers ctl96"
planted="lane23 seq_op4 host_early lane_any lane_early cordic_early remainder_hold cordic_addend"
frames=400
steps=12
seconds=900
sat_steps=320
sat_memory=6000
jobs=2
selected=

while [ $# -gt 0 ]; do
    case "$1" in
        --planted) selected="$selected $planted" ;;
        --frames)  frames=${2:-}; shift ;;
        --steps)   steps=${2:-}; shift ;;
        --seconds) seconds=${2:-}; shift ;;
        --jobs)    jobs=${2:-}; shift ;;
        -*) usage ;;
        *) selected="$selected $1" ;;
    esac
    shift
done
selected=${selected:-$survivors}
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] 2> /dev/null || fail "--jobs takes 1 to 4"

for tool in yosys yosys-abc git awk timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

out=build/equiv
mkdir -p "$out" || fail "cannot create $out"

# ============================================================================
# Mutants
# ============================================================================
# Each mutant is the change that the sign-off command simulates, read from
# its mutated netlist, written back into a copy of the RTL line.

# edit FILE LINE OLD NEW: replace the text OLD, which must be on LINE
edit() {
    awk -v line="$2" -v old="$3" -v new="$4" '
        NR == line {
            at = index($0, old)
            if (at == 0) { status = 1 }
            else { $0 = substr($0, 1, at - 1) new substr($0, at + length(old)) }
        }
        { print }
        END { exit status }
    ' "$1" > "$1.new" && mv "$1.new" "$1" || { rm -f "$1.new"; return 1; }
}

copy_rtl() {
    mkdir -p "$1" && cp rtl/*.v rtl/*.vh rtl/models/*.v "$1/"
}

# The top moves on for clock gating, so mutant 10 runs on the release 1.0.1
# file. From 2f12b59 to the tag only records and scripts change, so that
# commit stands in where the tag is not fetched.
release_ref() {
    if git rev-parse -q --verify "v1.0.1^{commit}" > /dev/null; then
        echo v1.0.1
    else
        echo 2f12b59
    fi
}

prepare() {
    local id=$1 dir=$out/$1
    rm -rf "$dir" && mkdir -p "$dir" || return 1
    case $id in
        top06)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_clk.v" 59 "phase <= 1'b0;" "phase <= 1'b1;" ;;
        top10)
            local ref
            ref=$(release_ref)
            mkdir -p "$dir/release" "$dir/rtl" &&
            git show "$ref:rtl/top_mgmt.v" > "$dir/release/top_mgmt.v" &&
            git show "$ref:rtl/rxfe_defines.vh" > "$dir/release/rxfe_defines.vh" &&
            cp "$dir/release/"* "$dir/rtl/" &&
            echo "$ref" > "$dir/release/ref" &&
            edit "$dir/rtl/top_mgmt.v" 615 "cfg_data[32*link +: 32] <= seq_head_data;" \
                "cfg_data[32*link +: 32] <= seq_head_data; else if (link == 4) cfg_data[32*link + 30] <= 1'b1;" ;;
        top27)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_cfg.v" 114 "reg [3:0] packet_op;" \
                "reg [3:0] packet_op_q; wire [3:0] packet_op = {packet_op_q[3], 1'b0, packet_op_q[1:0]};" &&
            edit "$dir/rtl/lane_cfg.v" 148 "packet_op      <= head_op;" "packet_op_q    <= head_op;" ;;
        top94)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_clk.v" 100 "half_rst_2 | test_mode;" "half_rst_2 | 1'b0;" ;;
        top108)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_stat.v" 47 "q_history[position] <= 8'sd0;" \
                "if (position != 31) q_history[position] <= 8'sd0;" &&
            edit "$dir/rtl/lane_stat.v" 50 "end else if (raw_valid) begin" \
                "end else if (!raw_valid) begin q_history[31] <= 8'sd0; end else begin" ;;
        top113)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_clk.v" 33 "core_rst_q & ~core_rst_prev;" "core_rst_q & 1'b0;" ;;
        lane06)
            # The gate alone takes the change in its own line; in lane_cfg
            # only the tap 1 I gate may lose its test enable.
            copy_rtl "$dir/gate" &&
            edit "$dir/gate/rxfe_clock_gate.v" 19 "enable | test_enable;" "enable | 1'b0;" &&
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_cfg.v" 308 ".test_enable (test_enable)," \
                ".test_enable ((coef == 1) ? 1'b0 : test_enable)," ;;
        lane110)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_stat.v" 204 "pending_full & half_phase;" "pending_full & ~half_phase;" ;;
        ci14)
            # The sign-off inverts test_mode in rxfe_top's one
            # scan_en | test_mode, which feeds all 118 top gates. With
            # scan_en at 0 that is ~test_enable at each gate it reaches.
            copy_rtl "$dir/ram" &&
            edit "$dir/ram/rxfe_ram_32x46.v" 26 ".test_enable (test_enable)," ".test_enable (~test_enable)," &&
            copy_rtl "$dir/acc" &&
            edit "$dir/acc/rxfe_ram_32x46.v" 6 "module rxfe_ram_32x46 (" \
                "module rxfe_ram_32x46 #(parameter READ_OPEN = 0) (" &&
            edit "$dir/acc/rxfe_ram_32x46.v" 26 ".test_enable (test_enable)," \
                ".test_enable (READ_OPEN ? ~test_enable : test_enable)," &&
            edit "$dir/acc/top_acc.v" 86 "rxfe_ram_32x46 u_ram_a (" "rxfe_ram_32x46 #(.READ_OPEN(1)) u_ram_a (" &&
            copy_rtl "$dir/all" &&
            edit "$dir/all/top_acc.v" 94 ".test_enable (test_enable)" ".test_enable (~test_enable)" &&
            edit "$dir/all/top_acc.v" 105 ".test_enable (test_enable)" ".test_enable (~test_enable)" ;;
        ci14_registers)
            # The same net at the 86 register-group gates, which are the
            # gate instances of these four units. A unit whose gates moved
            # stops the run, since a gate left out would pass unseen.
            copy_rtl "$dir/rtl" || return 1
            local unit line
            for unit in top_mgmt:155,236,278,303,352,547,660,667,674,713,737,798 \
                        top_seq:240,372,419,426,434,532,587,616 \
                        top_est:76,138,145,152,159,166,173,180,187 \
                        top_cordic:191,199,206; do
                for line in $(echo "${unit#*:}" | tr , ' '); do
                    edit "$dir/rtl/${unit%%:*}.v" "$line" ".test_enable (test_enable)," \
                        ".test_enable (~test_enable)," || return 1
                done
                grep -q "\.test_enable (test_enable)" "$dir/rtl/${unit%%:*}.v" && return 1
            done
            true ;;
        ctl96)
            # The sign-off holds the HALF match of the state case at 0 in
            # y_carry's logic alone. In that arm only count 1 writes
            # y_carry, so the mutant keeps its value there. Line 290 is
            # checked as well, since the sign-off names the mutant by it.
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/top_cordic.v" 290 "case (count[1:0])" "case (count[1:0])" &&
            edit "$dir/rtl/top_cordic.v" 308 "y_carry  <= 1'b0;" "y_carry  <= y_carry;" ;;
        lane23)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_stat.v" 307 "stat_toggle <= ~stat_toggle;" "stat_toggle <= 1'b1;" ;;
        seq_op4)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/top_seq.v" 283 "header_op      = OP_READ;" "header_op      = 4'd4;" ;;
        host_early)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/top_mgmt.v" 621 "if (host_rsp_done)" "if (1'b1)" ;;
        lane_any)
            true ;;
        lane_early)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/lane_cfg.v" 191 "if (words_left == 4'd0)" "if (words_left == 4'd1)" ;;
        cordic_early)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/top_cordic.v" 475 "SUMS:        state <= TURN;" \
                "SUMS:        begin state <= TURN; done <= 1'b1; end" ;;
        remainder_hold)
            # top_est with its gates open as in ci14_registers, loading
            # remainder on the edge into CURVE. Only a closed remainder gate
            # would hold it through CURVE for DIVIDE.
            copy_rtl "$dir/rtl" || return 1
            local line
            for line in 76 138 145 152 159 166 173 180 187; do
                edit "$dir/rtl/top_est.v" "$line" ".test_enable (test_enable)," \
                    ".test_enable (~test_enable)," || return 1
            done
            edit "$dir/rtl/top_est.v" 172 "((state == CURVE) | (state == DIVIDE))" \
                "(high_take | (state == DIVIDE))" &&
            edit "$dir/rtl/top_est.v" 228 "if (state == CURVE) begin" "if (high_take) begin" &&
            edit "$dir/rtl/top_est.v" 229 \
                "remainder <= low_minus_high[40] ? {2'b00, high_minus_low} : {2'b00, low_minus_high[39:0]};" \
                "remainder <= (low_diff < near_diff) ? {2'b00, near_diff - low_diff} : {2'b00, low_diff - near_diff};" ;;
        cordic_addend)
            copy_rtl "$dir/rtl" &&
            edit "$dir/rtl/top_cordic.v" 307 "y_addend <= x;" "y_addend <= y_addend;" ;;
        *)
            return 1 ;;
    esac
}

# Runs in order of level: the last level decides, and a mutant proven at
# its own ports needs no enclosing level for that test_mode. Runs marked +
# decide together and give PROVEN only if each of them is proven.
runs_of() {
    case $1 in
        top06|top113) echo "clk_tm0 lane_tm0" ;;
        top10)        echo "mgmt +contract +cordic +idle +flip_tm0" ;;
        top27)        echo "cfg_tm0 lane_tm0 +contract +cordic +ops +cfgop_tm0" ;;
        top94)        echo "clk_tm0 clk_tm1 lane_tm1" ;;
        top108)       echo "stat lane_tm0" ;;
        lane06)       echo "gate_tm0 gate_tm1 cfg_tm1 lane_tm1" ;;
        lane110)      echo "stat lane_tm0" ;;
        ci14)         echo "ram_tm0 acc_tm0 accall_tm0" ;;
        ci14_registers)
            echo "mgmtall_tm0 +mgmtlane_tm0 seqall_tm0 +seqread_tm0 +estfacts_tm0 +cordicall_tm0" ;;
        ctl96)        echo "cordicfree" ;;
        lane23)       echo "lane_tm0" ;;
        seq_op4)      echo "ops" ;;
        host_early)   echo "idle" ;;
        lane_any)     echo "contract" ;;
        lane_early)   echo "contract" ;;
        cordic_early) echo "cordic" ;;
        remainder_hold)
            echo "estprime_tm0 estfacts_tm0" ;;
        cordic_addend) echo "cordicprime_tm0" ;;
    esac
}

level_name() {
    case ${1%_tm*} in
        gate)     echo rxfe_clock_gate ;;
        clk)      echo lane_clk ;;
        cfg)      echo lane_cfg ;;
        stat)     echo lane_stat ;;
        lane)     echo rxfe_lane ;;
        mgmt)     echo top_mgmt ;;
        ram)      echo rxfe_ram_32x46 ;;
        acc)      echo top_acc ;;
        accall)   echo "top_acc, every gate" ;;
        mgmtall)  echo "top_mgmt, every gate" ;;
        mgmtlane) echo "top_mgmt, lane response rule" ;;
        seqall)   echo "top_seq, every gate" ;;
        seqread)  echo "top_seq, words as read" ;;
        estword)  echo "top_est, any word while not valid" ;;
        estfacts) echo "top_est, read-window facts" ;;
        estprime) echo "top_est, guided curve" ;;
        cordicall) echo "top_cordic, every gate" ;;
        cordicfree) echo "top_cordic, every input free" ;;
        cordicprime) echo "top_cordic, one estimate" ;;
        contract) echo "lane_cfg link model" ;;
        cordic)   echo "top_cordic done" ;;
        ops)      echo "top_seq and top_mgmt, header ops" ;;
        idle)     echo "top_seq and top_mgmt, headers to idle lanes" ;;
        cfgop)    echo "lane_cfg, header op bit 2 at 0" ;;
        flip)     echo "lane_cfg, bit 30 of data words" ;;
    esac
}

# Both sides of the dprove runs keep their own copy of a register file or
# of a link's packet state, which no port shows for many cycles, so
# k-induction cannot tie the copies. ABC's dprove proves the registers of
# the two sides equal first (signal correspondence) and closes on the rest.
# The property runs, with checks in place of a miter, and the flip run,
# whose sides part in a register that the lane never reads, need an
# invariant over the link state, which ABC's pdr finds.
prover_of() {
    case $1/$2 in
        ci14*/*|*/cfgop_tm0|*/cordic[fp]*)            echo dprove ;;
        remainder_hold/estfacts_tm0)                  echo dprove ;;
        */contract|*/cordic|*/ops|*/idle|*/flip_tm0)  echo pdr ;;
        *)                                            echo sat ;;
    esac
}

# ============================================================================
# One run: model, bounded search, confirmation or proof
# ============================================================================
# ABC's bmc3 searches the AIGER form of the miter for a trace, because
# Yosys's own solver is far slower at finding one. A trace is replayed in
# sat with every input pinned, or in sim where sat would run short of
# memory, and DIFFERS needs the replay to part the ports. Without a trace,
# sat's temporal induction must close for PROVEN. A dprove run tries its
# proof first, since bmc3 alone spends its whole time on a register file.

run_one() {
    local id=$1 label=$2 dir=$out/$1
    local base=$dir/$label
    local result=$base.result
    local prover reached

    : > "$result"
    prover=$(prover_of "$id" "$label")

    # Model
    timeout "$seconds" yosys -q -l "$base.build.log" \
        -p "script tests/equiv/$id.ys $label" > /dev/null 2>&1 ||
        { echo "UNDECIDED model build failed" > "$result"; return; }

    # Out-of-range selects leave x bits after techmap, taken as 0 as in sat
    timeout "$seconds" yosys -q -l "$base.aig.log" -p "read_rtlil $base.il;
        delete -port equiv_env_*/w:env_*;
        setundef -zero -init; techmap; opt -fast; setundef -zero; aigmap; opt_clean;
        write_aiger -zinit -map $base.aim $base.aig" > /dev/null 2>&1 ||
        { echo "UNDECIDED AIGER export failed" > "$result"; return; }

    # Proof by dprove or pdr. Before pdr, ABC merges the registers that
    # clk2fflogic doubles (scorr) and retimes them forward (dretime).
    if [ "$prover" != sat ]; then
        local recipe="dprove -T $seconds"
        [ "$prover" = pdr ] && recipe="strash; scorr; dretime; scorr; pdr -T $seconds"

        # dprove's interpolation spent 280 s on the top_mgmt lane run and
        # left it open, and its pdr then closed in 15 s, so the register
        # gate runs go from signal correspondence straight to pdr.
        case $id in
            ci14_registers|remainder_hold) recipe="dprove -j -T $seconds" ;;
        esac

        # The carry runs close in dprove's induction once the gold side's
        # carry check is in the trigger. Phase abstraction folds the two
        # steps of a clk_core period, and without it a trial with the test
        # enable tied to 1 stayed open at induction depth 8. Interpolation
        # and pdr are left out, since on a miter that differs they spend
        # the whole limit before bmc3 starts.
        case $label in cordic[fp]*) recipe="dprove -a -j -p -T $seconds" ;; esac
        timeout "$((seconds + 60))" yosys-abc -c "read_aiger $base.aig; $recipe" \
            > "$base.proof.log" 2>&1
        if grep -q "Networks are equivalent\|Property proved" "$base.proof.log"; then
            echo "PROVEN $prover" > "$result"
            return
        fi
    fi

    # Bounded search. The guided estimate of top_cordic gives its weights
    # in step 562, beyond the default depth.
    local depth=$frames
    case $label in cordicprime*) [ "$depth" -ge 600 ] || depth=600 ;; esac
    timeout "$((seconds + 60))" yosys-abc -c "read_aiger $base.aig; bmc3 -F $depth -T $seconds;
        write_cex -a -m $base.aiw" > "$base.abc.log" 2>&1
    local frame
    frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$base.abc.log" | head -n 1)
    reached=$(sed -n 's/.*No output asserted in \([0-9]*\) frames.*/\1/p' "$base.abc.log" | head -n 1)

    if [ -n "$frame" ]; then
        confirm "$base" "$((frame + 1))" > "$result"
        return
    fi

    # A guided run fixes part of the inputs, so it can show a difference
    # but never prove its absence.
    if sed -n "/^$label:/,/^\$/p" "tests/equiv/$id.ys" | grep -q "PRIME"; then
        echo "UNDECIDED no difference in the guided search of $depth frames" > "$result"
        return
    fi

    if [ "$prover" != sat ]; then
        if grep -q "Networks are NOT EQUIVALENT\|was asserted in frame" "$base.proof.log"; then
            echo "UNDECIDED $prover found a trace that bmc3 missed" > "$result"
        else
            echo "UNDECIDED nothing found in ${reached:-?} frames, $prover open" > "$result"
        fi
        return
    fi

    # Proof by induction
    timeout "$((seconds * 2))" yosys -q -l "$base.proof.log" -p "read_rtlil $base.il;
        sat -tempinduct -prove trigger 0 -set-init-zero -maxsteps $steps -timeout $seconds equiv_env_*" \
        > /dev/null 2>&1
    if grep -q "Induction step proven: SUCCESS" "$base.proof.log"; then
        local length
        length=$(grep -c "^\[induction step" "$base.proof.log")
        echo "PROVEN induction length $length" > "$result"
    elif grep -q "model found for base case: FAIL" "$base.proof.log"; then
        echo "UNDECIDED sat found a trace that bmc3 missed" > "$result"
    else
        echo "UNDECIDED no difference in ${reached:-?} frames, induction open at $steps" > "$result"
    fi
}

# confirm BASE STEPS: replay the trace in sat and name the ports that differ
confirm() {
    local base=$1 length=$2

    # Unminimized inputs take their idle value, reset requests released
    awk '
        FNR == NR {
            if ($1 == "input") {
                name[$2] = $4; bit[$2] = $3
                if ($3 + 1 > width[$4]) width[$4] = $3 + 1
            }
            next
        }
        FNR == 1 { next }
        /^[01x]+$/ {
            step++
            for (i = 0; i < length($0); i++) {
                v = substr($0, i + 1, 1)
                if (v == "x") v = (name[i] ~ /rst_request_n$/) ? "1" : "0"
                value[name[i], bit[i]] = v
            }
            for (n in width) {
                s = ""
                for (b = width[n] - 1; b >= 0; b--) s = s value[n, b]
                printf " -set-at %d %s %d'"'"'b%s", step, n, width[n], s
            }
        }
    ' "$base.aim" "$base.aiw" > "$base.set"

    # A replay in sat holds every step in memory, up to 200 MB a step on the
    # lane models, and large jobs on this shared machine have been ended
    # when memory ran short. A trace that sat cannot hold in $sat_memory MB
    # is replayed in Yosys's simulator instead.
    if [ "$length" -gt "$sat_steps" ]; then
        replay "$base" "$length"
        return
    fi

    # The miter's copies of the compared ports, as the table shows them,
    # and the checks of a property run
    local show
    show=$(sed -n 's/^ *wire .*\\\(m\.g[a-z]*_[A-Za-z0-9_]*\)$/ -show \1/p;
                 s/^ *wire .*\\\(check_[A-Za-z0-9_]*\)$/ -show \1/p' "$base.il" | sort -u | tr -d '\n')

    {
        echo "read_rtlil $base.il"
        echo "sat -seq $length -prove trigger 0 -set-init-zero $(cat "$base.set") -show-inputs -show-outputs$show -timeout $seconds -dump_vcd $base.vcd equiv_env_*"
    } > "$base.confirm.ys"
    {
        (
            ulimit -v $((sat_memory * 1024))
            timeout "$((seconds * 2))" yosys -q -l "$base.confirm.log" -s "$base.confirm.ys"
        ) > /dev/null 2>&1
    } 2> /dev/null

    if grep -q "no model found" "$base.confirm.log"; then
        echo "UNDECIDED sat did not confirm the bmc3 trace of $length steps"
        return
    elif ! grep -q "model found: FAIL" "$base.confirm.log"; then
        replay "$base" "$length"
        return
    fi

    # Ports whose gold and gate values part at the last step
    local ports
    ports=$(awk -v last="$length" '
        $1 == last && $2 ~ /^\\m\.(gold|gate)_/ {
            side = substr($2, 4, 4); port = substr($2, 9)
            value[side, port] = $NF; seen[port] = 1
        }
        END {
            for (p in seen) if (value["gold", p] != value["gate", p]) list = list (list ? "," : "") p
            print list
        }
    ' "$base.confirm.log")

    # Checks that fail at the last step
    local checks
    checks=$(awk -v last="$length" '
        $1 == last && $2 ~ /^\\check_/ && $NF ~ /1/ { list = list (list ? "," : "") substr($2, 8) }
        END { print list }
    ' "$base.confirm.log")

    if [ -n "$checks" ]; then
        echo "FAILS $checks at step $length"
    else
        echo "DIFFERS ${ports:-?} at step $length"
    fi
}

# replay BASE STEPS: the same trace in sim, with the same idle values
replay() {
    local base=$1 length=$2

    awk '
        FNR == NR { if ($1 == "input") name[$2] = $4; next }
        FNR == 1 { print "1"; print "b0"; print; next }
        /^[01x]+$/ {
            line = ""
            for (i = 0; i < length($0); i++) {
                v = substr($0, i + 1, 1)
                if (v == "x") v = (name[i] ~ /rst_request_n$/) ? "1" : "0"
                line = line v
            }
            print line
        }
        END { print "." }
    ' "$base.aim" "$base.aiw" > "$base.replay.aiw"

    timeout "$((seconds * 2))" yosys -q -l "$base.replay.log" -p "read_rtlil $base.il;
        sim -r $base.replay.aiw -map $base.aim -multiclock -zinit -vcd $base.replay.vcd -q" \
        > /dev/null 2>&1

    # Last value of the trigger and of each compared port in the VCD
    local verdict
    verdict=$(awk '
        $1 == "$var" && ($5 == "trigger" || $5 ~ /^m\.(gold|gate)_/ || $5 ~ /^check_/) { id[$4] = $5 }
        /^#/ { next }
        /^b/ && ($2 in id) { value[id[$2]] = substr($1, 2); next }
        /^[01x]/ && (substr($0, 2) in id) { value[id[substr($0, 2)]] = substr($0, 1, 1) }
        END {
            if (value["trigger"] != "1") { print "none"; exit }
            for (n in value) if (n ~ /^m\.gold_/) {
                port = substr(n, 8)
                if (value[n] != value["m.gate_" port]) list = list (list ? "," : "") port
            }
            for (n in value) if (n ~ /^check_/ && value[n] ~ /1/) {
                checks = checks (checks ? "," : "") substr(n, 7)
            }
            print (checks ? "FAILS " checks : "DIFFERS " list)
        }
    ' "$base.replay.vcd" 2> /dev/null)

    if [ -z "$verdict" ] || [ "$verdict" = none ]; then
        echo "UNDECIDED sim did not confirm the bmc3 trace of $length steps"
    else
        echo "$verdict at step $length (sim replay)"
    fi
}

# ============================================================================
# One mutant
# ============================================================================
# line_name ID: the draw and number, or planted and the case
line_name() {
    case $1 in
        top[0-9]*)  echo "top $((10#${1#top}))" ;;
        lane[0-9]*) echo "lane $((10#${1#lane}))" ;;
        ci14_registers) echo "ci 14 registers" ;;
        ci[0-9]*)   echo "ci $((10#${1#ci}))" ;;
        ctl[0-9]*)  echo "control $((10#${1#ctl}))" ;;
        *)          echo "planted $1" ;;
    esac
}

mutant_one() {
    local id=$1 dir=$out/$1
    local name verdict detail entry label result final joint joint_verdict held

    name=$(line_name "$id")

    if ! prepare "$id" 2> "$out/$id.prepare.log"; then
        echo "EQUIV $name UNDECIDED mutated line not found in the RTL copy" > "$out/$id.line"
        echo UNDECIDED > "$out/$id.verdict"
        return
    fi

    verdict=
    detail=
    joint=
    joint_verdict=
    held=
    for entry in $(runs_of "$id"); do
        label=${entry#+}
        run_one "$id" "$label"
        result=$(cat "$dir/$label.result")
        final=${result%% *}
        detail="$detail; $(level_name "$label")${label#${label%_tm*}}: $result"
        case $final in
            UNDECIDED) verdict=UNDECIDED ;;
            *) [ "$verdict" = UNDECIDED ] || verdict=$final ;;
        esac
        if [ "$entry" != "$label" ]; then
            joint=1
            [ "$final" = PROVEN ] || [ -n "$joint_verdict" ] || joint_verdict=$final
        fi
        case $final in
            DIFFERS|FAILS) ;;
            *) [ -n "$held" ] || held=$final ;;
        esac
    done
    if [ -n "$joint" ] && [ "$verdict" != UNDECIDED ]; then
        verdict=${joint_verdict:-PROVEN}
    fi

    # A planted case fails only if each of its runs fails
    case " $planted " in
        *" $id "*) [ -z "$held" ] || [ "$verdict" = UNDECIDED ] || verdict=$held ;;
    esac
    detail=${detail#; }
    detail=$(echo "$detail" | sed 's/_tm\([01]\)/ (test_mode \1)/g')
    echo "EQUIV $name $verdict $detail" > "$out/$id.line"
    echo "$verdict" > "$out/$id.verdict"
}

# ============================================================================
# All mutants, at most $jobs at once
# ============================================================================
for id in $selected; do
    runs_of "$id" | grep -q . || fail "unknown mutant $id"
    rm -f "$out/$id.line" "$out/$id.verdict"
done

for id in $selected; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        sleep 2
    done
    mutant_one "$id" &
done
wait

for id in $selected; do
    if [ -f "$out/$id.line" ]; then
        cat "$out/$id.line"
    else
        echo "EQUIV $(line_name "$id") UNDECIDED no result"
    fi
done | tee "$out/mutant_equiv.txt"

grep -q " UNDECIDED " "$out/mutant_equiv.txt" && status=1 || status=0

# A planted case must fail its runs. A survivor that FAILS has broken an
# invariant or a property of its own proof, which shows nothing at a port.
for id in $selected; do
    verdict=$(cat "$out/$id.verdict" 2> /dev/null)
    case " $planted " in
        *" $id "*) echo "$verdict" | grep -qx "DIFFERS\|FAILS" || status=1 ;;
        *)         echo "$verdict" | grep -qx "PROVEN\|DIFFERS" || status=1 ;;
    esac
done
if [ $status -eq 0 ]; then
    echo "MUTANT_EQUIV PASS" | tee -a "$out/mutant_equiv.txt"
else
    echo "MUTANT_EQUIV FAIL" | tee -a "$out/mutant_equiv.txt"
fi
exit $status
