#!/usr/bin/env bash
# Four-state simulation of tcm_top: no control output unknown after a cold reset
#
#   scripts/reset_x_check.sh [--rtl DIRECTORY]
#
# RESET_X_RTL does the same as --rtl, and the default is the repository's rtl/.
# RESET_X_OUT names the work directory, build/checks/reset_x by default.

set -uo pipefail
repository=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "reset_x_check: FAIL: $*"
    exit 1
}

rtl=${RESET_X_RTL:-$repository/rtl}
out=${RESET_X_OUT:-$repository/build/checks/reset_x}
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)
            [ $# -ge 2 ] || fail "--rtl needs a directory"
            rtl=$2
            shift 2
            ;;
        *)
            fail "unknown argument $1"
            ;;
    esac
done
rtl=$(realpath -ms -- "$rtl")
out=$(realpath -ms -- "$out")
cd "$repository"

# tools and sources
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$rtl/tcm_top.v" ] || fail "no tcm_top.v in $rtl"
sources=("$rtl"/*.v)

mkdir -p "$out"
log=$out/simulation.log
echo "RTL from $rtl, $(iverilog -V 2>&1 | head -n 1)"

# compile
if ! iverilog -g2005 -I "$rtl" -s reset_x_tb -o "$out/reset_x.vvp" \
        tb/reset_x_tb.v "${sources[@]}" tb/fakeram7_256x34.v > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    fail "iverilog did not compile the RTL, see $out/compile.log"
fi

# simulate
timeout 600 vvp -n "$out/reset_x.vvp" > "$log" 2>&1
status=$?
grep -v '\$finish called' "$log"
[ $status -eq 124 ] && fail "the simulation ran past 600 s"
[ $status -eq 0 ] || fail "vvp exited with status $status"

# one line per output, then the verdict
checked=$(grep -cE '^[a-z_0-9]+ +[0-9]+ +[0-9]+ .*(PASS|FAIL)$' "$log")
[ "$checked" -eq 10 ] || fail "expected 10 output lines, found $checked"
grep -q '^RESET X PASS$' "$log" || fail "a control output is unknown after reset"
echo "reset_x_check: PASS"
