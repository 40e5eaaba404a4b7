#!/bin/bash
# ============================================================================
# reset_x.sh
# Four-state reset simulation of rxfe_top in Icarus
# ============================================================================

set -u
cd "$(dirname "$0")/.." || exit 1

# RTL folder, rtl unless one is given
rtl=${1:-rtl}
out=build/bench/reset_x

fail() {
    echo "RESET_X FAIL: $1"
    exit 1
}

# Tools and sources
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in tb/reset_x_tb.v "$rtl/rxfe_top.v" "$rtl/rxfe_defines.vh" \
            "$rtl/models/fakeregfile_32x46.v"; do
    [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$out" || fail "cannot create $out"

# Build and run
iverilog -g2012 -I "$rtl" -s reset_x_tb -o "$out/reset_x.vvp" \
    tb/reset_x_tb.v "$rtl"/*.v "$rtl/models/fakeregfile_32x46.v" \
    > "$out/build.log" 2>&1 || { cat "$out/build.log"; fail "iverilog failed"; }

timeout 600 vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1
status=$?
grep -v '\$finish called' "$out/reset_x.log"
[ $status -eq 0 ] || fail "vvp exited with status $status"

# The verdict is the last line the bench printed
last=$(grep -v '\$finish called' "$out/reset_x.log" | tail -n 1)
[ "$last" = "RESET_X PASS" ] || exit 1
exit 0
